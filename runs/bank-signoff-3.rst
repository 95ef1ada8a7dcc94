bank-signoff-3
==============

The same layout with ``test_mode`` listed as an input that the bank does not read, run with ``--record``: ``SIGNOFF OPEN ddu_bank``, 26 checks passed and mutants open on its pending row. The run wrote the bank's main figures to ``runs/signoff.csv`` (setup slack 0.0966 ns, hold slack 0.0081 ns, power 36.9 mW, cell area 4,262 um2, die 16,389 um2).
