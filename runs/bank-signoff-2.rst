bank-signoff-2
==============

The whole sign-off of the routed bank (``signoff run signoff/ddu_bank.toml``, 18 minutes with -j 4) passed 25 checks, timing among them in every mode and corner, and failed on three items that the layout does not cause: ``test_mode`` as an input that the bank never reads (now listed under ``[[allow]]`` with its reason), no row in ``runs/signoff.csv`` yet, and the mutant score that ``signoff/pending`` lists.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Limit
   * - setup at SS, TT, FF (func and mbist)
     - +96.6, +279.2, +351.2 ps
     - 0
   * - hold at SS, TT, FF (func and mbist)
     - +26.2, +18.8, +8.1 ps
     - 0
   * - shift
     - setup +5,517.7 ps, hold +8.1 ps
     - 0
   * - functional SRAM paths (the flow's own report)
     - +488.9 ps or more
     - 40 ps
   * - SLVT
     - 1.9% (500 of 26,250 cells)
     - 25%
   * - static IR drop
     - 0.635% (4.4 mV)
     - 1%
   * - clock slew at TT
     - 26.4 ps
     - 60 ps
   * - clock latency, skew, port skew at SS
     - 305.7, 25.5, 10.5 ps
     - clocks check
   * - router violations, DRC, overflow
     - 0, 0, 0
     - 0
   * - power of the workload
     - 36.9 mW, 30 mW of it in the SRAMs
     -
