bank-signoff-4
==============

The bank rebuilt from a clean build folder at the frozen RTL (4de799a) with the flow of bank-signoff-3, its layout and views equal byte for byte to those of two further rebuilds, and its whole sign-off run with ``--record`` (``signoff run signoff/ddu_bank.toml -j 4 --record``, 15 minutes): ``SIGNOFF PASS ddu_bank``.

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  clocks       15 of 15 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   figures: bench_hit_latency_cycles=16 power_mw=36.936 setup_slack_ns=0.096597 hold_slack_ns=0.008114
   SIGNOFF PASS ddu_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures equal those of bank-signoff-3 but for the hit latency, which the patch queue's registered release decision (4de799a) took from 15 to 16 cycles, within the target of 20. The bank's mutant score is 27 of 30 (rtl-mutants-3).
