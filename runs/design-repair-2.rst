design-repair-2
===============

After wire-estimate-2 the top still placed about 41,000 cells at global route, against release 1.1's 40,000 at the final stage. Of the flow's repairs at detailed placement, the design repair found 2,490 slew, 598 load and 2,267 length misses and inserted 4,801 buffers on 2,878 nets, and the setup repair on ideal clocks inserted 3,005 more (top-route-6). Four further changes were tried on the inputs of top-route-5 with release 1.0's bank views (``var`` runs A, P, S and N and a trial of the tree alone), each judged at detailed placement or global route:

.. list-table:: ``ddu_top``, attempts on the remaining repair buffers
   :header-rows: 1

   * - Change
     - Judged at
     - Cells
     - Setup (ps)
     - Result
   * - none (flow of 51e355e, release 1.0's bank views)
     - global route
     - 40,764
     - +58.6
     - reference
   * - planned repeaters on the payload segment between the two register stages (207 µm): the inverter of each stage 1 register at the register as INVx4, one BUFx4f every 110 µm, the segment kept from repair
     - global route
     - 41,074
     - +59.7
     - 528 repeaters took the place of 1,057 design repair buffers, but the setup repair inserted 1,107 more and the router's demand rose by 15%; not kept
   * - ``scan_en`` as a tree of its own: sinks cut in halves by place into groups of at most 40 under BUFx6f, then BUFx12f and BUFx16f
     - detailed placement
     - 36,648 (36,407 without)
     - -117.9 (+35.4 without)
     - 546 buffers against about 720 that repair builds at the clock tree stage, but the setup repair then ended 118 ps short; not kept
   * - setup repair at detailed placement and at the clock tree aiming 40 ps under the clock, since estimates there read some 60 ps worse than at global route
     - global route
     - 41,198
     - +16.6
     - the repairs were driven by paths far below -40 ps and inserted as many buffers; not kept
   * - the same with the planned repeaters
     - global route
     - 41,620
     - +8.5
     - not kept
   * - ``repair_timing -recover_power 100`` on the global route
     - global route
     - 40,770
     - +58.5
     - the repair took its own changes back (RSZ-9930, no area saved)

The payload trial shows where the buffers come from. Between the two register stages every bit crosses 207 µm, which the flow's repair cut into four pieces. With a repeater every 110 µm the segments met their limits, but placement then packed the band differently, and the setup repair spent the saving elsewhere. The scan enable tree shows the same: the repair's count of buffers is set by the paths that the placement leaves long, not by the wires that are planned. The top's final count of 41,770 (top-route-6) stands in ``signoff/pending`` as ``cells_top``.
