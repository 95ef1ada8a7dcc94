make-signoff-3
==============

``make signoff`` and then ``make handoff`` in a clean clone of bcd4fd3, the commit tagged ``release-1.0``, with an empty ``HOME``, ``NUM_THREADS=8`` and ``TOP_SIGNOFF_JOBS=8``. ``make signoff`` took 107 minutes (6,440 s) and ``make handoff`` 87 seconds; ``make handoff`` of the main build folder ran beside the clone's bank steps. Every step passed:

.. code-block:: text

   SIGNOFF PASS ddu_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   === ddu_bank to gds and views, and its sign-off: pass (1234 s)
   === targets of the routed bank: pass (7 s)
   PASS  drc          3 of 3 items passed, 3849 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ddu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   === ddu_top to gds, its placement reports, and its sign-off: pass (5066 s)
   === flat timing across both levels: pass (33 s)
   === scan shift simulation of the routed bank: pass (8 s)
   === scan shift simulation of the routed top: pass (19 s)
   === memory BIST through the ports of the routed netlists: pass (67 s)
   === four-state reset simulation: pass (1 s)
   === targets that sign-off does not measure: pass (5 s)
   signoff: 9 passed, 0 failed

The top's final DEF and the view check report are identical to those of top-route-5 and handoff-3, built in the main folder. The top's sign-off figures: setup +47.2 ps at SS (0.047221 ns), hold +10.2 ps at FF, 185.1 mW, IR drop 1.702% (11.9 mV), clock latency 485.2 ps, skew 43.7 ps, port registers within 15.3 ps of their mean, cell area 8,290.7 µm²; the record check compared them with top-signoff-2's row of ``runs/signoff.csv`` and passed. The bank's record passed with 17 items. The target checks gave 13 of 13 with 2.337% of IR drop in all. The lock check found no lock in the clone. The annotated BIST run was not part of this run.
