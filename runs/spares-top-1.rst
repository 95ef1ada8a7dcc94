spares-top-1
============

Spare cells in revision 2's routed top, with the spared bank of spares-bank-1 (``make spares-top``, then ``signoff run signoff/ddu_top_spares.toml --record``; Specification, Spare cells). The plan bins revision 2's 41,558 placed cells into squares of 38 µm and gives 49 clusters, which the refinement brings within 25.2 µm of every cell. The insertion takes the fill out, puts each cluster's 16 cells at its centre and legalizes them with every cell of revision 2 locked, and routes the 98 tie nets. No cluster fell in a fenced region, and the farthest spare landed 2.7 µm from its cluster's centre.

.. code-block:: text

   spares: 784 cells in 49 clusters, 0 in fenced regions
   spares: start cells changed 0, farthest spare 2.700 um from its centre
   PASS  frozen       8 of 8 items passed
           note: clock_tree: frozen.except allows 98 changes
           note: logic: frozen.except allows 98 changes
   PASS  equiv        6 of 6 items passed (12414 of 12414 registers' next states proved equal to the synthesised netlist)
   PASS  goals        cells_added 784 (at least 784, at most 784), cells_moved 0, cells_removed 0, cells_resized 0,
                      nets_rerouted 259 (at most 294)
   PASS  ir           drop/VDD 1.7046 % (at most 2)
   PASS  power        total 181.9 mW on the run test=workload, mode func, corner TT
   SIGNOFF PASS ddu_top_spares: 30 passed; not applicable: antenna, rebuilt, faults, record

A first sign-off run of the spared top, started before the spared bank's had written its report, ended in errors at its power and IR checks, which read that report; ``make spares-top-signoff`` now waits for the bank's sign-off. The detailed route laid the 98 tie nets and moved 161 nets of revision 2 aside to reach the new pins, 3.3 a cluster against 2 in the bank, where the band's wires are denser. The clock tree's cells, places and sinks are unchanged; the 98 spare flip-flops are the changes that the frozen clock tree and logic allow.

.. list-table:: Revision 2 (make-signoff-7) against the spared top
   :header-rows: 1

   * - Figure
     - Revision 2
     - Spared
   * - cells at the final stage, cell area
     - 41,558, 7,343.9 µm²
     - 42,342 (784 spares), 7,440.3 µm²
   * - sign-off setup at SS, hold at FF, every mode
     - +36.8 ps, +4.1 ps
     - +37.2 ps, +4.1 ps
   * - flat timing across both levels, setup at SS, hold at FF
     - +31.2 ps, +4.8 ps
     - +33.1 ps, +4.8 ps
   * - interfaces by the view, least setup at SS, least hold at FF
     - 28.2 ps (scan), 15.3 ps (field and AXI)
     - 27.2 ps (scan), 15.9 ps (field and AXI)
   * - block power at the workload, IR drop of the top
     - 181.88 mW, 1.705%
     - 181.89 mW, 1.705%
   * - clock skew of the port registers from their mean (SS)
     - 18.8 ps
     - 18.5 ps
   * - SLVT share at the final stage
     - 4.93%
     - 4.84%
   * - spare distance (straight line between centres)
     - none
     - 25.4 µm, limit 28 µm

``make spares-targets`` passes 23 items and prints ``cells_top`` and ``overflow_top`` as open and listed, with the spare count and distance of both levels among the passes (1.14% and 1.89% of the placed cells, 25.4 µm at each level). The scan shift of all 20 chains against release 1.1's description passes on the spared netlists, which report the spare flip-flops (98 at the top, 32 a bank) as on no chain, and the memory BIST of all 22 macros with its fault runs passes on them (23 runs). ``make spares-handoff`` writes the views of both spared levels: the bank's abstract is release 1.1's and release 1.1's bank view times the spared bank's ports within 1.6 ps, the top's abstract is revision 2's, and both levels' chains are described as before.

Block power rose by 0.01 mW, the spares' leakage, and stays under the 182 mW limit by 0.11 mW.
