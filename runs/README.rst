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
     - `bank-place-74 <bank-place-74.rst>`__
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
     - `bank-place-80 <bank-place-80.rst>`__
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
     - `rtl-mutants-1 <rtl-mutants-1.rst>`__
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
     - `rtl-mutants-2 <rtl-mutants-2.rst>`__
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
     - `top-place-stub <top-place-stub.rst>`__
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
     - `top-place-1 <top-place-1.rst>`__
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
     - `top-place-2 <top-place-2.rst>`__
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
     - `top-place-3 <top-place-3.rst>`__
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
     - `top-place-4 <top-place-4.rst>`__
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
     - `bench-gap <bench-gap.rst>`__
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
     - `bank-route-1 <bank-route-1.rst>`__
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
     - `bank-route-2 <bank-route-2.rst>`__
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
     - `bank-signoff-1 <bank-signoff-1.rst>`__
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
     - `bank-signoff-2 <bank-signoff-2.rst>`__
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
     - `bank-signoff-3 <bank-signoff-3.rst>`__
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
     - `top-place-5 <top-place-5.rst>`__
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
     - `top-grt-1 <top-grt-1.rst>`__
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
     - `rtl-mutants-3 <rtl-mutants-3.rst>`__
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
     - `top-route-1 <top-route-1.rst>`__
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
     - `top-route-2 <top-route-2.rst>`__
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
     - `bank-signoff-4 <bank-signoff-4.rst>`__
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
     - `top-cts-trials <top-cts-trials.rst>`__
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
     - `top-route-3 <top-route-3.rst>`__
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
     - `top-signoff-1 <top-signoff-1.rst>`__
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
     - `make-signoff-1 <make-signoff-1.rst>`__
   * - make-signoff-2
     - 0222d38, release 1.0
     - both levels
     - clean rebuild to GDS by ``make signoff``, then ``make handoff``
     - +47.2 (top sign-off)
     - 0
     - +10.2 at FF (top sign-off)
     - 112
     - 0
     - layouts and views identical to the recorded ones
     - `make-signoff-2 <make-signoff-2.rst>`__
   * - ci-time-1
     - 2be3ed2
     - both levels
     - ``.ci/run`` on a clean clone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16 of 16 steps in 973 s
     - `ci-time-1 <ci-time-1.rst>`__
   * - port-variation-1
     - 591d8c9, trial
     - ``ddu_top``
     - ECO only, patch minimum delays at -14 ps
     - +42.8
     - 0
     - +10.6 at FF
     - n/a
     - 0
     - not kept: patch outputs untouched
     - `port-variation-1 <port-variation-1.rst>`__
   * - top-route-5
     - bcd4fd3
     - ``ddu_top``
     - ECO with delay cells on the 65 patch outputs, final, GDS
     - +42.8
     - 0
     - +10.6 at FF
     - 112
     - 0
     - 49,445 cells, 8,290.7 um2
     - `top-route-5 <top-route-5.rst>`__
   * - handoff-3
     - bcd4fd3
     - both levels
     - ``make handoff`` on top-route-5
     - n/a
     - n/a
     - patch 16.5 at FF by the view
     - n/a
     - n/a
     - view check PASS within 2.2 ps
     - `handoff-3 <handoff-3.rst>`__
   * - make-signoff-3
     - bcd4fd3, release 1.0
     - both levels
     - clean rebuild to GDS by ``make signoff``, then ``make handoff``
     - +47.2 (top sign-off)
     - 0
     - +10.2 at FF (top sign-off)
     - 112
     - 0
     - layouts and views identical to top-route-5 and handoff-3
     - `make-signoff-3 <make-signoff-3.rst>`__
   * - replay-proof-1
     - 6bf4211 with ``formal/replay.*``
     - ``ddu_bank``
     - k-induction of the replay control
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``replay_q`` at 1 proved equivalent; at 0, and ``stale_q`` at 0, fail at steps 2 and 5
     - `replay-proof-1 <replay-proof-1.rst>`__
   * - cell-account-1
     - bcd4fd3, release 1.0
     - both levels
     - design repair trees by net class, hold buffers by endpoint and scene, sign-off power by group
     - n/a
     - n/a
     - +10.6 (top), +8.4 (bank) at FF
     - n/a
     - n/a
     - 49,445 and 26,250 cells; 185.1 mW, 147.7 mW of it the banks
     - `cell-account-1 <cell-account-1.rst>`__
   * - wire-estimate-2
     - bcd4fd3 inputs, six variants
     - ``ddu_top``
     - detailed placement
     - +40.7 to -122.0 (ideal clocks)
     - see record
     - n/a
     - n/a
     - not routed
     - 43,183 as release 1.0, 36,407 with both changes
     - `wire-estimate-2 <wire-estimate-2.rst>`__
   * - bank-route-6
     - 51e355e
     - ``ddu_bank``
     - GDS and views, with the eco stage
     - +102.5 (flow, SS)
     - 0
     - +7.2 (flow, FF)
     - 0
     - 0
     - 22,400 cells, 1,106 hold buffers
     - `scan-order-1 <scan-order-1.rst>`__, `hold-repair-1 <hold-repair-1.rst>`__
   * - bank-signoff-6
     - 51e355e
     - ``ddu_bank``
     - whole sign-off, ``--record``: ``SIGNOFF PASS``, 28 checks
     - +117.7 (sign-off, SS)
     - 0
     - +8.0 (FF)
     - n/a
     - 0 (sign-off DRC)
     - die 16,389 µm², 36.8 mW, IR 0.670%
     - `hold-repair-1 <hold-repair-1.rst>`__
   * - scan-order-1
     - 51e355e
     - both levels
     - clock tree
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - leaf crossings 4,731 to 553 (bank), 9,891 to 1,074 (top)
     - `scan-order-1 <scan-order-1.rst>`__
   * - top-route-6
     - 51e355e
     - ``ddu_top``
     - GDS
     - +69.5 (flow, SS)
     - 0
     - +7.3 (flow, FF)
     - 53
     - 0
     - 41,770 cells, 2,356 hold buffers
     - `hold-repair-1 <hold-repair-1.rst>`__, `route-overflow-2 <route-overflow-2.rst>`__
   * - design-repair-2
     - 51e355e inputs, four variants
     - ``ddu_top``
     - detailed placement or global route
     - +59.7 to -117.9
     - 0
     - n/a
     - 89 to 118
     - not routed
     - 40,764 to 41,620 cells at global route
     - `design-repair-2 <design-repair-2.rst>`__
   * - route-overflow-2
     - 51e355e, runs A, C, P, R
     - ``ddu_top``
     - global route
     - n/a
     - n/a
     - n/a
     - 53 to 102
     - not routed
     - see record
     - `route-overflow-2 <route-overflow-2.rst>`__
   * - top-route-7
     - 953c5fd
     - ``ddu_top``
     - GDS, with port hold cells and threshold recovery
     - +47.4 (flow, SS)
     - 0
     - +10.6 (flow, FF)
     - 53
     - 0
     - 41,916 cells; die 400.788 x 274.590 over the outline goal
     - `sizing-1 <sizing-1.rst>`__, `top-route-8 <top-route-8.rst>`__
   * - top-route-8
     - 953c5fd with a band margin of three rows
     - ``ddu_top``
     - GDS
     - +46.1 (flow, SS)
     - 0
     - +10.9 (flow, FF)
     - 64
     - 0
     - 42,612 cells, 3,282 hold buffers, die 400.788 x 274.320
     - `top-route-8 <top-route-8.rst>`__
   * - top-route-9
     - top-route-8 with the eco's hold repair under a margin of -0.01 ps
     - ``ddu_top``
     - GDS
     - +19.5 (flow, SS)
     - 0
     - +8.9 (flow, FF)
     - 64
     - 0
     - 41,668 cells; field interface 20.0 ps of setup by the view
     - `top-route-8 <top-route-8.rst>`__
   * - top-route-10
     - 8f8e478
     - ``ddu_top``
     - GDS, input delay cells at the register
     - +28.8 (flow, SS)
     - 0
     - +8.9 (flow, FF)
     - 64
     - 0
     - 41,692 cells, 2,362 hold buffers
     - `top-route-8 <top-route-8.rst>`__
   * - handoff-4
     - 8f8e478
     - both levels
     - ``make handoff`` on top-route-10
     - +30.9 (field, SS by the view)
     - n/a
     - +15.9 (field, FF by the view)
     - n/a
     - n/a
     - view check PASS within 2.5 ps
     - `top-route-8 <top-route-8.rst>`__
   * - make-signoff-4
     - 8f8e478, release 1.1
     - both levels
     - clean rebuild to GDS by ``make signoff``, then ``make handoff``
     - +39.1 (top sign-off)
     - 0
     - +5.7 at FF (top sign-off)
     - 64
     - 0
     - bank ``SIGNOFF PASS``; top 28 checks passed, record failed on one figure (368 excepted endpoints against 392 recorded); every other step passed
     - `make-signoff-4 <make-signoff-4.rst>`__
   * - cell-account-2
     - 8f8e478
     - both levels
     - the tables of cell-account-1 on release 1.1
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - scan-link hold buffers 145 (top), 200 (92% fewer) (bank)
     - `cell-account-2 <cell-account-2.rst>`__
   * - ci-time-2
     - 1b18bcf, 051787e
     - both levels
     - ``make ci`` on a clean clone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16 of 16 steps in 23 and 21 minutes, beside other runs
     - `make-signoff-4 <make-signoff-4.rst>`__
   * - make-signoff-5
     - a89a6e6
     - both levels
     - clean rebuild to GDS by ``make signoff``, then ``make handoff``
     - +39.1 (top sign-off)
     - 0
     - +5.7 at FF (top sign-off)
     - 64
     - 0
     - both levels ``SIGNOFF PASS``, every step passed in 68 minutes
     - `make-signoff-5 <make-signoff-5.rst>`__
   * - top-route-11
     - 81ee97a
     - ``ddu_top``
     - GDS, cells sized down at global route
     - +30.6 (flow, SS)
     - 0
     - +6.5 (flow, FF)
     - 67
     - 0
     - 41,494 cells, 2,164 hold buffers and delay cells; trials A to D of the sizing before it
     - `sizing-2 <sizing-2.rst>`__
   * - handoff-5
     - 81ee97a
     - both levels
     - ``make handoff`` on top-route-11
     - +27.3 (scan, SS by the view)
     - n/a
     - +16.4 (field, FF by the view)
     - n/a
     - n/a
     - view check PASS within 2.3 ps
     - `sizing-2 <sizing-2.rst>`__
   * - top-record-3
     - 81ee97a
     - ``ddu_top``
     - sign-off ``--only placement,routing,slack,power,exceptions --record`` on top-route-11
     - +37.2 (top sign-off)
     - 0
     - +4.2 at FF (top sign-off)
     - n/a
     - n/a
     - 181.88 mW, cell area 7,337.9 µm², 368 excepted endpoints
     - `sizing-2 <sizing-2.rst>`__
   * - top-route-12
     - 769bf1e
     - ``ddu_top``
     - GDS, the reports' scripts tidied
     - +30.6 (flow, SS)
     - 0
     - +6.5 (flow, FF)
     - 67
     - 0
     - final DEF, netlist and clock group reports identical to top-route-11
     - `sizing-2 <sizing-2.rst>`__
   * - make-signoff-6
     - e0f8e80, release 1.1
     - both levels
     - clean rebuild to GDS by ``make signoff``, then ``make handoff``
     - +37.2 (top sign-off)
     - 0
     - +4.2 at FF (top sign-off)
     - 67
     - 0
     - both levels ``SIGNOFF PASS``, every step passed in 58 minutes; 181.88 mW
     - `make-signoff-6 <make-signoff-6.rst>`__
   * - cell-account-3
     - 81ee97a
     - ``ddu_top``
     - the tables of cell-account-2 on top-route-11
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top logic 22.1 mW, scan-link hold buffers 145
     - `cell-account-3 <cell-account-3.rst>`__
   * - ci-time-3
     - e0f8e80
     - both levels
     - ``.ci/run`` on a clean clone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16 of 16 steps in 12 minutes, beside make-signoff-6
     - `make-signoff-6 <make-signoff-6.rst>`__
   * - ci-time-4
     - 23dc456
     - both levels
     - ``.ci/run`` on a clean clone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16 of 16 steps in 10 minutes
     - `make-signoff-6 <make-signoff-6.rst>`__
   * - top-route-13
     - e0f8e80 with the take-back loop of sizing and threshold recovery in one procedure
     - ``ddu_top``
     - GDS
     - +30.6 (flow, SS)
     - 0
     - +6.5 (flow, FF)
     - 67
     - 0
     - the same counts in every round, final DEF and netlist identical to top-route-11
     - `sizing-2 <sizing-2.rst>`__
   * - cell-growth-1
     - d97df9f
     - both levels
     - cell counts of every stage, synthesis to the final database
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bank 19,102 to 26,250 cells, top 28,664 to 57,581
     - `cell-growth-1 <cell-growth-1.rst>`__
   * - handoff-1
     - a9f3e36, on the layout of d97df9f
     - both levels
     - hand-off views and their checks
     - -25.8 (top by its view, AXI outputs)
     - n/a
     - +19.6 (FF, by the view)
     - n/a
     - n/a
     - abstract 400.788 x 274.320, 1,661 signal pins
     - `handoff-1 <handoff-1.rst>`__
   * - clock-tree-1
     - d97df9f with the stage scripts changed
     - ``ddu_top``
     - clock tree, six trees on one placement
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - spread at SS 144.0 ps as built, 27.0 ps with the regions off
     - `clock-tree-1 <clock-tree-1.rst>`__
   * - wire-estimate-1
     - d97df9f with the stage scripts changed
     - ``ddu_top``
     - detailed placement
     - -96 (placement)
     - n/a
     - n/a
     - n/a
     - not routed
     - 55,315 cells against 52,167; not kept
     - `wire-estimate-1 <wire-estimate-1.rst>`__
   * - route-overflow-1
     - d97df9f to 0cd2029
     - ``ddu_top``
     - global route, four runs
     - +7.7 to +34.1
     - 0
     - -16.6 to -0.1 (FF)
     - 349, 171, 95, 128
     - not routed
     - 44,657 to 57,210 cells
     - `route-overflow-1 <route-overflow-1.rst>`__
   * - region-utilization-1
     - 0cd2029
     - ``ddu_top``
     - floorplan and placement
     - n/a
     - n/a
     - n/a
     - 228 against 171
     - not routed
     - payload stage 1 from 29.9% to 45.8% at the start
     - `region-utilization-1 <region-utilization-1.rst>`__
   * - rtl-mutants-4
     - c6913ea
     - ``ddu_top`` and ``ddu_bank``
     - RTL bench, coverage and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top 29 of 30, bank 28 of 30
     - `rtl-mutants-4 <rtl-mutants-4.rst>`__
   * - bank-signoff-5
     - c6913ea
     - ``ddu_bank``
     - whole sign-off, ``--record``
     - +96.6 (sign-off, SS)
     - 0
     - +8.1 (FF)
     - 0
     - 0 (sign-off DRC)
     - 26,250 cells, die 16,389 um2
     - `bank-signoff-5 <bank-signoff-5.rst>`__
   * - top-route-4
     - 0a69908
     - ``ddu_top``
     - final, GDS
     - +42.8
     - 0
     - +10.6 (FF)
     - 112
     - 0
     - 49,380 cells, die 400.788 x 274.320
     - `top-route-4 <top-route-4.rst>`__
   * - flow-timing-1
     - 0a69908
     - ``ddu_top``
     - clock tree, global route, final
     - flow and one corner within 2 ps
     - 0
     - within 2 ps
     - n/a
     - n/a
     - sign-off on the final layout in top-signoff-2
     - `flow-timing-1 <flow-timing-1.rst>`__
   * - cell-growth-2
     - 0a69908
     - ``ddu_top``
     - cell counts of every stage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 28,664 to 49,380 cells
     - `cell-growth-2 <cell-growth-2.rst>`__
   * - bist-sim-1
     - 0a69908
     - both levels
     - memory BIST on the RTL, placed and routed netlists
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 23 of 23 runs pass, BIST_CYCLES 5131
     - `bist-sim-1 <bist-sim-1.rst>`__
   * - handoff-2
     - 0a69908
     - both levels
     - hand-off views and their checks
     - +29.8 (scan, SS, by the view)
     - n/a
     - +7.3 (patch, FF, by the view)
     - n/a
     - n/a
     - view check within 2.2 ps
     - `handoff-2 <handoff-2.rst>`__
   * - top-signoff-2
     - 0a69908
     - ``ddu_top``
     - whole sign-off, ``--record``
     - +47.2 (sign-off, SS)
     - 0
     - +10.2 (FF)
     - n/a
     - 0 (sign-off DRC)
     - die 109,944 um2
     - `top-signoff-2 <top-signoff-2.rst>`__
   * - eco-edit-1
     - f0b72ed
     - ``ddu_top``, revision 2
     - eco on the routed top, extracted
     - +32.8 (flow, SS)
     - 0
     - +6.5 (flow, FF)
     - 85 (whole route, release 1.1 80)
     - 0
     - 74 cells added, 143 nets routed again
     - `eco-edit-1 <eco-edit-1.rst>`__
   * - eco-repair-1
     - f0b72ed
     - ``ddu_top``, revision 2
     - repair stage of the eco
     - n/a
     - n/a
     - n/a
     - n/a
     - extraction stopped on 6 open nets
     - nothing changed
     - `eco-repair-1 <eco-repair-1.rst>`__
   * - eco-bench-1
     - 93d99f8
     - ``ddu_top``, revision 2
     - bench, coverage and mutants on the patched RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 29 of 30 and 19 of 20 mutants, lines 99.8%
     - `eco-bench-1 <eco-bench-1.rst>`__
   * - eco-edit-2
     - 8836fc0
     - ``ddu_top``, revision 2
     - eco on the routed top, sign-off with ``--record``
     - +36.8 (sign-off, SS)
     - 0
     - +4.1 (FF)
     - 77 (whole route, release 1.1 80)
     - 0 (sign-off DRC)
     - 64 cells added, 151 nets routed again
     - `eco-edit-2 <eco-edit-2.rst>`__
   * - eco-repair-trial-1
     - 24f5962, eco margins 100 ps and 70 ps
     - ``ddu_top``, revision 2
     - repair stage's short-path branch and final stage, on a copy
     - -7.3 (flow, SS)
     - -13.1
     - +4.9 (flow, FF)
     - n/a
     - 0
     - 116 hold cells added, 243 nets routed again
     - `eco-repair-trial-1 <eco-repair-trial-1.rst>`__
   * - eco-repair-trial-2
     - 09cab88, eco margins 100 ps and 70 ps
     - ``ddu_top``, revision 2
     - repair stage's short-path branch, mended, and final stage, on a copy
     - +30.6 (flow, SS)
     - 0
     - +4.8 (flow, FF)
     - n/a
     - 0
     - 25 hold cells added, 45 nets routed again
     - `eco-repair-trial-2 <eco-repair-trial-2.rst>`__
   * - make-signoff-7
     - 8836fc0
     - both levels, release 1.1 and revision 2
     - ``make signoff`` and ``make handoff`` from a clean clone
     - +36.8 (revision 2, sign-off, SS)
     - 0
     - +4.1 (revision 2, FF)
     - 77 (whole route)
     - 0 (sign-off DRC)
     - 15 of 15 steps, 90 minutes
     - `make-signoff-7 <make-signoff-7.rst>`__
   * - ci-time-6
     - 8836fc0
     - CI
     - ``.ci/run`` on a clean clone, empty ``HOME``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 17 of 17 steps, 747 s beside make-signoff-7
     - `make-signoff-7 <make-signoff-7.rst>`__
   * - rev3-bench-1
     - e9a3d62
     - ``ddu_top``, revision 3
     - bench, coverage and mutants on the patched RTL; revision 2's bench on it and the window test on revision 2's RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 29 of 30 and 19 of 20 mutants, lines 99.8%; revision 2 takes a start and a pointer write in C+1 and C+2
     - `rev3-bench-1 <rev3-bench-1.rst>`__
   * - spares-bank-1
     - f7b28e8
     - ``ddu_bank``, spared
     - spare cells in release 1.1's routed bank, sign-off
     - +113.6 (sign-off)
     - 0
     - +8.1 (sign-off)
     - none
     - 0
     - 22,656 cells, 256 of them spares, 4,090.5 um2
     - `spares-bank-1 <spares-bank-1.rst>`__
   * - spares-top-1
     - ded5070
     - ``ddu_top``, spared
     - spare cells in revision 2's routed top, sign-off
     - +37.2 (sign-off)
     - 0
     - +4.1 (sign-off)
     - none
     - 0
     - 42,342 cells, 784 of them spares, 7,440.3 um2
     - `spares-top-1 <spares-top-1.rst>`__
   * - rev3-edit-1
     - f7b28e8
     - ``ddu_top``, revision 3
     - metal-only change on the spared top, sign-off
     - +37.1 (sign-off)
     - 0
     - +4.1 (sign-off)
     - none
     - 0
     - 42,342 cells, 9 spares in use, 33 nets routed again
     - `rev3-edit-1 <rev3-edit-1.rst>`__
   * - make-signoff-8
     - 10eae45
     - both levels and every revision
     - ``make signoff`` and ``make handoff`` on a clean clone, empty ``HOME``: release 1.1, revision 2, the spared bank and top, revision 3
     - +37.1 (revision 3, sign-off)
     - 0
     - +4.1 (revision 3, sign-off)
     - 67 (release 1.1's last global route)
     - 0 (sign-off DRC)
     - 27 of 27 steps, 128 minutes; six layouts SIGNOFF PASS
     - `make-signoff-8 <make-signoff-8.rst>`__
   * - ci-time-7
     - 10eae45
     - CI
     - ``.ci/run`` on a clean clone, empty ``HOME``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 18 of 18 steps, 639 s beside make-signoff-8
     - `make-signoff-8 <make-signoff-8.rst>`__
   * - rev4-bench-1
     - c391d98
     - ``ddu_top``, revision 4
     - bench, coverage and mutants on revision 4's RTL; its AXI reset test on revision 3's RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lines 99.8%, branches 99.4%, mutants 96.7%; six failures before the mend, exactly those listed
     - `rev4-bench-1 <rev4-bench-1.rst>`__
   * - top-route-12
     - 8bec329
     - ``ddu_top``, revision 4, spared
     - the top laid out from revision 4's RTL, seven layouts; spares, sign-off
     - +36.1 (sign-off)
     - 0
     - +4.0 (sign-off)
     - 59
     - 0 (sign-off DRC)
     - 41,886 cells, 784 of them spares, 7,410.3 um2, die 399.5 x 273.8
     - `top-route-12 <top-route-12.rst>`__
   * - handoff-6
     - 8bec329
     - both levels, spared
     - ``make handoff`` on top-route-12 and spares-bank-1
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - view check within 2.0 ps; least 26.3 ps setup (scan), 15.1 ps hold (AXI)
     - `handoff-6 <handoff-6.rst>`__
   * - make-signoff-9
     - 5d0db4e
     - both levels, spared
     - ``make signoff`` and ``make handoff`` on a clean clone, empty ``HOME``: release 1.1's bank, the spared bank, the top from revision 4's RTL and the spared top
     - +36.1 (spared top, sign-off)
     - 0
     - +4.0 (spared top, sign-off)
     - 59 (the top's last global route)
     - 0 (sign-off DRC)
     - 9 of 9 steps, 79 minutes; three layouts SIGNOFF PASS
     - `make-signoff-9 <make-signoff-9.rst>`__
   * - ci-time-8
     - 5d0db4e
     - CI
     - ``.ci/run`` on a clean clone, empty ``HOME``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 18 of 18 steps, 828 s beside make-signoff-9
     - `make-signoff-9 <make-signoff-9.rst>`__
   * - interface-figures-1
     - ca146d7
     - ``ddu_top``, revision 4, RTL
     - ``make rev4-figures``: clear length, hit latency, pending inserts, field rates by bank and miss share, ``fld_ready`` after a failing write response, APB reads over the release of ``rst_n``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - clear 260 cycles from its start, hit 16 cycles to the patch, one bank 725 fields a kilocycle with a quarter new
     - `interface-figures-1 <interface-figures-1.rst>`__
   * - interface-figures-2
     - 9c25517
     - ``ddu_top``, revision 4, RTL
     - ``make rev4-figures``: the one-bank field rates in all four banks, with a quarter of the keys new and with every key new
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - one bank 725 to 733 fields a kilocycle with a quarter new; with every key new 445, 433, 428 and 375 in banks 0 to 3
     - `interface-figures-2 <interface-figures-2.rst>`__
   * - in-flight-window-1
     - 78fbd85
     - ``ddu_top``, revision 4, RTL
     - ``make bench-top``, ``make rev4-window-wide`` and ``make rev4-window-gap``: the window of fields in flight with the sink stopped and slow, on the RTL, with a window one field wider, and with a source that offers every other cycle
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 256 fields taken with the sink stopped; the wider window fails at exactly its 94 checks; a source every other cycle stops at 255
     - `in-flight-window-1 <in-flight-window-1.rst>`__
   * - make-signoff-10
     - 78fbd85
     - both levels, spared
     - ``make signoff`` and ``make handoff`` on a clean clone, empty ``HOME``, with the in-flight window test in revision 4's bench
     - +36.1 (spared top, sign-off)
     - 0
     - +4.0 (spared top, sign-off)
     - 59 (the top's last global route)
     - 0 (sign-off DRC)
     - 9 of 9 steps, 82.5 minutes; three layouts SIGNOFF PASS
     - `make-signoff-10 <make-signoff-10.rst>`__
   * - ci-time-9
     - fd3fd7f
     - CI
     - ``.ci/run`` on a clean clone, empty ``HOME``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 19 of 19 steps, 1,098 s beside make-signoff-10
     - `make-signoff-10 <make-signoff-10.rst>`__
