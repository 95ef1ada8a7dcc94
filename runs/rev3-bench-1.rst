rev3-bench-1
============

The bench of revision 3 (``eco/rev3_bench.patch``) on revision 3's RTL, revision 2's bench on the same RTL, and the new test of the first cycles of a clear on revision 2's and release 1.1's RTL (e9a3d62). The patch keeps every check of revision 2's bench and moves the ID checks to 0x4444_5503, with ``+revision=2`` and ``+revision=1`` selecting the older IDs. It adds the test of the first cycles of a clear that waited to the ``registers`` run and a test of the room after a pointer load to ``arena_full``, so the bench still has twelve runs. The window test also runs alone as ``+test=clear_window``, which is not one of the twelve.

Revision 2's bench had no way to put an access into a given cycle of a clear: its test for design review row 29 writes the pointer while a clear waits and while it runs and then reads ``STATUS`` twice, and none of those accesses falls in C to C+2. The new test holds one patch at the sink, writes ``CTRL.CLEAR`` behind it and starts the access at a ``pclk`` edge whose request reaches the ``clk`` side in the middle of a ``clk`` cycle A. It then lets the patch go in cycle A+r, and the clear starts a fixed number of cycles later. A read of ``ALLOC_PTR`` returns the held key's allocation when it falls in C or earlier and 1 from C+1, because the clear sets the pointer to 1 in C. Reads at r from -8 upwards find the first r that returns the allocation (r = -3 on every RTL that was run), and an access in C+d is then started with the patch let go in A-3-d. The test fails if the first read already returns the allocation or none does, so the alignment is checked in every run.

Outcome on revision 2 (``make rev3-window-rev2``, the window test with ``+revision=2``):

.. list-table::
   :header-rows: 1

   * - Access in
     - C
     - C+1
     - C+2
     - C+3
   * - ``STATUS`` read
     - 0x01 (``IDLE`` 1, ``CLEARING`` 0)
     - 0x01
     - 0x01
     - 0x03
   * - ``CTRL.BIST_START``
     - refused
     - taken
     - taken
     - refused
   * - write of ``ALLOC_PTR``
     - ignored, 1 after the clear
     - taken, 0x4_0100 after the clear
     - taken, 0x4_0200 after the clear
     - ignored, 1 after the clear

A start taken in C+1 or C+2 runs in full over the banks' clear: ``BIST_CYCLES`` 5131, ``BIST_FAIL`` 0, ``STATUS`` 0x0B as it ends and 0x09 once the clear after it has ended. The held key is then inserted again at handle 1 and a new key after it, so the tables were cleared. With ``presetn`` 24.4 or 36.4 ns into an access whose request arrives for C+1, the write had reached the ``clk`` side, and revision 2 takes it (the BIST runs, the pointer keeps 0x6_0000). At 0.4 and 12.4 ns it never reached that side. ``rst_n`` falling in any cycle from C-3 to C+2, with a start for C+1, ends the start with ``PSLVERR``, and after the reset's clear every register reads its reset value and fields are inserted from handle 1. A clear written while idle refuses the next access's start and ignores its pointer write. The target passes because exactly these eleven checks fail:

.. code-block:: text

   make rev3-window-rev2
   FAIL  bench        0 of 1 items passed, 25 s
   rev3-window-rev2: 11 failures, exactly those listed; logs in build/rev3/window-rev2
     clear window: STATUS in C reads 00000001                   (and C+1, C+2)
     clear window: BIST_START in C+1: BIST started              (and C+2)
     clear window: ALLOC_PTR written in C+1: the write was taken    (and C+2)
     clear window: presetn 24.4 ns into a BIST start in C+1: BIST started    (and 36.4 ns)
     clear window: presetn 24.4 ns into an ALLOC_PTR write in C+1: ALLOC_PTR reads 00060000 after the clear    (and 36.4 ns)

On release 1.1's RTL with ``+revision=1`` the test gives the same ``STATUS`` reads and BIST starts, and ignores every pointer write (7 failures). Revision 3 passes it: ``STATUS`` reads 0x02 in C to C+2 and 0x03 in C+3, every start that reaches the ``clk`` side is refused with ``BIST_REFUSED``, and every pointer write is ignored.

.. code-block:: text

   make rev3-bench
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 20 s
   PASS  bench        16 of 16 items passed, 44 s
   figures: bench_fields_per_kcycle=1000 bench_hit_latency_cycles=16 bench_mbist_cycles=5131
   signoff run signoff/ddu_top_rev3.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/rev3_mutants
   PASS  coverage     3 of 3 items passed (lines 99.8 %, branches 99.4 %)
   PASS  mutants      2 of 2 items passed, 490 s
     all 29 of 30 caught (1 proved equivalent), control 19 of 20
     survivor 28 (all): ddu_sram_64x256.sv:28 'bist_sel ? bist_ce : func_ce' stuck at 1 (u_slot_ram.ce_q)
     survivor 97 (control): ddu_top.sv:690 '&bist_done_q' stuck at 1 (u_control.u_regs.bist_done)

Revision 2's bench on revision 3's RTL (``make rev3-rev2-bench``) fails at its ID checks alone: 14 in ``registers``, 9 in ``resets`` and 2 in ``crossings``, 25 in all, and the other nine runs pass. Revision 3's bench with ``+revision=2`` passes all twelve runs on revision 2's RTL. ``make rev3-fourstate`` passes with ID 0x4444_5503 and fails with ``+id=44445502``. The checks of both ``rev3-`` targets that compare failures with a list were seen to fail with an empty list.

Both mutant survivors are those of eco-bench-1 and rtl-mutants-4, which no port can see, and the draw holds no mutant of the new logic. Each term of it was therefore removed on a copy of revision 3's RTL and the window test run:

.. list-table::
   :header-rows: 1

   * - Term removed
     - First failing check
   * - ``!clear_window`` in the BIST start's idle
     - ``BIST_START in C+1: BIST started``
   * - ``!clear_window`` in the pointer load's idle
     - ``ALLOC_PTR written in C+1: the write was taken``
   * - ``clear_window`` in ``STATUS.CLEARING``
     - ``STATUS in C reads 00000000``
   * - ``!clear_window`` in ``STATUS.IDLE``
     - ``STATUS in C reads 00000003``
   * - ``clear_start`` in ``clear_window``
     - ``STATUS in C reads 00000001``
   * - ``start_hold_q != '0`` in ``clear_window``
     - ``STATUS in C+1 reads 00000001``
   * - ``!(|busy_q)`` in ``clear_window``
     - ``STATUS in C+3 reads 00000002``
   * - ``!bist_busy`` in ``clear_window``
     - none; all twelve runs pass

The last term acts only in the cycles after a BIST start before the banks report the BIST, and the next access comes more than 20 cycles after the start's own, so no test can catch its loss.

Design review row 32 is now covered by ``arena_full``: after a pointer load, fields that wait for ``CTRL.ENABLE`` must find the room of the loaded pointer, from none to twelve granules (two of 14 keys refused) and from more than twelve to one (two of three refused). A copy of the allocator whose room does not follow a load fails it (``write at handle 2304 outside the arena (limit 2304)``), and so did revision 2's case of eight granules.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 2 (eco-bench-1)
     - Revision 3
   * - time of the twelve runs
     - 16.4 s
     - 17.6 s to 23.4 s on a loaded machine (``registers`` 90 us simulated, 48 before; ``arena_full`` 53 us, 46 before)
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - coverage, lines and branches
     - 99.8%, 99.4%
     - 99.8%, 99.4%

Not run: the gate-level runs, the BIST and scan simulations and every layout check, since revision 3 has no synthesis or layout yet, and mutant draws with other seeds. The alignment takes the bench's ``pclk`` period of 10 ns and the three ``pclk`` edges from the start of an access to its request. The ``rst_n`` cases name their cycles from the request's access three ``clk`` cycles after its arrival, from the bridge's structure, which the pointer reads do not measure.
