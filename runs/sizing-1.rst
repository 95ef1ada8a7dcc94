sizing-1
========

With hold repaired to 2 ps instead of 8 ps above its check, the top of top-route-6 met sign-off's own checks in the flow's view, but the block's timing view gave two interfaces less hold at FF than the 13.5 ps that design review row 26 keeps for the chip's clock variation (``make handoff``, view check):

.. code-block:: text

   top-route-6   FF  payload  hold  block 8.3   no_crpr 8.3    view 8.5
   top-route-6   FF  axi      hold  block 25.4  no_crpr 10.7   view 10.5
   top-route-7   FF  payload  hold  block 16.0  no_crpr 16.0   view 14.1
   top-route-7   FF  axi      hold  block 27.2  no_crpr 16.4   view 14.4

The view gives a port path no credit for the clock path that its register shares with the reference register, which the flow's repair counts (14.7 ps on the AXI outputs). The top's eco now times each at-speed port at FF without that credit and puts an HB1 delay cell behind the input's port buffer, or ahead of the output's, where a port holds less than 15.5 ps, and a larger delay cell where one is not enough (``flow/ddu_top/port_hold.tcl``). In top-route-7 146 ports took an HB1, and none needed more. The least setup of any interface at SS by the view is 27.5 ps (scan), and the least hold at FF 14.1 ps (payload).

The same eco then moves low-threshold cells back to the regular flavour in rounds, at 100 ps and then 70 ps of setup slack or more on every pin, and takes back each cell of a round whose paths then keep less than 45 ps (``flow/common/thresholds.tcl``). ``repair_timing -recover_power`` had made no change of its own (design-repair-2).

.. code-block:: text

   thresholds: 1059 cells to the regular flavour at 100 ps of setup slack or more, 3305 taken back
   thresholds: 3 cells to the regular flavour at 70 ps of setup slack or more, 3490 taken back

.. list-table:: ``ddu_top``, final stage in the flow's extraction
   :header-rows: 1

   * - Figure
     - top-route-6
     - top-route-7
   * - cells (LVT, SLVT)
     - 41,770 (2,436, 2,323)
     - 41,916 (1,622, 2,075)
   * - SLVT share
     - 5.56%
     - 4.95%
   * - setup at SS, hold at FF
     - +69.5 ps, +7.3 ps
     - +47.4 ps, +10.6 ps

Most of a round is taken back, because the paths of the band share their cells and the first swap on a path uses up its slack. Leakage was 1% of the top's power in release 1.0 (cell-account-1), so the swap is a small part of the power saved. No cell was sized down beyond what the repairs themselves do, and the bank's cells were left as its flow sizes them (2.6% SLVT).
