bist-sim-1
==========

The memory BIST run through the block's ports as Integration notes, Memory BIST over APB gives it (``tests/bist/bist_top_tb.sv``, ``flow/bist.mk``): ``clk`` at 941 ps, ``pclk`` at 100 MHz and asynchronous, twelve keys sent before the run and again after it, then one run for each of the 22 macros with one read data bit held by the bench. On the RTL, on the placed netlists and on the routed netlists of top-route-4 with bank-signoff-5's bank, every run passed at zero delay:

.. code-block:: text

   build/bist/routed/pass: BIST PASS, BIST_FAIL 00000000 (expected 00000000), BIST_CYCLES 5131 (expected 5131), 6 s
   build/bist/routed/u_bank0.u_key0: BIST PASS, BIST_FAIL 00000001 (expected 00000001), BIST_CYCLES 5131 (expected 5131), 3 s
   build/bist/routed/u_patch_ram: BIST PASS, BIST_FAIL 00200000 (expected 00200000), BIST_CYCLES 5131 (expected 5131), 3 s
   routed: 23 passed, 0 failed

The 23 runs take 80 s on the routed netlists and 66 s on the placed ones, which CI runs. ``make bist-sim-selftest`` fails on a fault run that expects the fail bit of the macro beside it and on a passing run that expects 5130 cycles. The passing run was also simulated on the routed netlists of the layout of d97df9f with the delays of the extraction at SS (``make bist-sim-top-sdf``, a flat SDF of 162,444 cells) and passed with 5131 cycles; the timing checks were reported and not turned into unknowns. They flagged the first stage of a synchronizer, as expected, and ``response_rdata[21]`` and ``[29]`` of the register bridge, whose scan inputs come from bits of the ``BIST_CYCLES`` counter, which counts on ``clk`` during the run while ``scan_en`` is 0, so no data is taken from them. On top-route-4 the annotated passing run passed again (114 s), with 5131 cycles and the traffic checks before and after. Its timing checks flagged 30 events on four registers of the register bridge's ``clk`` side: the first stage of the request synchronizer, whose data comes from the ``pclk`` side by design, and ``reset_state``, ``ack`` and ``ack_rdata[13]``, whose scan inputs come from registers of the ``pclk`` side (``request``, ``u_ack_sync.q``, ``prdata[4]``), which change on ``pclk`` while ``scan_en`` is 0. The fault runs and the FF corner were not simulated with delays. The fault model is one stuck read data bit a macro, so address decoder and coupling faults are not covered.
