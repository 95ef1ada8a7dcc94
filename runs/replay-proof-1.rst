replay-proof-1
==============

``make replay-proof`` at 6bf4211 with ``formal/replay.sv`` and ``formal/replay.sby``, on SBY 0.68, Yosys 0.69 and Yices 2.7.0 (2.2 s for the whole target). The miter holds two copies of the bank's replay control, from the ``replay`` assign to the end of its register block, and the target first compares those 30 lines with ``rtl/ddu_bank.sv``. Every other input (``outcome_stall``, ``write_q``, ``head_valid``, ``clear_active``, the entry and result tokens and the two set fields) is free, which allows more than the bank can do, so a proof of the miter holds for the bank. The ``ports`` assertion compares ``replay``, ``reissue``, ``issue``, ``read_fire``, ``sram_read_set``, ``compare`` and the three valid bits, checked from the first reset on.

.. code-block:: text

   PASS replay_extract: 30 lines of replay.sv against ../rtl/ddu_bank.sv, expected equal
   PASS replay_extract_changed: 1 changed line seen, expected 1
   PASS replay_replay_q_at_1: sby PASS, exit 0, successful proof by k-induction, 1 s, expected PASS
   PASS replay_replay_q_at_0: sby FAIL, exit 2, failed assertion replay_miter.ports step 2, 0 s, expected FAIL
   PASS replay_stale_q_at_0: sby FAIL, exit 2, failed assertion replay_miter.ports step 5, 1 s, expected FAIL

The proof of ``replay_q`` at 1 succeeds by induction at step 6 of 8 and its base case passes to depth 8. The ports alone are not inductive: an outcome stall can hold ``replay`` high for any number of cycles while the two copies count different phases, and without more the proof ends UNKNOWN at depth 8 and at depth 20. The proof task therefore also asserts that the stale bits, ``phase_q`` and ``stale_q`` of the two copies agree, which the proof covers as well. The two wrong mutants run on the ports assertion alone, and each fails in the base case with a trace, at step 2 for ``replay_q`` at 0 and at step 5 for ``stale_q`` at 0. A copy of the bank with one changed line of the control (``phase_q == 2'd1``) is seen by the comparison, and with such a copy as ``BANK_RTL`` the target fails.

The proof covers the RTL of the replay control only. It is not part of CI, and the sign-off mutant run still counts the mutant among its survivors.
