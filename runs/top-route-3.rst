top-route-3
===========

The top rebuilt from a clean build folder with the flow of 7bf6803 (deterministic floorplan grouping, the clock tree of trial 9 of top-cts-trials) on the bank of bank-signoff-4, through ``make top-gds``. The floorplan came out at 400.788 x 274.320 µm with a band of 69.39 µm for 1,326 nets. Global route: 349 tracks over the adjusted capacity, setup -54.8 ps in the flow's view, all of it on input-port paths (``fld_data``, ``pat_ready``, ``scan_in`` into the banks). The detailed route, the ECO on the extracted parasitics and the final route were clean (0 router violations at each). Final, in the flow's view (``build/ddu_top/reports/15_final_*.rpt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - setup at SS (func, mbist), flow's view
     - -47.3 ps, TNS -765.6 ps, on ``fld_data`` into ``u_ingest.stage_q``
   * - hold at SS and FF
     - +14.6 and +8.2 ps
   * - cells, SLVT share
     - 57,581 (taps and fill excluded), 4.8%
   * - clock at SS: mean, skew, port registers
     - 500.0 ps, 115.5 ps, mean 484.0 ps and within 34.9 ps of it
   * - SRAM paths of the top (``make targets``)
     - 410.8 ps in, 567.6 ps out (``u_slot_ram``)

The flow's timer, with both corners loaded, counted the input ports from a port latency of 597.7 ps where the port registers' mean is 484 ps, so its view of the input paths is some 110 ps pessimistic. The sign-off run on this layout met every setup check (top-signoff-1), and so did flat timing (``make flat-timing``, one corner a session, each bank by its own netlist and SPEF with ``-path``):

.. code-block:: text

   session   setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps
   func_SS            8.8          0.0        14.6         0.0
   func_FF          211.2          0.0         8.2         0.0
   mbist_SS           8.8          0.0        14.6         0.0
   mbist_FF         211.2          0.0         8.2         0.0
   shift_SS         684.0          0.0        14.6         0.0
   shift_FF         812.7          0.0         8.2         0.0

Across the boundary the worst setup is 78.0 ps into the banks and 27.4 ps out of them, and the worst hold 60.0 and 45.0 ps at FF. Inside the banks the flat hold is 8.4 ps at FF, as in the bank's own run. The scan shift simulation of this routed top (``make scan-sim-top``) shifted 3,303 cycles through all 20 chains through the top's ports and passed every chain: top chains of 3,102, 3,103, 3,102 and 3,103 flops, bank chains of 1,643, each with its expected inversion. The unscanned flops are the four asynchronous-clear stages of the two reset synchronizers (DFFASRHQN, which has no scan form); the bank has none. The picture ``runs/pictures/ddu_top_routed.png`` was drawn from ``15_final.def`` by ``flow/common/small_picture.tcl``.
