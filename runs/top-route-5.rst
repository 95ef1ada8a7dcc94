top-route-5
===========

The top of top-route-4 with the ECO of bcd4fd3, which puts a delay cell (``HB1xp67_ASAP7_75t_R``) ahead of the port buffer of each of the 65 patch outputs (``pat_valid``, ``pat_data[63:0]``). Only the ECO and the final stage ran again (``make top-gds``), so the layout up to the detailed route is that of top-route-4. The ECO's hold repair found the same 41 endpoints and inserted the same 3,951 buffers; the final route was clean.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-4
     - top-route-5
   * - cells, cell area
     - 49,380, 8,286.9 µm²
     - 49,445, 8,290.7 µm²
   * - flow, setup at SS, hold at FF
     - +42.8 ps, +10.6 ps
     - +42.8 ps, +10.6 ps
   * - flat timing, setup at SS, hold at FF
     - +43.2 ps, +8.4 ps
     - +43.1 ps, +8.4 ps
   * - patch interface hold at FF by the block's view (``make handoff``)
     - 7.3 ps (handoff-2)
     - 16.5 ps (handoff-3)

``make handoff``, ``make flat-timing``, ``make scan-sim-top`` and ``make bist-sim-top`` passed on this layout (all 20 chains with their lengths and inversions; 23 of 23 BIST runs with ``BIST_CYCLES`` 5131). The picture ``runs/pictures/ddu_top_routed.png`` is redrawn from this layout. A trial of the same cells on a copy of top-route-4, with the ECO session's patch minimum delays at -14 ps as well (port-variation-1), gave 18.5 ps by the view for seven more hold buffers; the delay cells alone were kept.
