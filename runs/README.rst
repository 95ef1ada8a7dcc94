Runs
====

Each row is one run of the flow or of the sign-off checks that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 28 ps of setup uncertainty, from the flow's own timing reports unless the row names a sign-off run. Before the clock tree the clocks are ideal and hold is only indicative. Overflow is the global router's, after placement. DRC is the router's marker count, where a detailed route was run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - bank-place-74
     - 4496d6c, die_width 74
     - ``ddu_bank``
     - detailed placement
     - +51.3
     - 0
     - +19.5
     - 0
     - not routed
     - 3,930 cells, die 73.98 x 221.94
     - `bank-place-74`_
   * - bank-place-80
     - 4496d6c
     - ``ddu_bank``
     - detailed placement
     - +16.9
     - 0
     - +16.0
     - 0
     - not routed
     - 3,944 cells, die 79.97 x 204.93
     - `bank-place-80`_
   * - rtl-mutants-1
     - f32e555
     - ``ddu_top``
     - RTL bench, coverage and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `rtl-mutants-1`_
   * - rtl-mutants-2
     - e66278a
     - ``ddu_top`` and ``ddu_bank``
     - RTL bench, coverage and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `rtl-mutants-2`_
   * - top-place-stub
     - ff3c799
     - ``ddu_top``
     - detailed placement
     - -36.0
     - -1,291
     - +23.8
     - 48 gcell edges
     - not routed
     - 5,245 cells, die 376.7 x 249.2
     - `top-place-stub`_
   * - top-place-1
     - 9efed31
     - ``ddu_top``
     - detailed placement
     - -65.6
     - -1,528
     - -4.2
     - see record
     - not routed
     - 7,848 cells, die 400.8 x 259.2
     - `top-place-1`_
   * - top-place-2
     - 6c5e81c
     - ``ddu_top``
     - detailed placement
     - -49.4
     - -2,198
     - -4.3
     - see record
     - not routed
     - die 400.8 x 259.2
     - `top-place-2`_
   * - top-place-3
     - d3ea6d5
     - ``ddu_top``
     - detailed placement
     - -297.0
     - -2,889
     - -4.3
     - see record
     - not routed
     - die 400.8 x 259.2
     - `top-place-3`_
   * - top-place-4
     - 8f60864
     - ``ddu_top``
     - detailed placement
     - -30.4
     - -87.5
     - -4.3
     - horizontal overflow in the band at x = 131 um
     - not routed
     - 41,562 cells, die 400.8 x 259.2
     - `top-place-4`_
   * - bench-gap
     - 1510422
     - ``ddu_top``
     - RTL bench with holes in the field stream
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `bench-gap`_
   * - bank-route-1
     - 779a802 (scratch settings)
     - ``ddu_bank``
     - clock tree
     - -824.3
     - n/a
     - -942.7
     - n/a
     - not routed
     - n/a
     - `bank-route-1`_
   * - bank-route-2
     - 779a802 (before the macro grid)
     - ``ddu_bank``
     - global route
     - +76.8
     - 0
     - +12.5
     - 0
     - detailed route refused
     - n/a
     - `bank-route-2`_
   * - bank-signoff-1
     - 779a802 (before the SRAM clock fix)
     - ``ddu_bank``
     - whole sign-off
     - +137.3
     - 0
     - +8.1
     - 0
     - 0
     - 4,315 cells
     - `bank-signoff-1`_
   * - bank-signoff-2
     - 779a802
     - ``ddu_bank``
     - whole sign-off
     - +96.6
     - 0
     - +8.1
     - 0
     - 0
     - 4,262 cells, 72.2% of the core
     - `bank-signoff-2`_
   * - bank-signoff-3
     - 779a802
     - ``ddu_bank``
     - whole sign-off, recorded
     - +96.6
     - 0
     - +8.1
     - 0
     - 0
     - 4,262 cells
     - `bank-signoff-3`_
   * - top-place-5
     - ff3c799 flow on the routed bank views
     - ``ddu_top``
     - detailed placement
     - -947.3
     - -136,076
     - n/a
     - 21,114 tracks
     - not routed
     - 42,941 cells
     - `top-place-5`_
   * - top-grt-1
     - 83c6278
     - ``ddu_top``
     - global route
     - -0.6
     - -1.9
     - +2.5 (FF)
     - 183 tracks, within the real tracks
     - not routed
     - 48,718 cells, die 400.8 x 273.0
     - `top-grt-1`_

bank-place-74
-------------

The first placement of the bank on its own floorplan, with the real RTL. The floorplan script sizes the bank from the netlist: 19,102 cells of 3,239 um2, 479 um2 more after scan substitution and 109 um2 of taps give 3,827 um2, which needs 7,088 um2 of placement area at 54%. With the five macros and their 2 um halos inside the core, a 74 um wide die must be 222 um tall, against the plan's 195 um. Held to 195 um, the starting utilization would be about 74%.

Timing met with room (+51.3 ps). The worst path runs from ``outcome_valid`` into the in-flight token count ``entry_tokens``, a chain of five full-adder cells. Global routing after placement had no overflow left, and the tightest spot (117%) lay west of the lower key macro, at its pin edge.

The upper row of macros left logic columns of only 3.2 um of rows beside each macro, too narrow for the hold buffers that the SRAM inputs will need. The next run widens the bank.

bank-place-80
-------------

The bank widened to 80 um, which keeps 54% and gives a die of 79.97 x 204.93 um: upper logic columns of 9.2 um, lower ones of 22.2 um, a centre strip of 28.3 um. The top's die grows with it, to about 400 um wide. Placed WNS +16.9 ps, TNS 0, 22,317 cells with 3,611 taps, SLVT 1.3% of cells. The worst path is again ``capture_valid`` through the token count into ``entry_tokens[2]``:

.. code-block:: text

   capture_valid$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)     133.9  133.9 ^
   _31047_/Y (OA332x1_ASAP7_75t_R)                       82.0  215.9 ^
   _31053_/SN (FAx1_ASAP7_75t_R)                        106.3  386.8 v
   ...                                                              
   entry_tokens[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)             865.8 v
   library setup time                                   -30.4  882.6
   slack (MET)                                                  16.9

The SRAM paths keep +558 ps (inputs) and +620 ps (outputs) before the clock tree. The four chains hold 1,643 flops each.

rtl-mutants-1
-------------

``signoff run signoff/ddu_top.toml --only mutants,coverage``: coverage passed (lines and branches above 90%), mutants caught 25 of 30 against a bar of 26. The survivors showed checks that the bench lacked: PREADY and PSLVERR while ``presetn`` is low before the synchronizer has acted, the APB slave running on ``clk`` in scan test, the exact round-robin victim, and traffic after BIST (a bank without its clear after BIST leaves stale meta words). The interface chapter was made exact on the victim rule and on scan test mode, and the bench gained those four checks.

rtl-mutants-2
-------------

After the bench's additions, ``ddu_top`` caught 27 of 30 and the control bar passed. Its survivors are a slot-RAM chip enable stuck at 1 (extra reads that no output uses), the bridge's pending flag (it only matters outside the specified reset lengths and clock ratios) and a term of the round-robin adder that acts only when a way is pending. ``ddu_bank`` caught 25 of 30. The bench then gained a throughput check of one bank, bursts of four new keys into one set over many sets, and repeats within a set (1510422). The same five survived: a handle bit above 2^19 that no short run reaches, an unused meta bit, a written in-flight entry counted as pending, and two terms of the replay ring that change only its timing. The bank's mutant score stays listed in ``signoff/pending``.

top-place-stub
--------------

The first placement of the top, on stand-in bank views (74 x 195 um, pins on M5 along the north edge, a fixed clock-to-output of 140 ps), since the bank flow did not write its views yet. Placed WNS was -36.0 ps. Three faults were found and mended on the way. The plain test clock mux let ``clk`` reach the ``pclk`` registers (-3.3 ns), which ``set_sense -stop_propagation`` on the registers behind the mux now cuts in each mode. The result FIFOs, placed over the banks, sent their head and pop across the band and back (-589 ps), and now stand in the east column. Hash and dispatch were far apart, so the stall and credit loop crossed the die (-360 ps), and both now sit in the centre region.

top-place-1
-----------

The top on the views of the placed bank (80 x 205 um), which CI now writes. The die grew to 400.8 x 259.2 um (1.55:1) with the wider bank and a band of 54.3 um, which the floorplan script derives from 1,310 nets across the worst channel at 70% of the M4 and M6 tracks. WNS -65.6 ps. The worst path ran from ``pat_ready`` at the east edge across the die to the ingest window's ``sent_q`` at the west end:

.. code-block:: text

   pat_ready (in)                      input external delay 423.0
   rebuffer1248/Y ... rebuffer16794/Y  sixteen buffers across the die   943.5
   u_ingest.sent_q$_DFF_P_/D                                            960.9
   slack (VIOLATED)                                                     -65.6

The next was the reassembler's handle compare behind its take (``null_q``, -52.8 ps). Fix in the RTL: the window learns of a sent patch from a register beside the patch port, and the counters' events come from the merge register a cycle later.

top-place-2
-----------

With that fix WNS was -49.4 ps, on ``u_patch_queue.pat_data_q``, whose enable carries the release compare against the bank's response count.

top-place-3
-----------

The data register was made to load whenever it is free. WNS fell to -297 ps, at a bank's ``scan_in`` (the top's scan input crossing a channel from the south edge, timed in func mode at 40% of the period), then on the idle flag ``quiet_q`` (-165 ps) and ``release_q`` (-132 ps). The change was reverted.

top-place-4
-----------

The same RTL as top-place-2 gave WNS -30.4 ps and TNS -87.5 ps, all on the allocator's ``room_small_q``. The spread between top-place-2 and this run, on equal RTL, is not explained yet and is to be looked at before the top is routed, as are the bank scan inputs' func-mode budget and the allocator's four-request walk. The global route after placement overflows horizontally in the band at x = 131 um, where payload stage 1 and the long band nets meet. Hold before the clock tree reads -4.3 ps, with ideal clocks.

bench-gap
---------

A variant of the bench whose source drops ``fld_valid`` for one cycle in every N cycles, whatever ``fld_ready`` does, found patches carrying the slot of the field three later, and then slots given twice. The cause was in the patch queue: each prefetch slot loaded the bypassed patch whenever any slot was bypassed in that cycle, so a read landing from the register file in the same cycle was replaced by the new patch. Each slot now decodes its own source (495e506), and the forwarding and stalls runs keep holes every third and second cycle.

bank-route-1
------------

The first clock tree put the SRAM clock pins, taken off the net for the build, back on the ``clk`` port net. Five 25 fF pins behind the port's driver gave the root a slow edge, and every register came late (793 ps of skew, setup -824 ps). Each SRAM clock pin now has a buffer of its own beside the nearest leaf of the register tree, which brought the skew to 26 ps and the port registers to 13.7 ps from the mean. Hold repair of the SRAM inputs (about 700 pins that need 50 ps) and of the direct scan links took 4,165 buffers with the platform's cells and 2,590 once the delay cells were freed for hold repair alone.

bank-route-2
------------

Global route had no overflow (setup +76.8 ps, hold +12.5 ps), but the detailed router refused at once:

.. code-block:: text

   No access point for u_meta.u_macro/rd_out[0] (fakeram_256x128). 1335 pins have none

The SRAM pins are 24 nm squares on M4, and the macros stood on the row grid, which left each pin 21 or 24 nm off the nearest M4 track. The floorplan now puts each macro's y on a multiple of 0.048 um, and global placement became routability driven, which also removed 2 tracks of overflow at the corner of a pin column. Placed WNS with ideal clocks moved from +16.9 to -8.8 ps, which the tree's repair recovers. The first GDS stream then lost every signal via with only a warning, because the layer map named the LEFs by relative paths, and the stream script now fails when no via of the technology LEF reaches the layout.

bank-signoff-1
--------------

The first whole sign-off of the routed bank passed drc, lvs, routing, placement, grid, macros, crossings, sdc, constrained, exceptions, slack and clocks, and failed equivalence, the RTL check and gate simulation:

.. code-block:: text

   FAIL equiv   macros: 3 of 695 macro inputs differ: u_key1.u_macro/clk, u_key0.u_macro/clk, g_key2.u_key2.u_macro/clk
   FAIL gatesim every final-netlist run: "second handle 8 (first 2) for a key of place 205"

The nearest leaf to three SRAM clock pins lay behind a clock gate, so those macros ran on a gated clock. A leaf now qualifies only if the plain ``clk`` net feeds it through buffers alone. An earlier timing run had also failed one slew by 0.1 ps on the buffer tree of ``scan_en`` and ``test_mode``, which the flow's timer saw as constant, and repair now frees those controls while it runs.

bank-signoff-2
--------------

The whole sign-off of the routed bank (``signoff run signoff/ddu_bank.toml``, 18 minutes with -j 4) passed 25 checks, timing among them in every mode and corner, and failed on three items that the layout does not cause: ``test_mode`` as an input that the bank never reads (now listed under ``[[allow]]`` with its reason), no row in ``runs/signoff.csv`` yet, and the mutant score that ``signoff/pending`` lists.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Limit
   * - setup at SS, TT, FF (func and mbist)
     - +96.6, +279.2, +351.2 ps
     - 0
   * - hold at SS, TT, FF (func and mbist)
     - +26.2, +18.8, +8.1 ps
     - 0
   * - shift
     - setup +5,517.7 ps, hold +8.1 ps
     - 0
   * - functional SRAM paths (the flow's own report)
     - +488.9 ps or more
     - 40 ps
   * - SLVT
     - 1.9% (500 of 26,250 cells)
     - 25%
   * - static IR drop
     - 0.635% (4.4 mV)
     - 1%
   * - clock slew at TT
     - 26.4 ps
     - 60 ps
   * - clock latency, skew, port skew at SS
     - 305.7, 25.5, 10.5 ps
     - clocks check
   * - router violations, DRC, overflow
     - 0, 0, 0
     - 0
   * - power of the workload
     - 36.9 mW, 30 mW of it in the SRAMs
     -

bank-signoff-3
--------------

The same layout with ``test_mode`` listed as an input that the bank does not read, run with ``--record``: ``SIGNOFF OPEN ddu_bank``, 26 checks passed and mutants open on its pending row. The run wrote the bank's main figures to ``runs/signoff.csv`` (setup slack 0.0966 ns, hold slack 0.0081 ns, power 36.9 mW, cell area 4,262 um2, die 16,389 um2).

top-place-5
-----------

The top placed on the routed bank views with the flow as it stood gave WNS -947 ps and 21,114 tracks of overflow. The worst path ran through 30 repair buffers stacked at the edges of the east column's region and in the band. Buffers that repair puts inside a logic region belong to no region, and the legalizer keeps every such cell out of all regions, so each was thrown to a region's edge. The flow now adds every cell that stands inside a region, and belongs to none, to that region before each detailed placement, which took placement to -170 ps. The rest came from the idle scan inputs on the south edge and from payload stage 1, whose region of 10.6 um across the whole band height was crossed by the band's long nets. That region is now sized at 30%, which widens it to 16.2 um, and placement met timing at +50.6 ps, later +27.3 ps on the final settings.

top-grt-1
---------

The top through its clock tree and global route, on the routed bank views. The band's share of the M4 and M6 tracks went from 70% to 55%: 1,412 tracks of overflow at 70%, 298 at 60% and 183 at 55%, all within the real tracks, which grew the die to 400.8 x 273.0 um. The tree builder uses the larger clock gates and clones them, which brought the skew from 277 to 202 ps, while a skew bound of 30 ps made it worse. ``repair_design`` after global route buffered over 20,000 nets to sharpen edges over the banks and took setup from -241 to -1,695 ps, so it is left out of the route stage.

.. list-table::
   :header-rows: 1

   * - Figure (func mode)
     - Placement (ideal clocks)
     - Clock tree
     - Global route
   * - setup WNS / TNS at SS (ps)
     - +27.3 / 0
     - -8.4 / -54.6
     - -0.6 / -1.9
   * - hold WNS at SS / FF (ps)
     - -4.5 (ideal)
     - +12.8 / +9.4
     - +13.9 / +2.5
   * - cells, SLVT share
     - 42,499, 5.2%
     - 46,831, 6.8%
     - 48,718, 7.4%

The clock latency budget is not met. At SS the port registers are clocked at 640 ps against about 200 ps, and the bank-edge registers 81 to 106 ps after the registers inside their banks, since the tree builder clocks each bank early by its insertion delay and the other registers wait for it. Fifteen slews still fail at global route, on ``test_mode`` (737 ps at the port and up to 1,259 ps at the banks' pins, against 320 ps) and at two gates of the reset synchronizers. The remaining overflow lies at x = 220 to 235 um, where the AXI engine and the write chain over bank 2 meet the east edge of the centre region. The worst path in a trial at 60% was the allocator's four-request walk (``u_allocator.room_small_q[3]`` to ``room_small_q[1]``, 24 gates and 832 ps of cells at SS), which is logic depth for the RTL. Detailed routing was not started.
