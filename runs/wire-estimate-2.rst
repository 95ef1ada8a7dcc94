wire-estimate-2
===============

The top's global placement ran its own design repair twice on cells that were still moving (GPL-0107, ``repair_design delta area``), and that repair priced every signal wire at the platform's one value of 32 ohm/um, while the long nets of the band are routed on M4 to M7 at 12 to 20 ohm/um. Cell-account-1 found 13,706 of the top's 13,767 design repair buffers added there. Six variants were placed from the same scan-swapped floorplan of top-route-5 and judged after detailed placement, each with the flow's repair at detailed placement (``repair_design`` and ``repair_timing`` on ideal clocks):

.. list-table:: ``ddu_top``, cells and setup after detailed placement on the inputs of top-route-5
   :header-rows: 1

   * - Variant
     - Repair inside placement
     - Design buffers at detailed placement
     - Setup buffers inserted, removed
     - Cells
     - WNS (ps)
   * - as top-route-5
     - 771.8 µm² (two passes)
     - 36
     - 2,328, 1,521
     - 43,183
     - +40.7
   * - no repair inside placement
     - none
     - 4,899
     - 5,913, 154
     - 39,408
     - -21.8
   * - estimates by the extraction rules
     - 604.0 µm²
     - 28
     - 1,467, 370
     - 40,376
     - +25.4
   * - both
     - none
     - 4,801
     - 3,005, 119
     - 36,407
     - +35.4
   * - both, no slew and load margin at detailed placement
     - none
     - 6,277
     - 1,427, 4
     - 36,439
     - -122.0
   * - extraction rules, placement's repair kept only from its second pass
     - 645.2 µm²
     - 33
     - 823, 201
     - 41,052
     - -106.9

With ``set_extraction_rules_file`` read after the platform's wire values, estimates follow the extraction rules layer by layer, and ``global_placement -keep_resize_below_overflow 0`` leaves every buffer to the repair on the final placement. Together they placed 6,776 fewer cells than top-route-5 for 5 ps less slack on ideal clocks. Both changes went into the flow of both levels (51e355e). Without the slew and load margins of the detailed placement's repair, the repair marked more nets as too narrow for what routing adds and buffered more, so the margins stay at 20%. The M4 and M5 trial of wire-estimate-1, which set one pair of layer values for every net, is superseded: the extraction rules price each net by the layers that its length and direction give it, where one pair of values raised the capacitance of every short net.

The bank took the same two changes. Its placement no longer adds buffers (GPL-1013, 0.00), the repair after chain stitching adds them once, and the bank ended with 22,400 cells against 26,250 (bank-route-6).
