make-signoff-1
==============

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
