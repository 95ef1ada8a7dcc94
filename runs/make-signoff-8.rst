make-signoff-8
==============

``make signoff`` and then ``make handoff`` in a clean clone of 10eae45, the release 1.3 commit, with an empty ``HOME``, ``NUM_THREADS=8`` and ``TOP_SIGNOFF_JOBS=8``. ``make signoff`` rebuilt release 1.1's bank and top from the RTL and signed them off, then built revision 2, the spared bank, the spared top and revision 3 in chain and ran their four sign-offs two at a time, and every check of each, in 128 minutes; ``make handoff`` took 2.3 minutes.

.. code-block:: text

   SIGNOFF PASS ddu_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   === ddu_bank to gds and views, and its sign-off: pass (610 s)
   === targets of the routed bank: pass (3 s)
   SIGNOFF PASS ddu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   === ddu_top to gds, its placement reports, and its sign-off: pass (2427 s)
   ... flat timing, scan shift of both levels, BIST, four-state, targets: pass (71 s in all)
   SIGNOFF PASS ddu_bank_spares: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS ddu_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS ddu_top_spares: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS ddu_top_rev3: 30 passed; not applicable: lock, antenna, rebuilt, faults
   === ddu_top_rev3: pass (4146 s)
   === revision 2: flat timing, scan shift, BIST, four-state, targets: pass (119 s in all)
   === spared levels: targets of the routed bank, flat timing, scan shift of both levels, BIST, targets: pass (146 s in all)
   targets: 23 passed, 0 failed, 2 open and listed
   === revision 3: changed paths, flat timing, scan shift, BIST, four-state, targets: pass (132 s in all)
   targets: 22 passed, 0 failed, 2 open and listed
   signoff: 27 passed, 0 failed
   spares-handoff: the spared levels' views in build/handoff/spares, the bank's abstract and release 1.1's view within tolerance, the top's abstract and both levels' chains equal to the earlier ones
   rev3-handoff: revision 3's views of ddu_top in build/handoff/rev3, its abstract and chains equal to the spared top's

The step that builds the chain and runs its sign-offs printed the name of its last configuration (``ddu_top_rev3``) in place of its own, because the loop that prints the four verdicts reused the step's variable; ``scripts/signoff.sh`` was mended after this run, and the step's result stands. It took 69 minutes, against 31 for revision 2 alone in make-signoff-7, since the spared bank's sign-off and revision 2's ran beside the layouts of the spared top and revision 3.

The final DEF files of release 1.1's top, revision 2, the spared bank, the spared top and revision 3 are byte for byte those of the working copy's runs (spares-bank-1, spares-top-1, rev3-edit-1), and each sign-off's record check compared its figures with ``runs/signoff.csv`` (17 for each bank, 18 for each top). Release 1.1's levels and revision 2 came out as in make-signoff-7. The spared bank gives +113.6 ps of setup at SS and +8.1 ps of hold, the spared top +37.2 ps and +4.1 ps, and revision 3 +37.1 ps and +4.1 ps, with 181.89 mW and a static IR drop of 1.705% at the top for both. The spare checks of ``make targets`` pass on both spared levels (1.14% and 1.89% of the placed cells, 25.4 µm), and on revision 3 they find the nine spares in use and the rest still tied. The lock check is not applicable in a clone that stands apart from the locked files; the working copy's sign-off runs compared them.

CI (``.ci/run``) passed its 18 steps, revision 3's bench among them, in 10.7 minutes on a clean clone of 10eae45 with an empty ``HOME`` and 8 threads, beside this run (ci-time-7).
