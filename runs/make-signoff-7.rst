make-signoff-7
==============

``make signoff`` and then ``make handoff`` in a clean clone of 8836fc0, the release 1.2 commit, with an empty ``HOME``, ``NUM_THREADS=8`` and ``TOP_SIGNOFF_JOBS=8``. ``make signoff`` rebuilt release 1.1's bank and top from the RTL and signed them off, then applied the ECO of revision 2 to the routed top and signed that off, in 90 minutes; ``make handoff`` took 67 seconds.

.. code-block:: text

   SIGNOFF PASS ddu_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   === ddu_bank to gds and views, and its sign-off: pass (802 s)
   === targets of the routed bank: pass (5 s)
   SIGNOFF PASS ddu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   === ddu_top to gds, its placement reports, and its sign-off: pass (2520 s)
   === flat timing across both levels: pass (17 s)
   === scan shift simulation of the routed bank: pass (4 s)
   === scan shift simulation of the routed top: pass (9 s)
   === memory BIST through the ports of the routed netlists: pass (33 s)
   === four-state reset simulation: pass (0 s)
   === targets that sign-off does not measure: pass (5 s)
   SIGNOFF PASS ddu_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   === revision 2: eco on the routed top, its changed paths and its sign-off: pass (1887 s)
   === revision 2: flat timing across both levels: pass (24 s)
   === revision 2: scan shift simulation of the routed top: pass (13 s)
   === revision 2: memory BIST through the ports of the routed netlists: pass (35 s)
   === revision 2: four-state reset simulation of the patched rtl: pass (0 s)
   targets: 19 passed, 0 failed, 2 open and listed
   === revision 2: targets that sign-off does not measure: pass (39 s)
   signoff: 15 passed, 0 failed
   eco-handoff: revision 2's views of ddu_top in build/handoff/rev2, its abstract and chains equal to release 1.1's

Release 1.1's levels came out as in make-signoff-6: the top's sign-off gives +37.2 ps of setup at SS, +4.2 ps of hold at FF and 181.88 mW, and flat timing +32.7 ps and +4.8 ps. The ECO's final DEF is identical to that of eco-edit-2, and its sign-off passed every check with the ``[frozen]`` table (ports, pins, pin order, outline, clock tree and placement unchanged) and its goals: 64 cells added, none moved, removed or resized, 151 nets routed again. It gives +36.8 ps of setup at SS, +4.1 ps of hold at FF, 181.88 mW and a static IR drop of 1.705% at the top, with the clock skew at 35.6 ps and the port registers within 18.8 ps of their mean. Its record check compared 18 figures with ``runs/signoff.csv``. Flat timing of revision 2 meets setup by 31.2 ps at SS and hold by 4.8 ps at FF (shift; 6.5 ps in func and mbist). All 20 chains shift through the ECO's netlist with release 1.1's scan description, the BIST passes with every macro's fault run, and the four-state run of the patched RTL reads ID 0x4444_5502. ``make targets`` on revision 2 passes 19 items, the overflow check of ``make eco-route-check`` among them (77 tracks against 80), and prints ``cells_top`` (41,558) and ``overflow_top`` as open and listed. The view check of revision 2's top passed, with the least setup at SS by the view 28.2 ps (scan) and the least hold at FF 15.3 ps (field and AXI).

The lock check is not applicable in a clone that stands apart from the locked files; the working copy's sign-off runs compared them (eco-edit-2).

CI (``.ci/run``) passed its 17 steps, the patched bench among them, in 12.5 minutes on a clean clone of 8836fc0 with an empty ``HOME`` and 8 threads, beside this run (ci-time-6).
