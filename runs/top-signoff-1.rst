top-signoff-1
=============

The whole sign-off run of the routed top of top-route-3, every mode, with ``--record`` (``signoff run signoff/ddu_top.toml -j 4 --record``, 65 minutes, most of it in drc): ``SIGNOFF PASS ddu_top``. The run's levels check took the bank's recorded run bank-signoff-4 on the same RTL, and the ir check added each bank's 36.94 mW from that run to the top's own power. Excerpt of its log:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    8 of 8 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  slack        60 of 60 items passed
   PASS  ir           2 of 2 items passed
           note: each ddu_bank counts with the 36.94 mW of its own run
   PASS  gatesim      24 of 24 items passed
   PASS  clocks       21 of 21 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 28 (all): rtl/ddu_sram_64x256.sv:28: 'bist_sel ? bist_ce : func_ce' stuck at 1, in the logic of u_slot_ram.ce_q
           note: survivor 29 (all): rtl/ddu_bridge_pclk.sv:53: u_control.u_bridge_pclk.pending stuck at 0 in 'pending <= 1'b1;', in the logic of u_control.u_bridge_pclk.pending
           note: survivor 97 (control): rtl/ddu_top.sv:682: '&bist_done_q' stuck at 1, in the logic of u_control.u_regs.bist_done
   PASS  drc          3 of 3 items passed
           note: the deck ran on 230 of the die's 1148 windows; --seed draws others
   PASS  levels       1 of 1 items passed
   figures: synth_cells=28664 cell_area_um2=8825.1 power_mw=185.8 setup_slack_ns=0.020927 hold_slack_ns=0.008474 timed_endpoints=80581
   SIGNOFF PASS ddu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Limit
   * - setup at SS, TT (func and mbist); shift at SS
     - +20.9, +169.9 ps; +681.5 ps
     - 0
   * - hold at SS, FF
     - +15.5, +8.5 ps
     - 0
   * - clock latency, skew, port-register skew at SS
     - 511.7, 122.8, 38.8 ps
     - port registers within 47.05 ps of their mean
   * - clock-pin slew at TT
     - 28.8 ps
     - 60 ps
   * - static IR drop of the top, the banks' power included
     - 1.700% (11.9 mV)
     - 2%
   * - power of the workload, banks included
     - 185.8 mW, 160.3 mW of it in the macros
     -
   * - router violations, DRC
     - 0, 0
     - 0
   * - cells of both levels (the bank four times)
     - 105,016 logic cells
     - size check per level

``make targets`` on this run: 11 passed and 1 failed, the top's logic-region utilization (``signoff/pending``); the sum of the static drops is 0.635% + 1.700% = 2.335% against 3%, and the overall SLVT share 2.5%. The mutant survivors are a slot-RAM chip enable stuck at 1 (extra reads that no output uses), the bridge's pending flag (it acts only outside the specified reset lengths and clock ratios) and the BIST-done reduction stuck at 1 in the control set; the score passed its bar.
