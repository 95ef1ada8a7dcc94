top-cts-trials
==============

Clock-tree trials on one placement of the top (the flow of 3feee5f, with its floorplan of that run), each taken through the clock tree and global route; two were taken on to GDS. The tree of top-route-2 had failed sign-off's clock-pin slew at TT. On the trials' first tree the probe of the flow's timer found 2,711 clock pins over 60 ps at TT on placement estimates, and the worst leaves had their buffer 70 to 75 µm from their registers (``clkbuf_leaf_0__13668_`` at y = 45.5 µm driving 16 registers of ``u_slot_fifo`` at y = 114 to 135 µm), and BUFx6f buffers on 30 fF branches.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree
     - Skew at SS, tree / global route (ps)
     - Setup at SS, global route (ps)
     - Overflow (tracks)
     - Taken on
   * - 1
     - every buffer size, leaves of 32
     - 256.2 / 257.2
     - -45.2
     - 148
     - no
   * - 2
     - every buffer size, leaves of 16
     - n/a / 199.6
     - -105.7
     - 113
     - no
   * - 4
     - BUFx12f and BUFx16f, leaves of 16
     - 171.4 / 173.9
     - +2.7
     - 119
     - to GDS
   * - 6
     - as 3 (strong, leaves of 32) with the builder's diameter bound of 25 µm
     - 178.4 / 198.0
     - -62.4
     - 221
     - no
   * - 8
     - as 4 with the diameter bound
     - 157.1 / 160.5
     - -102.1
     - 228
     - no
   * - 9
     - as 4, long leaves cut and far leaf buffers moved to their registers (8 cut, 323 moved)
     - 131.5 / 127.2
     - +3.0
     - 325
     - to GDS
   * - 10
     - as 9 with leaves of 32 (16 cut, 212 moved)
     - 139.2 / 134.7
     - +6.0
     - 313
     - no

The builder's diameter bound did not touch the far leaves and cost some 100 tracks of overflow. Trial 4 at GDS: setup +4.7 ps at SS, hold +16.8 ps at SS and +7.1 ps at FF; its partial sign-off run (clocks and ir) passed ir and failed clocks on 115 pins at up to 71.5 ps of slew at TT, and on one port register 47.9 ps from the mean against 47.05. Trial 9 at GDS: setup +17.9 ps, hold +19.8 and +8.1 ps, skew 111.4 ps at SS, the detailed route clean with 325 tracks of global overflow, and no clock pin over 45 ps at TT on its extracted parasitics (probe of the flow's timer, which read about 5 ps under sign-off on trial 4). Trial 9 became the flow (eede632). A rebuild of it from a clean build folder then gave another floorplan, since the floorplan script's grouping followed the interpreter's hash seed, and its global route missed setup by 92 ps; the grouping is now in name order (see top-route-3).
