top-route-8
===========

The top of top-route-7 was synthesized on the views of bank-route-6 and gave 28,686 cells, 22 more than release 1.0, and the floorplan found 1,329 long horizontal nets in place of 1,326. The band's height, 68.36 µm for the nets and 1.08 µm of margin, rounded up to 258 rows, took the die to 400.788 x 274.590 µm, 110,052 µm² against the outline goal of 110,000 µm², which sign-off's goals check would have failed (top-record-1 read ``die_area_um2=1.1005e+05``). The band's margin is now three rows (0.81 µm), and the band is 69.39 µm as in release 1.0, which leaves the nets 54.0% of its tracks against the 55% of the derivation.

The new placement (top-route-8) ended its eco with 1,549 hold buffers for 62 endpoints that missed hold at FF by up to 5.9 ps, against 697 for 23 endpoints in top-route-7. Trials of the eco's hold repair on the same extracted layout showed why:

.. list-table:: ``ddu_top``, hold repair of the eco on the extracted layout of top-route-8
   :header-rows: 1

   * - ``-hold_margin``
     - Endpoints under the check
     - Buffers inserted
     - Worst hold afterwards
   * - 2 ps
     - 62
     - 1,549
     - as the final stage reads it, +10.9 ps
   * - 1 ps
     - 43
     - 1,453
     - +10.6 ps
   * - 0.5 ps
     - 43
     - 1,420
     - not read
   * - -0.01 ps
     - 34
     - 86
     - +3.4 ps

The repair aims about 1% of the period above whatever margin it is given, so the guard band of 2 ps became some 10 ps and padded every endpoint under it. The eco now repairs with a margin just under 0, which repairs the endpoints that miss and leaves those that meet, and then repairs again with the guard band only in a mode whose worst hold stays under it (``flow/ddu_top/eco.tcl``). The bank's eco, with 91 buffers for one endpoint (bank-route-6), was left as signed off.

.. list-table:: ``ddu_top``, final stage in the flow's extraction
   :header-rows: 1

   * - Figure
     - top-route-7
     - top-route-8
     - top-route-9
     - top-route-10
   * - die
     - 400.788 x 274.590 µm
     - 400.788 x 274.320 µm
     - 400.788 x 274.320 µm
     - 400.788 x 274.320 µm
   * - cells
     - 41,916
     - 42,612
     - 41,668
     - 41,692
   * - hold buffers and delay cells
     - 2,567
     - 3,282
     - 2,338
     - 2,362
   * - eco hold buffers, port delay cells
     - 697, 146
     - 1,549, 10
     - 86, 529
     - 86, 553
   * - setup at SS, hold at FF
     - +47.4 ps, +10.6 ps
     - +46.1 ps, +10.9 ps
     - +19.5 ps, +8.9 ps
     - +28.8 ps, +8.9 ps
   * - least interface setup at SS, hold at FF, by the view
     - 27.5 ps (scan), 14.1 ps (payload)
     - 44.8 ps (scan), 16.1 ps (AXI)
     - 20.0 ps (field), 15.9 ps (field)
     - 30.9 ps (field), 15.9 ps (field)
   * - last global route
     - 53 tracks
     - 64 tracks
     - 64 tracks
     - 64 tracks

Without the repair's padding, 529 port paths of top-route-9 held less than 15.5 ps without the shared clock path, and the port pass put its delay cell behind each input's port buffer, where it delayed every path of the port. The field inputs then kept 20.0 ps of setup at SS by the view, under the 24 ps of design review row 26 (the worst path ``fld_data[132]`` to ``u_ingest.stage_q[13]``, 19.5 ps in the flow). An input's delay cell now stands ahead of the register that the port's shortest path reaches, so the port's long paths keep their setup (top-route-10).
