top-route-4
===========

The top rebuilt from a clean build folder with the flow of 0a69908 on the bank of bank-signoff-5 (identical to that of bank-signoff-4), through ``make top-gds``, about 30 minutes on 8 threads. The changes of flow-timing-1, clock-tree-1 and route-overflow-1 are in, and payload stage 1 is sized at 46%. The floorplan is unchanged at 400.788 x 274.320 µm with the band of 69.39 µm. Global route: 112 tracks over the adjusted capacity, setup +26.0 ps and hold -0.1 ps at FF in the flow's view. The detailed route, the ECO on the extracted parasitics and the final route were clean (0 router violations at each). Final, in the flow's view (``build/ddu_top/reports/15_final_*.rpt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-3
     - top-route-4
   * - setup at SS (func, mbist)
     - -47.3 ps in the flow's view
     - +42.8 ps
   * - hold at SS and FF
     - +14.6 and +8.2 ps
     - +21.1 and +10.6 ps
   * - cells, SLVT share
     - 57,581, 4.8%
     - 49,380, 6.2%
   * - clock at SS: mean, spread, port registers
     - 500.0 ps, 115.5 ps, within 34.9 ps of the mean
     - 478.8 ps, 43.7 ps, port registers at 479.2 ps and within 16.0 ps of the mean
   * - global route overflow
     - 349 tracks
     - 112 tracks
   * - SRAM paths of the top (``make targets``)
     - 410.8 ps in, 567.6 ps out
     - 492.3 ps in, 581.7 ps out

Flat timing across both levels (``make flat-timing``, one corner a session, each bank by its netlist and SPEF with ``-path``):

.. code-block:: text

   session   setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps
   func_SS           43.2          0.0        21.1         0.0
   func_FF          226.9          0.0         8.4         0.0
   mbist_SS          43.2          0.0        21.1         0.0
   mbist_FF         226.9          0.0         8.4         0.0
   shift_SS         635.8          0.0        21.1         0.0
   shift_FF         786.2          0.0         8.4         0.0

Across the boundary the worst setup at SS is 85.0 ps into the banks and 47.9 ps out of them (78.0 and 27.4 ps on top-route-3), and the worst hold at FF 61.0 and 25.0 ps. The hold of 8.4 ps at FF lies inside the banks, as in the bank's own run. The scan shift simulation of both routed levels (``make scan-sim-routed``, ``make scan-sim-top``) passed every chain: top chains of 3,102 to 3,103 flops, bank chains of 1,643, each with its expected inversion from the scan description of ``make handoff``. The memory BIST through the block's ports (``make bist-sim-top``, zero delay) passed its 23 runs: every macro passes with ``BIST_CYCLES`` 5131, and a stuck read bit in any one of the 22 macros sets exactly its bit of ``BIST_FAIL``. ``make targets`` passes every item once the sign-off reports exist (top-signoff-2). The picture ``runs/pictures/ddu_top_routed.png`` is ``make top-routed-picture``, drawn from ``15_final.def``.
