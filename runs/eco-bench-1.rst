eco-bench-1
===========

The bench of revision 2 (``eco/bench.patch``) on the patched RTL, and release 1.1's bench on the same RTL (93d99f8). The patch adds the checks of Interface, Loading the allocation pointer to the ``registers``, ``arena_full`` and ``crossings`` runs, since the bench may hold twelve runs at most, and keeps every check of release 1.1. A ``+revision`` plusarg (2 unless a run sets it) selects the ID, and with ``+revision=1`` the patched bench passes all twelve runs on release 1.1's RTL.

Only these checks change: every ID check (0x4444_5501 to 0x4444_5502) in ``registers``, ``resets`` and ``crossings``, and ``registers after read-only writes: ALLOC_PTR``, whose write of 0xFFFF_FFFF revision 2 takes. Release 1.1's bench on the patched RTL (``signoff run ... --only design,bench`` with the unpatched ``tb/``) fails in exactly those:

.. code-block:: text

   FAIL  bench        13 of 16 items passed, 25 s
     fail run/test=registers: cycle 506: registers after power-on: ID: register 000 reads 44445502, expected 44445501
     fail run/test=resets: cycle 974: access right after rst_n gave a wrong answer
     fail run/test=crossings: cycle 15076: read completed before presetn is wrong

Run with no stop at the first error, ``registers`` fails at 13 ID reads and at ``registers after read-only writes: ALLOC_PTR`` (001fffff). Two more lines follow from that same write (``registers traffic: ALLOC_PTR`` and ``registers clear: ALLOC_PTR``), because 0x1F_FFFF left no room for the next 600 fields. ``resets`` fails at 9 ID reads and ``crossings`` at 2. The other nine runs pass.

The new checks were seen to fail on release 1.1's RTL, where every write is ignored (``arena_full`` 290 errors, ``crossings`` 190, ``registers`` 25, ``resets`` 9), and on copies of the patched RTL with one fault each: a load taken whatever the idle state, 0 loading 0, and the idle condition without the datapath's idle, the BIST's busy or the clearing term. Two checks were not seen to fail: the write as the first access after ``presetn`` and the abandon checks of ``crossings``.

.. code-block:: text

   make eco-bench
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 19 s
   PASS  bench        16 of 16 items passed, 43 s
   signoff run signoff/ddu_top_eco.toml --only lock,design,bench,coverage,mutants
   PASS  coverage     3 of 3 items passed (lines 99.8 %, branches 99.4 %)
   PASS  mutants      2 of 2 items passed, 303 s
     all 29 of 30 caught (1 proved equivalent), control 19 of 20
     survivor 28 (all): ddu_sram_64x256.sv:28 'bist_sel ? bist_ce : func_ce' stuck at 1 (u_slot_ram.ce_q)
     survivor 97 (control): ddu_top.sv:688 '&bist_done_q' stuck at 1 (u_control.u_regs.bist_done)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1's bench and RTL
     - Revision 2
   * - time of the twelve runs
     - 12.2 s
     - 16.4 s (``arena_full`` 46 us simulated, 14 before; ``crossings`` 59 us, 42 before)
   * - mutants, all and control
     - 29 of 30, 19 of 20 (rtl-mutants-4)
     - 29 of 30, 19 of 20
   * - coverage, lines and branches
     - above 90%
     - 99.8%, 99.4%

Both survivors are those of rtl-mutants-4, which no port can see. The draw holds no mutant of a handle bit above 2^19, which no run of release 1.1's bench reached. On copies of the RTL, handle bit 19 or 20 of each of the eight in-flight entries of a bank was held at 0 and at 1, and ``arena_full`` caught all 32 (for example, a write at handle 1048580 where the allocator's next handle is 1572868). Draws with ``--seed 1`` (27 of 30, 18 of 20) and ``--seed 2`` (26 of 30 with 3 proved equivalent, 16 of 20) pass the bars and hold no handle mutant either. One survivor of seed 2, ``!bist_busy`` held at 1 in ``dp_clearing``, would make ``STATUS.CLEARING`` read 1 during BIST; the bench masks that bit during BIST because Interface does not say it is 0 then, and it stays a weakness of the bench.

Two terms of the pointer load, ``!cfg_enable`` and ``!clear_pending``, change nothing at the ports: the datapath is idle only while ``fld_ready`` is 0, and a clear of an idle block waits three cycles. Copies of the RTL without either pass the bench. The model's trace checker still reports 101 errors on the ``mbist_fault`` trace, as with release 1.1's bench, because the trace does not mark the bench's relaxed checks on the faulted bank.
