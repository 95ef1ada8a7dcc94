make-signoff-6
==============

``make signoff`` and then ``make handoff`` in a clean clone of e0f8e80, the release 1.1 commit, with an empty ``HOME``, ``NUM_THREADS=8`` and ``TOP_SIGNOFF_JOBS=8``. ``make signoff`` took 58 minutes and ``make handoff`` 39 seconds.

.. code-block:: text

   SIGNOFF PASS ddu_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   === ddu_bank to gds and views, and its sign-off: pass (759 s)
   === targets of the routed bank: pass (4 s)
   SIGNOFF PASS ddu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   === ddu_top to gds, its placement reports, and its sign-off: pass (2622 s)
   === flat timing across both levels: pass (18 s)
   === scan shift simulation of the routed bank: pass (4 s)
   === scan shift simulation of the routed top: pass (10 s)
   === memory BIST through the ports of the routed netlists: pass (35 s)
   === four-state reset simulation: pass (0 s)
   targets: 19 passed, 0 failed, 2 open and listed
   === targets that sign-off does not measure: pass (5 s)
   signoff: 9 passed, 0 failed
   SIGNOFF_RC=0
   HANDOFF_RC=0

Both levels were rebuilt from the RTL and end ``SIGNOFF PASS`` on the locked limits with the outline goals, the record checks included. The top's sign-off figures are those of top-record-3: 181.88 mW for the block at the workload, setup +37.2 ps at SS and hold +4.2 ps at FF, 7,337.9 µm² of cells, 734,078 µm of wire and 368 excepted endpoints; its static IR drop is 1.705% (11.9 mV) with the banks' power, and its clocks check reads a latency of 471.1 ps, a skew of 35.6 ps and the port registers within 18.8 ps of their mean at SS. Flat timing across both levels meets setup by 32.7 ps at SS (func and mbist) and hold by 4.8 ps at FF (shift; 6.5 ps in func and mbist). ``make targets`` passes 19 items, the block's power among them (181.9 mW), and prints ``cells_top`` (41,494) and ``overflow_top`` (67 tracks) as open and listed. The view check of ``make handoff`` passed within 2.3 ps of the routed block, with the least setup at SS by the view 27.3 ps (scan) and the least hold at FF 16.4 ps (field), and the scan description is identical to that of make-signoff-5.

CI (``.ci/run``, which runs ``make ci``) passed its 16 steps in 12 minutes on a clean clone of e0f8e80 with an empty ``HOME`` and 8 threads, beside this run (ci-time-3).
