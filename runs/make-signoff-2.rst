make-signoff-2
==============

``make signoff`` and then ``make handoff`` in a clean clone of 0222d38, the commit tagged ``release-1.0``, with an empty ``HOME``, ``NUM_THREADS=8`` and ``TOP_SIGNOFF_JOBS=8``, and no other run on the machine. ``make signoff`` took 107 minutes: the bank to GDS and its sign-off 19 minutes, the top to GDS 19 minutes, the top's sign-off 66 minutes (drc alone ended at 3,959 s), and the rest under 3 minutes. ``make handoff`` took 81 seconds. Every step passed:

.. code-block:: text

   SIGNOFF PASS ddu_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   === ddu_bank to gds and views, and its sign-off: pass (1161 s)
   === targets of the routed bank: pass (7 s)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ddu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   === ddu_top to gds, its placement reports, and its sign-off: pass (5093 s)
   === flat timing across both levels: pass (38 s)
   === scan shift simulation of the routed bank: pass (9 s)
   === scan shift simulation of the routed top: pass (21 s)
   === memory BIST through the ports of the routed netlists: pass (59 s)
   === four-state reset simulation: pass (1 s)
   === targets that sign-off does not measure: pass (4 s)
   signoff: 9 passed, 0 failed
   handoff: every view of ddu_top and ddu_bank in build/handoff

Both levels were rebuilt from the RTL. The bank's synthesized netlist and final DEF and the top's final DEF and netlist are identical, apart from the DEF header, to those of bank-signoff-5 and top-route-4, and so are the hand-off views that were compared: the top's Liberty views at SS, TT and FF (apart from their date), its LEF abstract, both insertion reports, the top's ``func`` constraints, the scan description and both view-check reports. Each level's record check compared its main figures with ``runs/signoff.csv`` and passed (17 items for the bank, 18 for the top), so the figures of bank-signoff-5 and top-signoff-2 stand for release 1.0:

.. list-table::
   :header-rows: 1

   * - Figure
     - make-signoff-2
   * - bank setup at SS, hold at FF, power
     - +96.6 ps, +8.1 ps, 36.9 mW
   * - top setup at SS, hold at FF, power with the banks
     - +47.2 ps, +10.2 ps, 185.1 mW
   * - flat timing across both levels, every mode
     - setup +43.2 ps at SS, hold +8.4 ps at FF (inside the banks); across the boundary 85.0 ps in and 47.9 ps out at SS, hold 61.0 and 25.0 ps at FF
   * - scan shift simulation of the routed top
     - 20 chains pass in 3,303 cycles, 3,102 to 3,103 flops at the top and 1,643 in each bank chain
   * - memory BIST through the ports of the routed netlists
     - 23 of 23 runs pass at zero delay, ``BIST_CYCLES`` 5131, each stuck bit sets exactly its macro's bit
   * - targets that sign-off does not measure
     - 13 of 13, IR drop 0.635% + 1.702% = 2.337%
   * - view check of the top's Liberty views
     - PASS, every interface within 2.2 ps of the routed block; least margin 7.3 ps (patch hold at FF)

The lock check found no lock to compare in the clone, and both levels read the committed copies of the limits. The two rows of ``signoff/pending`` are project rows that no check fails, and they stay open. The annotated BIST run (``make bist-sim-top-sdf``) is not part of ``make signoff`` and was not run here.
