make-signoff-5
==============

``make signoff`` and then ``make handoff`` in a clean clone of a89a6e6, with an empty ``HOME``, ``NUM_THREADS=8`` and ``TOP_SIGNOFF_JOBS=8``. a89a6e6 holds the flow and the recorded figures of 0174271 and the documents after it. The machine's build folders had been emptied, so both levels were rebuilt from the RTL. ``make signoff`` took 68 minutes and ``make handoff`` 48 seconds.

.. code-block:: text

   SIGNOFF PASS ddu_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   === ddu_bank to gds and views, and its sign-off: pass (788 s)
   === targets of the routed bank: pass (5 s)
   SIGNOFF PASS ddu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   === ddu_top to gds, its placement reports, and its sign-off: pass (3214 s)
   === flat timing across both levels: pass (25 s)
   === scan shift simulation of the routed bank: pass (5 s)
   === scan shift simulation of the routed top: pass (14 s)
   === memory BIST through the ports of the routed netlists: pass (48 s)
   === four-state reset simulation: pass (1 s)
   targets: 18 passed, 0 failed, 3 open and listed
   === targets that sign-off does not measure: pass (7 s)
   signoff: 9 passed, 0 failed
   SIGNOFF_RC=0
   HANDOFF_RC=0

Every step passed, and both levels end ``SIGNOFF PASS`` on the locked limits with the outline goals, the top's record check included (18 of 18 figures within 2% of ``runs/signoff.csv``). The top's figures are those of make-signoff-4: 41,692 cells at the final stage (4.78% SLVT), 182.66 mW for the block at the workload, 7,536.1 µm² of cell area and 731,300 µm of wire. The view check of ``make handoff`` passed, and by the view the least setup at SS is 30.9 ps (field) and the least hold at FF 15.9 ps (field), as in handoff-4.
