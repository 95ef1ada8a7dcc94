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
   * - rtl-mutants-3
     - 949b586
     - ``ddu_top`` and ``ddu_bank``
     - RTL bench, coverage and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `rtl-mutants-3`_
   * - top-route-1
     - before 197fb96
     - ``ddu_top``
     - final reports, whole sign-off
     - see record
     -
     -
     -
     - 0
     - see record
     - `top-route-1`_
   * - top-route-2
     - 197fb96 before the SRAMs' M6 straps
     - ``ddu_top``
     - ECO and final, partial sign-off
     - -2.5 (flow view)
     -
     - +8.4 (FF)
     -
     - 0
     - 52,893 cells
     - `top-route-2`_
   * - bank-signoff-4
     - 4de799a
     - ``ddu_bank``
     - whole sign-off, recorded
     - +96.6
     - 0
     - +8.1
     - 0
     - 0
     - 4,262 um2 of cells
     - `bank-signoff-4`_
   * - top-cts-trials
     - 3feee5f with trial trees
     - ``ddu_top``
     - clock tree and global route; two to GDS
     - see record
     -
     -
     - 113 to 341 tracks
     - 0 (trials 4 and 9)
     - see record
     - `top-cts-trials`_
   * - top-route-3
     - 7bf6803
     - ``ddu_top``
     - GDS, flat timing, scan simulation
     - -47.3 (flow view), +8.8 flat
     - -765.6 (flow view)
     - +8.2 (FF)
     - 349 tracks, within the real tracks
     - 0
     - 57,581 cells, die 400.8 x 274.3
     - `top-route-3`_
   * - top-signoff-1
     - 7bf6803
     - ``ddu_top``
     - whole sign-off, recorded
     - +20.9
     -
     - +8.5 (FF)
     -
     - 0
     - 8,825 um2 of cells, 57,581 cells
     - `top-signoff-1`_
   * - make-signoff-1
     - 0b33612
     - both levels
     - clean rebuild to GDS by ``make signoff``
     - as top-route-3
     -
     -
     -
     - 0
     - layouts identical to the recorded ones
     - `make-signoff-1`_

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

rtl-mutants-3
-------------

The bench gained two checks of the victim choice as the specification states it: the fifth key of a full set waits and then takes the first key's way, and an insert whose SRAM write is done no longer counts as pending (949b586). ``ddu_bank`` then caught 27 of 30 mutants and passed its bar, ``ddu_top`` 28 of 30. The bank's three survivors are a handle bit above 2^19 that no short run reaches, an unused meta bit, and a term of the replay ring that changes only its timing.

top-route-1
-----------

The first detailed route of the top (flow of the time, before 197fb96), taken to its final reports and a first whole sign-off run on them. Drc, lvs, grid, routing, power, equiv, rtl, corners, parasitics, sdc, constrained, macros, coverage and bench passed. The failures and what was done about each:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Done
   * - gatesim
     - a bank assertion fired while the gate-level top came out of a random power-up state, before the first reset had reached the bank's registers
     - the design's assertions wait until the first reset has acted (d278f6d)
   * - structure, crossings
     - the bank scan chains did not reach ``scan_out[19:4]``; the crossing entries named registers that synthesis had renamed
     - RTL fix (9c2edb7) and the sign-off configuration's crossing entries
   * - exceptions
     - ``set_sense`` behind the plain test clock mux
     - the mux is now made of kit cells that case analysis cuts (9c2edb7), and the ``set_sense`` lines are gone
   * - clocks
     - clock-pin slew at TT above 60 ps
     - see top-route-2 and top-cts-trials
   * - ir
     - the top's VDD drop above 2% at the register file
     - denser M5 straps, then M6 straps, over the SRAMs (197fb96)
   * - levels, record
     - no recorded bank run on the same RTL, no recorded top figures
     - bank-signoff-4, then the top's recorded run

top-route-2
-----------

The top to its ECO and final stages with the flow of 197fb96 before the SRAMs' M6 straps and without the clock leaves' diameter bound. Flow view at SS: setup -2.5 ps (output paths of ``m_axi_wdata``), hold +18.4 ps at SS and +8.4 ps at FF, 52,893 cells, SLVT 5.9%. A partial sign-off run (``--only`` structure, crossings, electrical, slack, clocks, ir, power) passed structure, crossings, electrical and slack (60 of 60 items), and failed:

.. code-block:: text

   FAIL clocks   clock-pin slew at typical 103.65 ps (limit 60), 860 pins
   FAIL ir       VDD 2.27% at u_patch_ram.u_macro (limit 2%); VSS passed; power 184.33 mW

Flat timing on this layout (``make flat-timing``) met setup by 6.8 ps at SS and hold by 7.9 ps in all six sessions, and the scan shift simulation of this routed top passed through all 20 chains. Both were run again on the final layout (top-route-3).

top-cts-trials
--------------

Clock-tree trials on one placement of the top (the flow of 3feee5f, with its floorplan of that run), each taken through the clock tree and global route; two were taken on to GDS. The tree of top-route-2 had failed sign-off's clock-pin slew at TT. On the trials' first tree the probe of the flow's timer found 2,711 clock pins over 60 ps at TT on placement estimates, and the worst leaves had their buffer 70 to 75 µm from their registers (``clkbuf_leaf_0__13668_`` at y = 45.5 µm driving 16 registers of ``u_slot_fifo`` at y = 114 to 135 µm), and BUFx6f buffers on 30 fF branches.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree
     - Skew at SS, tree / global route (ps)
     - Setup at SS, global route (ps)
     - Overflow (tracks)
     - Taken on
   * - 1
     - every buffer size, leaves of 32
     - 256.2 / 257.2
     - -45.2
     - 148
     - no
   * - 2
     - every buffer size, leaves of 16
     - n/a / 199.6
     - -105.7
     - 113
     - no
   * - 4
     - BUFx12f and BUFx16f, leaves of 16
     - 171.4 / 173.9
     - +2.7
     - 119
     - to GDS
   * - 6
     - as 3 (strong, leaves of 32) with the builder's diameter bound of 25 µm
     - 178.4 / 198.0
     - -62.4
     - 221
     - no
   * - 8
     - as 4 with the diameter bound
     - 157.1 / 160.5
     - -102.1
     - 228
     - no
   * - 9
     - as 4, long leaves cut and far leaf buffers moved to their registers (8 cut, 323 moved)
     - 131.5 / 127.2
     - +3.0
     - 325
     - to GDS
   * - 10
     - as 9 with leaves of 32 (16 cut, 212 moved)
     - 139.2 / 134.7
     - +6.0
     - 313
     - no

The builder's diameter bound did not touch the far leaves and cost some 100 tracks of overflow. Trial 4 at GDS: setup +4.7 ps at SS, hold +16.8 ps at SS and +7.1 ps at FF; its partial sign-off run (clocks and ir) passed ir and failed clocks on 115 pins at up to 71.5 ps of slew at TT, and on one port register 47.9 ps from the mean against 47.05. Trial 9 at GDS: setup +17.9 ps, hold +19.8 and +8.1 ps, skew 111.4 ps at SS, the detailed route clean with 325 tracks of global overflow, and no clock pin over 45 ps at TT on its extracted parasitics (probe of the flow's timer, which read about 5 ps under sign-off on trial 4). Trial 9 became the flow (eede632). A rebuild of it from a clean build folder then gave another floorplan, since the floorplan script's grouping followed the interpreter's hash seed, and its global route missed setup by 92 ps; the grouping is now in name order (see top-route-3).

bank-signoff-4
--------------

The bank rebuilt from a clean build folder at the frozen RTL (4de799a) with the flow of bank-signoff-3, its layout and views equal byte for byte to those of two further rebuilds, and its whole sign-off run with ``--record`` (``signoff run signoff/ddu_bank.toml -j 4 --record``, 15 minutes): ``SIGNOFF PASS ddu_bank``.

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  clocks       15 of 15 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   figures: bench_hit_latency_cycles=16 power_mw=36.936 setup_slack_ns=0.096597 hold_slack_ns=0.008114
   SIGNOFF PASS ddu_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures equal those of bank-signoff-3 but for the hit latency, which the patch queue's registered release decision (4de799a) took from 15 to 16 cycles, within the target of 20. The bank's mutant score is 27 of 30 (rtl-mutants-3).

top-route-3
-----------

The top rebuilt from a clean build folder with the flow of 7bf6803 (deterministic floorplan grouping, the clock tree of trial 9 of top-cts-trials) on the bank of bank-signoff-4, through ``make top-gds``. The floorplan came out at 400.788 x 274.320 µm with a band of 69.39 µm for 1,326 nets. Global route: 349 tracks over the adjusted capacity, setup -54.8 ps in the flow's view, all of it on input-port paths (``fld_data``, ``pat_ready``, ``scan_in`` into the banks). The detailed route, the ECO on the extracted parasitics and the final route were clean (0 router violations at each). Final, in the flow's view (``build/ddu_top/reports/15_final_*.rpt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - setup at SS (func, mbist), flow's view
     - -47.3 ps, TNS -765.6 ps, on ``fld_data`` into ``u_ingest.stage_q``
   * - hold at SS and FF
     - +14.6 and +8.2 ps
   * - cells, SLVT share
     - 57,581 (taps and fill excluded), 4.8%
   * - clock at SS: mean, skew, port registers
     - 500.0 ps, 115.5 ps, mean 484.0 ps and within 34.9 ps of it
   * - SRAM paths of the top (``make targets``)
     - 410.8 ps in, 567.6 ps out (``u_slot_ram``)

The flow's timer, with both corners loaded, counted the input ports from a port latency of 597.7 ps where the port registers' mean is 484 ps, so its view of the input paths is some 110 ps pessimistic. The sign-off run on this layout met every setup check (top-signoff-1), and so did flat timing (``make flat-timing``, one corner a session, each bank by its own netlist and SPEF with ``-path``):

.. code-block:: text

   session   setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps
   func_SS            8.8          0.0        14.6         0.0
   func_FF          211.2          0.0         8.2         0.0
   mbist_SS           8.8          0.0        14.6         0.0
   mbist_FF         211.2          0.0         8.2         0.0
   shift_SS         684.0          0.0        14.6         0.0
   shift_FF         812.7          0.0         8.2         0.0

Across the boundary the worst setup is 78.0 ps into the banks and 27.4 ps out of them, and the worst hold 60.0 and 45.0 ps at FF. Inside the banks the flat hold is 8.4 ps at FF, as in the bank's own run. The scan shift simulation of this routed top (``make scan-sim-top``) shifted 3,303 cycles through all 20 chains through the top's ports and passed every chain: top chains of 3,102, 3,103, 3,102 and 3,103 flops, bank chains of 1,643, each with its expected inversion. The unscanned flops are the four asynchronous-clear stages of the two reset synchronizers (DFFASRHQN, which has no scan form); the bank has none. The picture ``runs/pictures/ddu_top_routed.png`` was drawn from ``15_final.def`` by ``flow/common/small_picture.tcl``.

top-signoff-1
-------------

The whole sign-off run of the routed top of top-route-3, every mode, with ``--record`` (``signoff run signoff/ddu_top.toml -j 4 --record``, 65 minutes, most of it in drc): ``SIGNOFF PASS ddu_top``. The run's levels check took the bank's recorded run bank-signoff-4 on the same RTL, and the ir check added each bank's 36.94 mW from that run to the top's own power. Excerpt of its log:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    8 of 8 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  slack        60 of 60 items passed
   PASS  ir           2 of 2 items passed
           note: each ddu_bank counts with the 36.94 mW of its own run
   PASS  gatesim      24 of 24 items passed
   PASS  clocks       21 of 21 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 28 (all): rtl/ddu_sram_64x256.sv:28: 'bist_sel ? bist_ce : func_ce' stuck at 1, in the logic of u_slot_ram.ce_q
           note: survivor 29 (all): rtl/ddu_bridge_pclk.sv:53: u_control.u_bridge_pclk.pending stuck at 0 in 'pending <= 1'b1;', in the logic of u_control.u_bridge_pclk.pending
           note: survivor 97 (control): rtl/ddu_top.sv:682: '&bist_done_q' stuck at 1, in the logic of u_control.u_regs.bist_done
   PASS  drc          3 of 3 items passed
           note: the deck ran on 230 of the die's 1148 windows; --seed draws others
   PASS  levels       1 of 1 items passed
   figures: synth_cells=28664 cell_area_um2=8825.1 power_mw=185.8 setup_slack_ns=0.020927 hold_slack_ns=0.008474 timed_endpoints=80581
   SIGNOFF PASS ddu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Limit
   * - setup at SS, TT (func and mbist); shift at SS
     - +20.9, +169.9 ps; +681.5 ps
     - 0
   * - hold at SS, FF
     - +15.5, +8.5 ps
     - 0
   * - clock latency, skew, port-register skew at SS
     - 511.7, 122.8, 38.8 ps
     - port registers within 47.05 ps of their mean
   * - clock-pin slew at TT
     - 28.8 ps
     - 60 ps
   * - static IR drop of the top, the banks' power included
     - 1.700% (11.9 mV)
     - 2%
   * - power of the workload, banks included
     - 185.8 mW, 160.3 mW of it in the macros
     -
   * - router violations, DRC
     - 0, 0
     - 0
   * - cells of both levels (the bank four times)
     - 105,016 logic cells
     - size check per level

``make targets`` on this run: 11 passed and 1 failed, the top's logic-region utilization (``signoff/pending``); the sum of the static drops is 0.635% + 1.700% = 2.335% against 3%, and the overall SLVT share 2.5%. The mutant survivors are a slot-RAM chip enable stuck at 1 (extra reads that no output uses), the bridge's pending flag (it acts only outside the specified reset lengths and clock ratios) and the BIST-done reduction stuck at 1 in the control set; the score passed its bar.

make-signoff-1
--------------

``make signoff`` in a clean clone of 0b33612 with an empty ``HOME`` (94 minutes on 8 threads, most of it in the top's sign-off run). It rebuilt both levels from the RTL: the bank's final DEF and the top's final DEF, netlist and floorplan groups came out identical, line for line apart from the DEF header, to those of bank-signoff-4 and top-route-3, which were built in another folder, so both levels' layouts are rebuilt from committed files by the one command. Its steps:

.. code-block:: text

   SIGNOFF PASS ddu_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF FAIL ddu_top (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults
           error run: runs/signoff.csv has no row for ddu_top: run once with --record, and commit it
   === flat timing across both levels: pass
   === scan shift simulation of the routed bank: pass
   === scan shift simulation of the routed top: pass
   === four-state reset simulation: pass
   === targets that sign-off does not measure: FAIL (utilization_top, as listed in signoff/pending)
   signoff: 6 passed, 2 failed

The bank's record check compared its 17 figures with ``runs/signoff.csv`` and passed. The top's record check failed because 0b33612 predates the commit of the top's recorded figures (50edf7e); every other check of the top passed. The target checks fail only on the top's logic-region utilization, which ``signoff/pending`` lists.
