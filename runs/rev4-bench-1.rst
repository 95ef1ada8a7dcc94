rev4-bench-1
============

Revision 4's bench on its RTL, and its new test on revision 3's RTL. The copy under ``build/rev4/src`` holds release 1.1's RTL and bench with the patches of revisions 2, 3 and 4 (``make rev4-src``). ``make bench-top`` runs ``signoff run signoff/ddu_top.toml --only lock,design,bench,coverage,mutants``, which reads that copy.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  coverage     3 of 3 items passed      lines 99.83%, branches 99.38%
   PASS  bench        16 of 16 items passed    12 runs, every one BENCH PASS
   PASS  mutants      2 of 2 items passed      96.7% killed, 95.0% of the control mutants
         note: survivor 28 (all): ddu_sram_64x256.sv:28: 'bist_sel ? bist_ce : func_ce' stuck at 1
         note: survivor 97 (control): ddu_top.sv:693: '&bist_done_q' stuck at 1
   figures: bench_fields_per_kcycle=1000 bench_hit_latency_cycles=16 bench_mbist_cycles=5131

The two survivors are release 1.1's, both equivalent at the ports (rtl-mutants-4).

The ``resets`` run ends with the AXI reset test: the fabric model holds ``AWREADY`` and ``WREADY`` at 0 while one new key's write is offered, ``rst_n`` falls 0.3 ns after edge n and stays low for 50 ns, and both valids are checked 0.1 ns after the fall and in the middle of every cycle after edges n+1, n+2 and on, until the first field after the reset is accepted. The run then sends a new key, sees its write and drains.

.. code-block:: text

   AXI reset: rst_n fell at 26793.643 ns, 53 edges after edge n with rst_n low, the next write 604 edges after edge n

``make rev4-before-mend`` runs the same ``resets`` run with ``+revision=3 +axi_reset`` on a copy with the RTL patches of revisions 2 and 3 alone, so that the ID checks expect 0x4444_5503. It must fail at exactly its list, and did:

.. code-block:: text

   AXI reset: m_axi_awvalid is 1 right after rst_n fell
   AXI reset: m_axi_awvalid is 1 after edge n+1, rst_n low
   AXI reset: m_axi_awvalid is 1 after edge n+2, rst_n low
   AXI reset: m_axi_wvalid is 1 right after rst_n fell
   AXI reset: m_axi_wvalid is 1 after edge n+1, rst_n low
   AXI reset: m_axi_wvalid is 1 after edge n+2, rst_n low
   rev4-before-mend: 6 failures, exactly those listed

The comparison with the list was seen to fail once, against the mended RTL, where only the ID checks differed. The ``resets`` run also passed on revision 4 and failed at the same six checks on the copy before the mend in the team's simulator, for seeds 1 to 5; that simulator is not part of CI.

Not checked: the fall of ``rst_n`` at phases other than 0.3 ns after an edge, and the valids with the routed netlist's delays.
