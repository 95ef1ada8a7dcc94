cell-growth-1
=============

The cells that each layout stage adds, counted on both levels rebuilt at d97df9f, with the cell counts of bank-signoff-4 and top-route-3. ``flow/scripts/cell_growth.py`` (``make cell-growth SIZES_RUN=cell-growth-1``) compares the cells of each stage's DEF with those of the stage before and sorts each cell that a stage adds or removes by the name that its step gives it. A plain repair buffer, or a gate of the netlist that a repair removes, counts to the repair that ``flow/sizes.mk`` names for its stage. Each stage's count is checked against its summary report where it has one. Taps are counted apart from the cells, and fill is left out. A negative setup repair removed more buffers and gates than it added.

The command writes the whole tables of both levels to ``build/sizes/ddu_top_growth.rst`` and ``build/sizes/ddu_bank_growth.rst``. The tables here keep the synthesized and the final cell counts, the growth by kind and the rows that the text discusses.

.. list-table:: ddu_bank, cells after each stage and the change by kind (cell-growth-1)
   :header-rows: 1

   * - Stage
     - Cells
     - Taps
     - Design repair
     - Clock tree
     - Setup repair
     - Hold buffers
     - ECO
     - Ports, ties, scan
     - Cells swapped
   * - synthesis (6,572 flip-flops)
     - 19,102
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 5_1_grt
     - 26,250
     - 
     - +1
     - 
     - 
     - +1,175
     - 
     - 
     - 2 Vt, 38 size
   * - growth by kind
     - +7,148
     - +3,612
     - +2,717
     - +483
     - -159
     - +3,730
     - 
     - +377
     - 6,572 scan, 1,958 Vt, 1,787 size
   * - of the synthesized cells
     - 37.4%
     - 18.9%
     - 14.2%
     - 2.5%
     - -0.8%
     - 19.5%
     - 
     - 2.0%
     - 

.. list-table:: ddu_top, cells after each stage and the change by kind (cell-growth-1)
   :header-rows: 1

   * - Stage
     - Cells
     - Taps
     - Design repair
     - Clock tree
     - Setup repair
     - Hold buffers
     - ECO
     - Ports, ties, scan
     - Cells swapped
   * - synthesis (12,414 flip-flops)
     - 28,664
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 14_eco
     - 57,581
     - 
     - 
     - 
     - 
     - 
     - +371
     - 
     - 45 Vt, 179 size
   * - growth by kind
     - +28,917
     - +9,141
     - +13,583
     - +950
     - -1,035
     - +13,870
     - +371
     - +1,178
     - 12,410 scan, 7,303 Vt, 22,784 size
   * - of the synthesized cells
     - 100.9%
     - 31.9%
     - 47.4%
     - 3.3%
     - -3.6%
     - 48.4%
     - 1.3%
     - 4.1%
     - 

The layout adds 37% to the bank and 101% to the top, so the block of 105,072 synthesized cells is routed with 162,581. Hold buffers and the repair during timing-driven global placement make up most of the growth. The hold buffers of the final databases, by the two ends of their chains:

.. list-table:: ddu_bank, hold buffers of the last stage by the ends of their chains (cell-growth-1)
   :header-rows: 1

   * - From
     - To
     - Hold buffers
   * - register
     - scan input
     - 2,584
   * - logic
     - fakeram_256x128
     - 914

.. list-table:: ddu_top, hold buffers of the last stage by the ends of their chains (cell-growth-1)
   :header-rows: 1

   * - From
     - To
     - Hold buffers
   * - register
     - scan input
     - 7,564
   * - ddu_bank
     - register data
     - 1,543

Most of this growth follows from the flow and not from the function. The scan links, where a flip-flop's output feeds the next scan input, hold 2,584 of the bank's 3,730 hold buffers and 7,564 of the top's 14,241, 17,900 cells in the block with four banks. A scan link has no delay but the flip-flop's own, so buffers make up the skew between the two flip-flops' leaves, the hold uncertainty and the flow's hold margin of 10 ps. The chains are stitched by place before the tree is built, without regard to the leaves that their flip-flops come to hang on. Global placement adds 2,709 buffers to the bank and 13,543 to the top, most of them repeaters on long nets and on ``scan_en``. Of the 7,310 cells that the final top holds in the band outside its logic regions, 35 come from synthesis. The 1,543 hold buffers from the banks' outputs to the band's registers stand mostly ahead of the write chain's entries, which missed hold by up to 57 ps after the global route because the tree clocks each bank early. In the bank's global route 1,164 of the 1,175 hold buffers pad endpoints that already meet hold. The bank's 914 hold buffers ahead of its SRAM inputs, the clock trees and the setup repair follow from the design.

The generator also writes the repair counts of the stage logs and, for the top, the cells of the final stage by region. It sorts cells by the names that the layout steps give them and stops on a change that no rule explains, so a step that names its cells otherwise needs a rule. Design and setup repair are told apart by stage alone.
