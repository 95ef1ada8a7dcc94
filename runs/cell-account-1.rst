cell-account-1
==============

Where the cells and the power of release 1.0 go, counted on both levels of the clean clone of make-signoff-3 and on its sign-off outputs with ``make cell-growth SIZES_BUILD=<clone>/build SIZES_RUN=cell-account-1``. Besides the growth tables, which give the top's 49,445 and the bank's 26,250 final cells as before, the target now writes three tables for each level: the design repair buffers by the nets they serve, the hold buffers by the endpoint behind them, and the sign-off's power by group. It took 2 minutes with 4 threads, 1 minute of it for the top's hold timing.

The command writes the whole tables to ``build/sizes/ddu_top_growth.rst`` and ``build/sizes/ddu_bank_growth.rst``. The tables here keep the header, the totals and the rows that the text discusses. Release 1.0's bank has no eco stage, and counting its layouts again takes ``BANK_GROWTH_STAGES`` set to the list of ``flow/sizes.mk`` without ``5_3_eco``.

A design repair buffer of the final layout is followed up through buffers, and through the inverters that repair inserts, to the first driver that is neither, and that driver's whole buffered tree is taken down to its loads. The tree counts to the first class of ``flow/sizes.mk`` whose patterns name its root driver, else to the class that names most of its leaf loads, else to the rest. Lengths are those of the routed wires in the final DEF, which add up to the sign-off's ``wire_length_um`` of 796,830.638 µm on the top, and the half-perimeter is that of each tree's wires. A buffer's place is the logic region, the band outside them or the channel of the floorplan's ``geometry.tcl`` that holds it, else the macro it stands over.

Global placement added all of the top's 13,706 design repair buffers under the name ``rebuffer``. Its log reports no repair of its own, only the repair that timing-driven placement runs (``GPL-0107 Timing-driven: repair_design delta area: 724.101 um^2``, then 47.691 µm², and ``GPL-9047 The area went into buffers and sizes for the clock and for limits of slew, load and fanout``), so these names do not tell slew from capacitance, fanout or wire length. Detailed placement's design repair reported 9 slew and 4 capacitance violations and 8 long wires (``RSZ-0038 Inserted 36 buffers in 9 nets``), and its buffers with those of the clock tree are the 61 named ``load_slew``. Of the 13,767 design repair buffers, 9,077 stand in the final top. Setup repair removed 4,690 of the global placement's, 1,196 at detailed placement, 3,489 at the clock tree and 5 at global route, and the growth table counts those removals as setup repair.

.. list-table:: ddu_top, design repair buffers of the last stage by net class and by the reason that their names give (cell-account-1)
   :header-rows: 1

   * - Net class
     - Trees
     - Buffers
     - Slew
     - Capacitance
     - Fanout
     - Wire length
     - Rebuffer, split
     - Not named
   * - payload bus
     - 1,565
     - 2,726
     - 0
     - 0
     - 0
     - 0
     - 2,726
     - 0
   * - all classes
     - 4,553
     - 9,077
     - 61
     - 0
     - 0
     - 0
     - 9,016
     - 0

.. list-table:: ddu_top, design repair trees of the last stage by net class: loads, wires and the buffers' places (cell-account-1)
   :header-rows: 1

   * - Net class
     - Loads
     - Nets
     - Routed (mm)
     - Half-perimeter (mm)
     - Widest tree (µm)
     - Buffers by place
   * - payload bus
     - 2,074
     - 6,421
     - 209.1
     - 206.9
     - 230
     - band outside the regions 2,220, centre 364, payload2 122, payload1 20
   * - all classes
     - 41,546
     - 16,997
     - 593.1
     - 530.3
     - 673
     - band outside the regions 3,768, column 1,472, centre 1,279, bank1 497, bank0 489, bank2 477, bank3 386, channel 1 249, payload2 176, ingest 109, payload1 63, channel 0 58, channel 2 54

The payload bus holds 2,726 of the top's 9,077 design repair buffers, 2,220 of them in the band outside the regions, on 209.1 mm of routed wire. The broadcast controls are six trees, of which ``scan_en`` alone holds 818 buffers for 12,655 loads. The field feeds stand mostly in the bank regions above the banks, and no design repair buffer stands over a bank. Most of the rest hang on nets that gates of the netlist drive. The bank's classes are its own, and its 921 design repair trees hold 2,381 buffers, all of them in the core, on 113.1 mm of routed wire.

A hold buffer of the final layout, of hold repair or of the eco, is followed down its chain to the loads behind it, and through logic to the timing endpoints where the chain ends on a gate. ``flow/common/hold_scenes.tcl``, run through ``$(PNR_RUN)``, times each level's final database with its extracted parasitics in every mode (func, mbist and shift) at SS and FF, reads the constraints after the parasitics and writes every endpoint's hold slack in each scene. Its least slack per scene equals the final summary's (10.56 ps at FF on the top, 8.42 ps on the bank). Of the endpoints behind a buffer, the one with the least slack gives the buffer's kind, except that a chain from an input port counts as port, and the scenes within 0.005 ps of that slack are named as binding. A chain end of any other kind, such as a scan enable or a clock pin, fails the count.

.. list-table:: ddu_top, hold buffers of the last stage by the endpoint behind them and the scenes where its hold slack is least (cell-account-1)
   :header-rows: 1

   * - Endpoint
     - Hold buffers
     - Chains
     - Endpoints
     - Least slack (ps)
     - Least at fast, every mode
     - Least at fast, shift
     - Least at fast, func and shift
     - Least at fast, func and mbist
   * - scan link
     - 5,291
     - 3,940
     - 3,940
     - 15.8
     - 5,173
     - 114
     - 0
     - 4
   * - all
     - 8,099
     - 5,417
     - 5,402
     - 15.1
     - 7,923
     - 118
     - 45
     - 13

.. list-table:: ddu_bank, hold buffers of the last stage by the endpoint behind them and the scenes where its hold slack is least (cell-account-1)
   :header-rows: 1

   * - Endpoint
     - Hold buffers
     - Chains
     - Endpoints
     - Least slack (ps)
     - Least at fast, every mode
   * - scan link
     - 2,573
     - 2,239
     - 2,239
     - 12.4
     - 2,573
   * - all
     - 3,730
     - 3,048
     - 3,047
     - 10.8
     - 3,730

Every binding scene lies at FF. For 7,923 of the top's 8,099 hold buffers and for all 3,730 of the bank's, the least slack is the same in every mode, because each mode times the same check on the same clock, the scan inputs included. The final timing therefore names the corner but not the mode that needed these buffers. On the top 118 buffers bind in shift alone, 45 in func and shift and 13 in func and mbist. The scan links take 5,291 of the top's hold buffers and 2,573 of the bank's, the inputs of the SRAMs and banks 413 and 954.

Each instance of the sign-off's ``power/instances.tsv`` counts to one group. The clock network is traced from ``clk`` and ``pclk`` through buffers, muxes and clock gates to the registers' clock pins, so its switching power is that of the clock nets. Each SRAM adds the power that the limits state for it (``power.macro_mw``), and at the top each bank adds the ``power_mw`` of the bank's own sign-off. The count fails unless the sum equals the report's ``power_mw`` to 1 µW. On this release the clock, register, logic and macro groups also equal the sign-off's own figures.

.. list-table:: ddu_top, power at the workload's activity by group, from the sign-off's power table (cell-account-1)
   :header-rows: 1

   * - Group
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
     - Share
     - Sign-off's figure (mW)
   * - registers
     - 12,414
     - 7.382
     - 0.758
     - 0.013
     - 8.153
     - 4.4%
     - 8.153
   * - combinational: design repair
     - 9,077
     - 2.383
     - 5.141
     - 0.047
     - 7.571
     - 4.1%
     - 
   * - total
     - 204,926
     - 22.344
     - 10.997
     - 0.346
     - 185.132
     - 100.0%
     - 185.132 (power_mw)

.. list-table:: ddu_bank, power at the workload's activity by group, from the sign-off's power table (cell-account-1)
   :header-rows: 1

   * - Group
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
     - Share
     - Sign-off's figure (mW)
   * - macros
     - 5
     - 14.320
     - 0.016
     - 0.644
     - 29.980
     - 81.2%
     - 29.980
   * - total
     - 59,363
     - 19.167
     - 2.115
     - 0.654
     - 36.936
     - 100.0%
     - 36.936 (power_mw)

The top's 185.132 mW thus holds the four banks at 4 x 36.936 = 147.745 mW, each at the workload of its own sign-off rather than at the top's activity, the 3.700 mW that the limits state for the top's two SRAMs, and the 33.687 mW that the top's instances draw. Of the 24.813 mW that the top's standard cells draw, the design repair buffers take 7.571 mW, 5.141 mW of it switching on their long wires, which is nearly as much as the registers' 8.153 mW. The hold buffers take 0.490 mW. In the bank the five SRAMs draw 29.980 of 36.936 mW, half of it the 3.0 mW each that the limits state.

``make sizes-selftest`` reads a good case of a small layout with a block and an SRAM (``tests/cases/cell_growth/account``) and fails on each bad one:

.. code-block:: text

   CELL GROWTH FAILED: cannot read tests/cases/cell_growth/account/power/missing.tsv
   CELL GROWTH FAILED: tests/cases/cell_growth/account/power/other_layout.tsv and the last stage's instances differ
   CELL GROWTH FAILED: the power table and the macros' figures add up to 5.141 mW, which does not agree with power_mw 5.300 mW of tests/cases/cell_growth/account/power/report_other.json
   CELL GROWTH FAILED: hold chains whose ends no endpoint kind explains
   CELL GROWTH FAILED: hold timing lines that cannot be read
   CELL GROWTH FAILED: nets of design repair trees without routed wires

What stays open: the reason of the ``rebuffer`` design repair buffers (9,016 of 9,077 on the top, 2,373 of 2,381 on the bank) is in neither their names nor the logs. The mode that needed a hold buffer cannot be told from the final timing for most of them, and that timing is the final layout's after every repair, not that of the stage that inserted each buffer. The banks' power at the top's own activity was not computed. Half-perimeters are those of the routed wires, not of the pin shapes.
