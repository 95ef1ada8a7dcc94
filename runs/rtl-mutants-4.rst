rtl-mutants-4
=============

``signoff run signoff/ddu_top.toml --only bench,coverage,mutants`` and the same for the bank, before and after the bench's additions of c6913ea:

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After
   * - ``ddu_top``, all
     - 28 of 30 caught, 1 proved equivalent
     - 29 of 30 caught, 1 proved equivalent
   * - ``ddu_top``, control
     - 19 of 20
     - 19 of 20
   * - ``ddu_bank``, all
     - 27 of 30
     - 28 of 30
   * - ``ddu_bank``, control
     - 20 of 20
     - 20 of 20

Two survivors are now caught. The register bridge's pending flag stuck at 0 (top, ``ddu_bridge_pclk.sv``) matters only where a request follows the last access before the acknowledge has fallen, which never happens at 1.0625 GHz against 100 MHz but does in scan test mode, where the APB slave runs on ``clk``. The ``registers`` run now queues a write of ``ARENA_LIMIT``, its read and a read of ``ID`` back to back in that mode, and the mutant then hangs the second access. A meta bit of an unused field inverted (bank, ``entry_base[895]``) is not seen at any port, since Interface gives bits 31:27 of each way's meta field as unused and written 0. The meta SRAM model now checks every functional write against that rule (it is lifted from each BIST start until the table clear after it), and most runs catch the mutant.

Four survive, each with its reason:

* Bank, ``replay_q`` stuck at 1 in the replay ring: equivalent. ``stale_q`` is set whenever a stale lookup stands in the read or capture stage, and ``replay_q`` at 0 implies ``phase_q`` at 0 and ``stale_q`` at 0. Both hold from reset and carry from cycle to cycle, so the mutated term equals the original in every reachable state. ``formal/replay.sv`` holds the replay control as written in ``ddu_bank``, with every input from the rest of the bank free, and a miter of two copies of it, in which ``formal/replay.sby`` ties the second copy's ``replay_q`` to 1. ``make replay-proof`` (``make -C formal replay``, outside CI) proves by k-induction that the two copies agree on every signal that the rest of the bank reads, and sees the same miter fail with ``replay_q`` or ``stale_q`` tied to 0 instead (replay-proof-1).
* Top, the slot RAM's chip enable stuck at 1: equivalent at the ports. Every write enable comes with its chip enable, so writes are unchanged. The extra reads change the macro's output only in cycles where nothing samples it, because the slot FIFO takes read data three cycles after its own read and the BIST compares three cycles after its reads, and in those cycles the mutant reads the same address. Only read power changes, and the specification sets no rule on when the macro may be read.
* Top, ``&bist_done_q`` stuck at 1: equivalent under the specified behaviour of the banks. The control reads the reduction only while the BIST runs and after the four banks' done flags have been seen low and then high. All four banks take the same start, their done flags fall in the same cycle and rise only at the end of a march of at least 5,120 cycles, a new start is refused while busy, and ``rst_n`` resets the top and the banks together. Polling ``STATUS`` during a run cannot tell the mutant apart.
* Bank, handle bit 19 of entry 2 stuck at 0: a real fault that no run of the bench reaches. A handle of 2^19 or more needs at least 262,144 granted granules after reset, some 262,144 cycles, which is longer than sign-off's time limit for one mutant run. It stays a weakness of the bench.
