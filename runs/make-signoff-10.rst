make-signoff-10
===============

``make signoff`` and then ``make handoff`` in a clean clone of 78fbd85, with an empty ``HOME``, ``NUM_THREADS=8`` and ``TOP_SIGNOFF_JOBS=8``: the release 1.4 build with the ``stalls`` run's in-flight window test in revision 4's bench (in-flight-window-1), so that the spared top's bench and gate-level runs include it. 9 of 9 steps in 82.5 minutes; ``make handoff`` took 2.0 minutes.

.. code-block:: text

   SIGNOFF PASS ddu_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ddu_bank_spares: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS  gatesim      24 of 24 items passed      (the spared top)
   PASS  record       18 of 18 items passed      (the spared top)
   SIGNOFF PASS ddu_top_spares: 30 passed; not applicable: lock, antenna, rebuilt, faults
   === both levels to gds, the spared levels, and their sign-offs: pass (4743 s)
   targets: 24 passed, 0 failed, 2 open and listed
   signoff: 9 passed, 0 failed
   handoff: every view of ddu_top and ddu_bank in build/handoff

The top's last global route ends 59 tracks over the adjusted capacity, as in top-route-12, and the spared top keeps +36.1 ps of setup at SS, +4.0 ps of hold at FF (shift) and 181.71 mW, as in make-signoff-9, and its coverage (99.83% of lines, 99.38% of branches) and mutant score (96.7%) are those of in-flight-window-1. Each sign-off's record check compared its figures with ``runs/signoff.csv``. The lock check is not applicable in a clone that stands apart from the locked files. The final DEF files were not compared with an earlier build, since this machine held none.

CI (``.ci/run``) passed its 19 steps in 18.3 minutes on a clean clone of fd3fd7f with an empty ``HOME`` and 8 threads, beside this run (ci-time-9).
