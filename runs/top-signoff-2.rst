top-signoff-2
=============

The whole sign-off of top-route-4 at 0a69908, with ``--record``, on the locked limits with the outline goal (``make top-signoff TOP_SIGNOFF_ARGS=--record``, 2 hours 15 minutes with -j 4 beside CI and other runs, most of it in drc and the gate-level simulations). The levels check read bank-signoff-5.

.. code-block:: text

   PASS  slack        60 of 60 items passed, 1157 s
   PASS  clocks       21 of 21 items passed, 4223 s
   PASS  ir           2 of 2 items passed, 2684 s
   PASS  drc          3 of 3 items passed, 8055 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 5922 s
   figures: ... die_area_um2=1.0994e+05 ... power_mw=185.13 period_ns=0.941 setup_slack_ns=0.047219 hold_slack_ns=0.010246
   SIGNOFF PASS ddu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-1 (top-route-3)
     - top-signoff-2 (top-route-4)
   * - setup at SS, hold at FF
     - +20.9 ps, +8.5 ps
     - +47.2 ps, +10.2 ps
   * - clock latency, skew at SS, port registers from their mean
     - 511.7 ps, 122.8 ps, 38.8 ps
     - 485.2 ps, 43.7 ps, 15.3 ps
   * - clock-pin slew at TT
     - 28.8 ps
     - 25.6 ps
   * - IR drop with the banks' power, power of the block
     - 1.700%, 185.8 mW
     - 1.702%, 185.1 mW
   * - placed cells, wire
     - 57,581, 821,641 µm
     - 49,380, 796,779 µm

The goals check holds the die area of 109,944 µm² to the outline of at most 110,000 µm². Two mutants survive, both equivalent at the ports (rtl-mutants-4). ``make targets`` on this run and bank-signoff-5 passes all 13 items; the static drops sum to 0.635% + 1.702% = 2.337% against 3%.
