top-route-12
============

The top laid out anew from revision 4's RTL (``make rev4-src``) on the spared bank's views of spares-bank-1, with the spare cells put into its routed layout (``make top-final spares-top``, then ``signoff run signoff/ddu_top_spares.toml --record``; Specification, Revision 4). The floorplan stands each bank at the last 0.432 µm step within the 12 µm channel, so the channels are 11.610 µm and the die is 399.492 x 273.780 µm. Seven layouts were built on the way, all at ``NUM_THREADS=8``; each fix below went into the next.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Placement WNS
     - Global route
     - Final (SS setup, FF hold)
     - Outcome
   * - 1
     - channels within 12 µm
     - -131.3 ps
     - -100.3 ps, stopped
     - not routed
     - ``pat_ready`` to the patch output registers: their enable, a gate whose nets all had more than 16 cells, stood in no region and was pushed 200 µm west of its driver and its loads
   * - 2
     - such gates join the region that holds most of their nets' cells (75 gates)
     - +23.7 ps
     - +45.2 ps, 72 tracks
     - +45.0 ps, +8.8 ps, 41,814 cells
     - spare distance 30.7 µm (plan fixed: clusters added to a reach of 24 µm); sign-off failed at IR (2.105% and 2.116%) beside the register file and at slew (0.47 ns on one INVx1 net of the slot FIFO)
   * - 3
     - M5 straps aligned to the register file; repair_design in the eco at 20% margins
     - +22.4 ps
     - +45.2 ps, 37 tracks
     - -65.8 ps, 44,963 cells
     - the eco's repair_design buffered some 3,000 cells: taken out
   * - 4
     - as 3, without the eco's repair_design
     - +22.4 ps
     - 37 tracks
     - +37.1 ps, +3.3 ps, 40,750 cells
     - sign-off failed at IR alone (VDD 2.041% on the register file's west side)
   * - 5
     - vertical straps counted from the east edge
     - +28.3 ps
     - +45.6 ps, 59 tracks
     - +44.8 ps, +1.9 ps
     - the new final check stopped it: six pins over the slew limit (336 ps at most)
   * - 6
     - repair_design in the eco at no margin
     - 
     - 
     - -75.5 ps, 45,634 cells
     - taken out
   * - 7
     - the eco upsizes the drivers of nets over the slew limit
     - +28.3 ps
     - +45.6 ps, 59 tracks
     - +44.8 ps, +1.9 ps, 41,102 cells
     - two scan flops go from SDFHx1 to SDFHx2; final stage clean; ``SIGNOFF PASS``

The spare plan of layout 7 gives 49 clusters, 784 spare cells with ties, 1.91% of the 41,102 placed cells, every cell within 23.1 µm of a centre, and the insertion put the farthest spare 3.8 µm from its centre, with no start cell changed and its tie nets routed without overflow.

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        60 of 60 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        10 of 10 items passed   cells_added 784, cells_moved 0, cells_removed 0, cells_resized 0,
                                             nets_rerouted 233 (at most 294)
   figures: power_mw=181.71 setup_slack_ns=0.036072 hold_slack_ns=0.004024 die_area_um2=1.0937e+05
   SIGNOFF PASS ddu_top_spares: 30 passed; not applicable: antenna, rebuilt, faults, record

The flow's own figures of the final top (``build/ddu_top/reports/15_final_*.rpt``): 1,708 clocked port registers within 23.4 ps of their mean of 470.3 ps at SS, SLVT 4.5% of the spared top's cells. Flat timing across both levels (``make spares-flat-timing``): setup +44.2 ps at SS and hold +1.9 ps at FF in the worst mode, and the slacks into, out of and inside the banks all positive. The scan shift of all 20 chains and the memory BIST of all 22 macros with their fault runs passed on the routed netlists.

The global route's overflow moved from 72 to 37 and 59 tracks between layouts 2, 4 and 7, which differ in the power grid and the eco alone, and stays listed (``overflow_top``). Layouts 3 and 6 show that repair_design cannot serve on the extracted wires of this top: the nets that it judged over the limit on its own estimates were thousands, against six by the flow's report.
