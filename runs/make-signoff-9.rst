make-signoff-9
==============

``make signoff`` and then ``make handoff`` in a clean clone of 5d0db4e, the release 1.4 commit, with an empty ``HOME``, ``NUM_THREADS=8`` and ``TOP_SIGNOFF_JOBS=8``. ``make signoff`` rebuilt release 1.1's bank and signed it off, put the spares into it and signed the spared bank off, laid the top out from revision 4's RTL on the spared bank's views, put the spares into it and signed the spared top off, the sign-offs two at a time beside the layouts, and then ran every check of the spared levels: 9 of 9 steps in 79 minutes. ``make handoff`` took 2.1 minutes.

.. code-block:: text

   SIGNOFF PASS ddu_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ddu_bank_spares: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed
   SIGNOFF PASS ddu_top_spares: 30 passed; not applicable: lock, antenna, rebuilt, faults
   === both levels to gds, the spared levels, and their sign-offs: pass (4509 s)
   === targets of the routed bank: pass (5 s)
   === targets of the spared bank: pass (5 s)
   === flat timing across both levels: pass (34 s)
   === scan shift simulation of the spared bank against release 1.1's chains: pass (11 s)
   === scan shift simulation of the spared top: pass (33 s)
   === memory BIST through the ports of the routed netlists: pass (101 s)
   === four-state reset simulation of revision 4's rtl: pass (0 s)
   targets: 24 passed, 0 failed, 2 open and listed
   signoff: 9 passed, 0 failed
   spares-handoff: the spared levels' views in build/handoff/spares, the bank's abstract and release 1.1's view within
     tolerance, the top's abstract and both levels' chains equal to the earlier ones

The final DEF files of the bank, the spared bank, the top and the spared top are byte for byte those of the working copy's runs (spares-bank-1, top-route-12), and each sign-off's record check compared its figures with ``runs/signoff.csv`` (17 for each bank, 18 for the spared top). The lock check is not applicable in a clone that stands apart from the locked files.

A first clean rebuild, of 8bec329, stopped at the top: with the layouts built two at a time, make looked for the final stage's extraction before that stage had written it (``No rule to make target 'build/ddu_top/13_final.spef'``), the spared top got no sign-off, and the step failed while the banks passed. 5d0db4e gives the file a rule of its own, and this run passed.

CI (``.ci/run``) passed its 18 steps in 13.8 minutes on a clean clone of 5d0db4e with an empty ``HOME`` and 8 threads, beside this run (ci-time-8).
