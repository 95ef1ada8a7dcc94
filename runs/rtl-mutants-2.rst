rtl-mutants-2
=============

After the bench's additions, ``ddu_top`` caught 27 of 30 and the control bar passed. Its survivors are a slot-RAM chip enable stuck at 1 (extra reads that no output uses), the bridge's pending flag (it only matters outside the specified reset lengths and clock ratios) and a term of the round-robin adder that acts only when a way is pending. ``ddu_bank`` caught 25 of 30. The bench then gained a throughput check of one bank, bursts of four new keys into one set over many sets, and repeats within a set (1510422). The same five survived: a handle bit above 2^19 that no short run reaches, an unused meta bit, a written in-flight entry counted as pending, and two terms of the replay ring that change only its timing. The bank's mutant score stays listed in ``signoff/pending``.
