clock-tree-1
============

The top's tree at d97df9f clocked its 12,294 ``clk`` registers at a mean of 500.4 ps at SS after the tree, with a spread of 144.0 ps. By group of sinks (``flow/ddu_top/clock_groups.tcl``), every logic region of the band lay within 458 to 512 ps, and the spread came from the column, whose 4,138 registers arrived between 469.5 and 602.2 ps. The path to the latest register ran from the root at the north centre down to the bank edge, along it, to the column's south end at y = 45 µm, back up to its north end at y = 205 µm and down again to the register at y = 129 µm. The builder places its buffers where its branch points fall and legalizes them clear of obstructions, and every logic region of the band was an obstruction to a buffer that was not its member, so the column's branch points stood at its two ends.

Six trees were built on one placement (d97df9f with the stage scripts changed, the placement of payload stage 1 at 30% for A to E), each judged after the tree with placement parasitics:

.. list-table:: Trees on one placement, func at SS after the tree
   :header-rows: 1

   * - Tree
     - Mean (ps)
     - Spread (ps)
     - Column (ps)
     - Hold buffers
     - Cells
   * - as built (d97df9f)
     - 500.4
     - 144.0
     - 469.5 to 602.2
     - 4,166
     - 47,569
   * - A: the column's sinks on a net of their own, from a tap at their centre
     - 522.3
     - 235.3
     - 511.8 to 709.0
     - 6,661
     - 50,446
   * - B: the builder's skew bounded at 40 ps
     - 517.4
     - 178.2
     - 491.8 to 656.9
     - 4,566
     - 48,266
   * - C: a tap for each region, the gated nets, the regions and the trunk built in turn
     - 462.5
     - 219.5
     - 403.6 to 618.8
     - 5,457
     - 49,374
   * - D: the regions taken off before the tree, one tree as before
     - 475.0
     - 27.0
     - 463.5 to 485.3
     - 2,506
     - 43,684
   * - E: the taps of C with the regions taken off
     - 468.1
     - 77.2
     - 443.6 to 492.8
     - 2,470
     - 44,150

A and C left the column's buffers at its edges as before, and C's separate builds left each region's gated nets unbalanced against its direct registers. B showed that the builder's skew was not on purpose. D took off the cause, and the tree of D went into the flow (0cd2029): the regions guide placement only and are dropped before the tree. Taps per region (E) gave no gain over D's single tree, so the designed structure is the common tree with the regions out of its way, the SRAM clock pins hung on the leaves beside them and the long leaves cut, as before.

On the rebuilt top (top-route-4) the flow's extraction gives these groups at SS, against the tree of d97df9f at the same stage:

.. list-table:: Clock arrival by group at SS, extracted final layout (ps)
   :header-rows: 1

   * - Group
     - d97df9f mean
     - d97df9f spread
     - top-route-4 mean
     - top-route-4 spread
   * - all ``clk`` registers
     - 500.0
     - 115.5
     - 478.8
     - 43.7
   * - port registers
     - 470.6
     - 32 from the mean
     - 479.2
     - 16.0 from the mean
   * - band registers over banks 0 to 3
     - about 480
     - up to 35
     - 476.4 to 486.9
     - 9.1 to 25.9
   * - column
     - 534
     - 133
     - 476.0
     - 42.3
   * - banks' ``clk`` pins
     - 167 to 172
     - 
     - 175.9
     - 5.6

The banks' registers are clocked at the pins' 175.9 ps plus the bank's 291.5 ps, about 467 ps, within 23 ps of the band registers over them at SS and within 11 ps at FF, bank by bank. The insertion delay itself stays near 480 ps at SS, because the top's registers are balanced to the banks' registers and the bank's own tree takes 291.5 ps; only a faster route to the banks' pins could lower it. The spread at SS, 43.7 ps on the extracted layout, lies under the 60 ps that the revised plan allows (Specification, Clock latency budget).
