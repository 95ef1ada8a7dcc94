spares-bank-1
=============

Spare cells in release 1.1's routed bank (``make spares-bank spares-bank-views``, then ``signoff run signoff/ddu_bank_spares.toml --record``; Specification, Spare cells). The plan bins the bank's 22,400 placed cells into squares of 30 µm and gives 16 clusters, whose centres the refinement moves to within 23.9 µm of every cell and onto a logic cell each. The insertion stage takes the fill out, puts each cluster's 16 cells at its centre and legalizes them with every cell of release 1.1 locked, and routes the 32 tie nets. The farthest spare landed 3.8 µm from its cluster's centre.

.. code-block:: text

   spares: 256 cells in 16 clusters, 0 in fenced regions
   spares: start cells changed 0, farthest spare 3.817 um from its centre
   PASS  frozen       8 of 8 items passed
           note: clock_tree: frozen.except allows 32 changes
           note: logic: frozen.except allows 32 changes
   PASS  equiv        6 of 6 items passed (6572 of 6572 registers' next states proved equal to the synthesised netlist)
   PASS  goals        7 of 7 items passed
           cells_added 256 (at least 256, at most 256), cells_moved 0, cells_removed 0, cells_resized 0,
           nets_rerouted 64 (at most 96)
   PASS  ir           drop/VDD 0.67 % (at most 1)
   SIGNOFF PASS ddu_bank_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A first sign-off run bounded the nets routed again by the 32 tie nets alone and failed its goals at 64. The bound is now derived as each cluster's two tie nets and up to four existing nets that the router moves aside, 96 in all. The detailed route laid the 32 tie nets and moved 32 nets of release 1.1 aside, one of them a clock leaf net (``clknet_leaf_0__07245_``), to reach the new pins. The clock tree's cells, places and sinks are unchanged, and the clock checks pass as before. The spare flip-flops are the 32 changes that the frozen clock tree and logic allow, since their clock pins are tied low.

.. list-table:: Release 1.1's bank (make-signoff-7 and runs/signoff.csv) against the spared bank
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Spared
   * - cells at the final stage
     - 22,400
     - 22,656 (256 spares)
   * - cell area
     - 4,059.0 µm²
     - 4,090.5 µm²
   * - sign-off setup at SS, hold
     - +117.7 ps, +8.0 ps
     - +113.6 ps, +8.1 ps
   * - power at the workload (TT)
     - 36.80 mW
     - 36.80 mW
   * - IR drop
     - 0.670%
     - 0.67%
   * - SLVT share
     - 2.6%
     - 2.6%
   * - spare distance (straight line between centres)
     - none
     - 25.4 µm, limit 28 µm

The spared bank's LEF is byte for byte release 1.1's, and its Liberty views are written again from its own layout, one corner a session (``make spares-handoff`` compares release 1.1's view with the spared bank's ports within the view check's tolerance). The scan shift of the four chains against release 1.1's description passes on the spared netlist, which reports its 32 spare flip-flops as on no chain (``make spares-scan-sim-bank``), and the targets of the routed bank pass (``make spares-bank-route-checks``: slack met everywhere, 40 ps on the functional SRAM paths, SLVT share under 25%).

Setup at SS lost 4.1 ps, on ``rst_n`` to a clock gate's enable, where the moved nets run. Nothing else was judged here: the top's use of the spared bank is in spares-top-1.
