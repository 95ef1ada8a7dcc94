scan-order-1
============

Chains were stitched by place after the first global placement, before the clock tree existed, so consecutive flip-flops of a chain mostly hung on different leaves. On the routed layouts of release 1.0, 9,950 of the top's 12,406 scan links joined two leaves, and the 4,195 of those that were buffered carried most of the top's hold buffers (cell-account-1: 5,291 hold buffers end on scan inputs at the top and 2,573 in the bank).

``flow/common/scan_order.tcl`` now orders the chains again behind the tree, in the clock tree stage of both levels before any timing repair. It traces each chain from its scan input, keeps its first and last flip-flop, its length and its ports, and keeps each synchronizer's first stage just ahead of its second. The flip-flops between are grouped by leaf, and the groups are taken in turn, the nearest leaf next, where a leaf clocked later than the one before costs ``scan_order_skew_weight`` µm for each picosecond of the fast corner's arrival in ``shift``. Inside a leaf the nearest flip-flop comes next. The chain stitching report, and with it the scan description, is unchanged: the lengths and the two ends of every chain stay, so the scan shift simulations trace the new order from the netlists as before.

.. list-table:: Leaf crossings and scan link wire (centre to centre), before and after the ordering
   :header-rows: 1

   * - Level
     - Crossings before
     - Crossings after
     - Link wire before (µm)
     - Link wire after (µm)
     - Hold buffers of the clock tree stage
   * - ``ddu_bank`` (bank-route-6)
     - 4,731
     - 553
     - 15,087
     - 19,281
     - 1,010 (2,555 in bank-signoff-5)
   * - ``ddu_top`` (top-route-6)
     - 9,891
     - 1,074
     - 65,010
     - 27,165
     - 1,616 (4,148 in top-route-4)

At the top the links also got shorter, because the stitching's 20 µm lanes ran up and down the die's height. In the bank they got 28% longer. With a skew weight of 4 µm/ps the bank's last global route ended 4 tracks over the adjusted capacity (6 at the first route), with 1 µm/ps and the same placement it ended clean, so the bank uses 1 and the top 4. The split of the final hold buffers by endpoint kind is in cell-account-2.
