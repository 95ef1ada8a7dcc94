route-overflow-1
================

The global route of d97df9f ended with 349 tracks over the adjusted capacity, 134 after the first route and the rest added by the repair's incremental route. Its congestion map put the hot spots at x = 210 to 240 µm and y = 200 to 240 µm, at the foot of the centre region and in the strip over bank 2. Of the 1,675 nets that crossed those edges, most were repair and hold buffers: 1,915 buffer pins and 278 delay-cell pins among them, on nets of the bank strips and of the centre with cells outside every region. Three changes, each judged at global route on the same netlist:

.. list-table:: Global route overflow, tracks over the capacity less the 25% layer adjustment
   :header-rows: 1

   * - Run
     - Change
     - First route
     - After repair
     - Cells at global route
   * - d97df9f
     - 
     - 134
     - 349
     - 57,210
   * - F
     - regions off before the tree (clock-tree-1, D), payload stage 1 at 46%
     - 69
     - 171
     - 51,775
   * - H
     - F without hold repair at global route
     - 69
     - 95
     - 45,312
   * - I
     - H with routability-driven global placement
     - 98
     - 128
     - 44,657
   * - top-route-4
     - H as committed (0cd2029)
     - 69
     - 112
     - 45,429

The repair at global route had padded 6,463 hold buffers into the band to lift 116 endpoints from -0.1 ps to +9 ps, on estimates that read the tree some 80 to 95 ps later than the extraction (555 ps against 479 ps on this tree). Routability-driven placement spread the cells and lost 16.6 ps of hold at FF without less overflow, and was not kept. The last route of top-route-4 leaves 112 tracks over the adjusted capacity on 111 edges, one track over each but one, 60 of them on M4, 28 on M2 and 21 on M6, in the strips over the banks (y = 205 to 215 µm, at x = 130, 210, 230 and 280 µm) and at the east end of the centre region: the bank strips hold the band registers of each bank in 11.6 µm of height, and their wiring to the banks' pins runs along the strip. Every such edge lay within its real tracks, and the detailed route was clean. The figure stays listed in ``signoff/pending`` with that cause.
