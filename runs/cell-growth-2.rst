cell-growth-2
=============

The same count on the top of top-route-4 (``make cell-growth SIZES_RUN=cell-growth-2``); the bank is unchanged from cell-growth-1.

.. list-table:: ddu_top, cells by kind, d97df9f (cell-growth-1) against top-route-4 (cell-growth-2)
   :header-rows: 1

   * - Kind
     - d97df9f
     - top-route-4
   * - synthesis
     - 28,664
     - 28,664
   * - design repair, nearly all in global placement
     - +13,583
     - +13,767
   * - clock tree
     - +950
     - +934
   * - setup repair
     - -1,035
     - -3,262
   * - hold buffers before the eco
     - +13,870
     - +4,148
   * - eco (hold buffers)
     - +371
     - +3,951
   * - port buffers, ties, scan
     - +1,178
     - +1,178
   * - final
     - 57,581
     - 49,380

The hold buffers fell from 14,241 to 8,099 and those between the banks and the band from 1,543 to 17, since the tree now clocks the band registers within 23 ps of the banks' registers. Of those left, 5,202 stand on scan links, from a register's output to the next scan input, where the chains, stitched by place before the tree, join registers of different leaves; 2,168 stand ahead of register data. Of all hold buffers, 1,114 stand in the ingest and payload stage 1 regions, where the ``fld_`` and ``pay_`` inputs, with the minimum input delay of 0 ns that the interface gives them, reach their first registers. The eco on the extracted layout took 3,951 hold buffers, since it holds every endpoint 8 ps above its hold check. Design repair in global placement is unchanged: 3,768 of its buffers stand in the band outside the regions, on the payload bus and on nets of 200 µm and more (wire-estimate-1). The block holds 4 x 26,250 + 49,380 = 154,380 placed cells against the requirements' estimate of about 114,000.
