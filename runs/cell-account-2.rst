cell-account-2
==============

The tables of cell-account-1 on the layouts of release 1.1, bank-route-6 and top-route-10, with the sign-off outputs of bank-signoff-6 and top-record-2 (``make cell-growth SIZES_BUILD=<build> SIZES_RUN=cell-account-2``, 2 minutes on 4 threads). The layouts and their power are those that make-signoff-4 rebuilt.

The command writes the whole tables of both levels to ``build/sizes/ddu_top_growth.rst`` and ``build/sizes/ddu_bank_growth.rst``. The comparisons here keep the totals and the rows that the text discusses.

.. list-table:: Hold buffers (``hold*``) at the final stage by the endpoint behind them, release 1.0 (cell-account-1) against release 1.1
   :header-rows: 1

   * - Endpoint
     - ``ddu_top``, 1.0
     - ``ddu_top``, 1.1
     - ``ddu_bank``, 1.0
     - ``ddu_bank``, 1.1
   * - scan link
     - 5,291
     - 145
     - 2,573
     - 200
   * - all
     - 8,099
     - 1,744
     - 3,730
     - 1,106

The top's eco adds 553 port delay cells and keeps the 65 patch delay cells on top of its 1,744 hold buffers, 2,362 in all, which ``make targets`` counts. Scan links take 97% fewer hold buffers at the top (145 against the 500 of release 1.1's target) and 92% fewer in the bank. Every buffered endpoint binds at the fast corner, and all but three of them in every mode at once.

.. list-table:: Power at the workload by group in mW, from the sign-off's power tables
   :header-rows: 1

   * - Group
     - ``ddu_top``, 1.0
     - ``ddu_top``, 1.1
     - ``ddu_bank``, 1.0
     - ``ddu_bank``, 1.1
   * - clock network
     - 5.136
     - 4.841
     - 2.076
     - 1.949
   * - registers
     - 8.153
     - 8.357
     - 3.959
     - 3.976
   * - combinational logic
     - 11.524
     - 9.675
     - 0.920
     - 0.898
   * - of which design and setup repair buffers
     - 9.044
     - 6.827
     - 0.324
     - 0.267
   * - SRAM macros, Liberty and the limits' estimate
     - 12.574
     - 12.568
     - 29.980
     - 29.981
   * - total
     - 185.132
     - 182.660
     - 36.936
     - 36.805

The top's logic takes 22.9 mW, 1.9 mW less than in release 1.0 (24.8 mW), and each bank's 6.8 mW, 0.1 mW less. The block's 182.7 mW stays over release 1.1's 182 mW (``power_block`` in ``signoff/pending``): 132.5 mW of it are the 22 SRAM macros.
