hold-repair-1
=============

Hold is repaired once behind the tree, in the clock tree stage of each level with propagated clocks at the slow and the fast corner, and the bank's global route no longer repairs it. With the repair at global route left out, the bank's final layout missed hold at one input register, ``dsp_set_q[7]`` behind ``dsp_set[7]``, by 4.1 ps at FF and 8.7 ps at SS: its leaf came 24.6 ps after the register that the port budgets refer to once the tree was routed. Each level now ends with an eco on its routed layout (``flow/common/eco.tcl`` as stage ``5_3_eco`` of the bank, ``flow/ddu_top/eco.tcl`` as stage ``14_eco`` of the top), which repairs hold on the extracted wires and routes the changed nets again, as the top's already did.

The eco's guard band comes from the gap between the flow's timer and sign-off on hold at FF, which flow-timing-1 measured at 0.4 ps on top-route-4, plus an allowance of 1.6 ps for the nets that the eco itself routes again, so ``eco_hold_margin`` is 2 ps at both levels, where release 1.0 held every endpoint 8 ps above its check. The specification's 8 ps of hold uncertainty stays in the constraints, so the guard band comes on top of it.

.. list-table:: Hold buffers by stage
   :header-rows: 1

   * - Level, run
     - Clock tree stage
     - Global route
     - Eco
     - Final (``hold*``)
     - Hold at FF, final (flow)
   * - ``ddu_bank``, bank-signoff-5
     - 2,555
     - 1,175
     - none
     - 3,730
     - +8.4 ps
   * - ``ddu_bank``, bank-route-6
     - 1,010
     - none
     - 91
     - 1,106
     - +7.2 ps
   * - ``ddu_top``, top-route-5
     - 4,148
     - none
     - 3,951
     - 8,099
     - +10.6 ps
   * - ``ddu_top``, top-route-6
     - 1,616
     - none
     - 697
     - 2,356
     - +7.3 ps

The repair uses the kit's delay cells (HB1 to HB4) beside the buffers, as before. The bank's eco found one endpoint under its check and padded the endpoints within 2 ps of it with 91 cells. Before its repair the eco's own report of the bank, taken with the constraints read after a new extraction in the session, read hold 30 ps worse than the final stage's report of the filled layout. The repair itself found one endpoint short, so the report and the repair did not agree in that session; the final stage and sign-off agree with each other.
