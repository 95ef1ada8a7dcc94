bank-signoff-5
==============

The whole sign-off of the bank rebuilt from a clean build folder at c6913ea, with ``--record``, on the locked limits with the outline goal (``make bank-signoff BANK_SIGNOFF_ARGS=--record``, 19 minutes with -j 8 beside the top's build). The layout, its views and its figures are identical to those of bank-signoff-4; the bench and the mutant check ran on the bench of rtl-mutants-4.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 521 s
   PASS  mutants      2 of 2 items passed, 1113 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: ... die_area_um2=16389 ... power_mw=36.936 period_ns=0.941 setup_slack_ns=0.096597 hold_slack_ns=0.008114
   SIGNOFF PASS ddu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals check holds the die area of 16,389 µm² to the outline of at most 16,400 µm². The record check stands not applicable because ``--record`` wrote the figures, which equal the row that bank-signoff-4 wrote.
