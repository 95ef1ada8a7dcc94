ci-time-1
=========

The test command of CI, ``.ci/run`` with an empty ``HOME``, in a clean clone of 2be3ed2 on 8 threads with no other run on the machine: 16 steps passed in 973 seconds. The bench, coverage and mutant runs of both levels took 414 s, the bank through placement with its checks 207 s, and the top through placement on the placed bank's views 259 s.

.. code-block:: text

   === bench, coverage and mutants of ddu_top: pass (277 s)
   === bench, coverage and mutants of ddu_bank: pass (137 s)
   === flow of ddu_bank through placement, equivalence, early sign-off, floorplan check: pass (207 s)
   === flow of ddu_top through placement on the placed bank views, checks, early sign-off: pass (259 s)
   === memory BIST through the ports of the placed netlists: pass (61 s)
   ci: 16 passed, 0 failed
