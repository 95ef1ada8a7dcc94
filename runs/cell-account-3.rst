cell-account-3
==============

The tables of cell-account-2 for the top of top-route-11, after the sizing at global route, with the sign-off outputs of top-record-3 and bank-signoff-6 (``make cell-growth SIZES_BUILD=<build> SIZES_RUN=cell-account-3``, 2 minutes on 4 threads). The bank is unchanged from cell-account-2.

The command writes the whole tables of both levels to ``build/sizes/ddu_top_growth.rst`` and ``build/sizes/ddu_bank_growth.rst``. The tables here are the top's hold buffers by endpoint and its power by group, cut to the totals and the rows that the text discusses.

.. list-table:: ddu_top, hold buffers of the last stage by the endpoint behind them and the scenes where its hold slack is least (cell-account-3)
   :header-rows: 1

   * - Endpoint
     - Hold buffers
     - Chains
     - Endpoints
     - Least slack (ps)
     - Least at fast, every mode
     - Least at fast, func and mbist
     - Least at fast, func and shift
   * - scan link
     - 145
     - 144
     - 144
     - 12.3
     - 145
     - 0
     - 0
   * - port
     - 74
     - 39
     - 39
     - 15.6
     - 74
     - 0
     - 0
   * - all
     - 1,675
     - 1,148
     - 1,211
     - 12.3
     - 1,671
     - 3
     - 1

.. list-table:: ddu_top, power at the workload's activity by group, from the sign-off's power table (cell-account-3)
   :header-rows: 1

   * - Group
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
     - Share
     - Sign-off's figure (mW)
   * - clock network: tree buffers, clock gates and muxes, with the clock nets
     - 1,119
     - 2.280
     - 2.558
     - 0.001
     - 4.839
     - 2.7%
     - 4.839
   * - registers
     - 12,414
     - 7.230
     - 0.875
     - 0.007
     - 8.112
     - 4.5%
     - 8.112
   * - combinational logic
     - 27,961
     - 2.260
     - 6.850
     - 0.030
     - 9.141
     - 5.0%
     - 9.141
   * - combinational: design repair
     - 4,315
     - 0.694
     - 2.637
     - 0.008
     - 3.339
     - 1.8%
     - 
   * - combinational: setup repair
     - 4,514
     - 0.674
     - 2.349
     - 0.012
     - 3.035
     - 1.7%
     - 
   * - total
     - 196,654
     - 20.360
     - 10.304
     - 0.296
     - 181.878
     - 100.0%
     - 181.878 (power_mw)

Against cell-account-2, the top's logic takes 22.1 mW against 22.9 mW: the registers 8.11 mW against 8.36 mW and the combinational logic 9.14 mW against 9.68 mW, of which the design and setup repair buffers 6.37 mW against 6.83 mW; the clock network is unchanged at 4.84 mW. The block's 181.9 mW meets release 1.1's 182 mW; 132.6 mW of it are the 22 SRAM macros and 49.3 mW the logic of the top and the four banks. The scan links take 145 hold buffers and the port paths 74, with the 424 port delay cells and 65 patch delay cells of the eco on top (2,164 in all, as ``make targets`` counts them).
