make-signoff-4
==============

``make signoff`` and then ``make handoff`` in a clean clone of 0174271, with an empty ``HOME``, ``NUM_THREADS=8`` and ``TOP_SIGNOFF_JOBS=8``, beside the last document work on the machine. ``make signoff`` took 103 minutes.

.. code-block:: text

   SIGNOFF PASS ddu_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   === ddu_bank to gds and views, and its sign-off: pass (1092 s)
   === targets of the routed bank: pass (5 s)
           fail excepted_endpoints: 368, recorded as 392 (within 0.02)
   SIGNOFF FAIL ddu_top (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults
   === ddu_top to gds, its placement reports, and its sign-off: FAIL (4952 s)
   === flat timing across both levels: pass (29 s)
   === scan shift simulation of the routed bank: pass (9 s)
   === scan shift simulation of the routed top: pass (19 s)
   === memory BIST through the ports of the routed netlists: pass (57 s)
   === four-state reset simulation: pass (1 s)
   targets: 18 passed, 0 failed, 3 open and listed
   === targets that sign-off does not measure: pass (8 s)
   signoff: 8 passed, 1 failed
   HANDOFF_RC 0

Both levels were rebuilt from the RTL. The bank's final DEF is identical to that of bank-route-6, and the top's final DEF and netlist to those of top-route-10, apart from the DEF header, so the figures of the records of both, of top-record-2 and of cell-account-2 hold for release 1.1. The clean clone was of 8f8e478, whose only difference from the release commit 0174271 is one figure of ``runs/signoff.csv``: the top's excepted endpoints had been recorded as 392 by a partial run on top-route-7 (top-record-1), and this run measured 368 on top-route-10, so the record check failed on that one item while the other 17 held. 0174271 records 368. The same clone was then brought to 0174271, whose flow and layouts are unchanged, and ``signoff run signoff/ddu_top.toml --only exceptions,record`` passed there. No whole run of the top on 0174271 was made, so the top's ``SIGNOFF PASS`` on the release commit is still to be recorded. ``make handoff`` passed after ``make signoff``, and its view check is that of handoff-4.

CI (``make ci``) passed its 16 steps in 23 minutes on a clean clone of 1b18bcf and again in 21 minutes on a clean clone of 051787e, the documents of release 1.1, each with an empty ``HOME`` and 8 threads beside other runs (run ci-time-2).
