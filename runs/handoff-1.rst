handoff-1
=========

``make handoff`` on the bank of bank-signoff-4 and the top rebuilt at d97df9f, whose final reports equal those of top-route-3. It wrote every view of both levels to ``build/handoff/`` in 1 minute 32 seconds on 4 threads, with a peak of 0.9 GB, the routed layouts being built already. The top's timing views and the constraints of each mode took about 10 seconds a session.

Both view checks passed, and both abstracts matched their netlists and final DEFs:

.. code-block:: text

   lef check: ddu_top 400.788 x 274.32 um, 1661 signal pins as in the netlist and the layout, supply pins on M9, blockages on M1 M2 M3 M4 M5 M6 M7 M8
   lef check: ddu_bank 79.974 x 204.93 um, 382 signal pins as in the netlist and the layout, supply pins on M6, blockages on M1 M2 M3 M4 M5 M6
   scan description: ddu_top, 20 chains of 1643 to 3103 flops, 38698 in all, in build/handoff/scan_chains.txt
   view check: PASS

The top's own view agreed with the routed top within 0.6 ps at SS and 2.2 ps at FF, and the bank's within 0.4 and 1.4 ps, once the routed block was counted without the credit for the clock path shared with the reference register. With that credit, as sign-off counts it, the block's output interfaces read better by up to 52.8 ps:

.. list-table:: ddu_top, worst port slack of the outputs' interfaces at SS in ps (``build/handoff/view_check.rpt``)
   :header-rows: 1

   * - Interface
     - Sign-off's count
     - Without the shared clock path
     - By the view
   * - payload
     - 14.1
     - -20.9
     - -21.5
   * - AXI
     - 27.6
     - -25.2
     - -25.8
   * - scan
     - 28.3
     - 13.8
     - 13.5
   * - patch (hold)
     - 74.5
     - 66.5
     - 66.4

The scan shift simulations of the routed bank and of the routed top with the banks passed every chain against the new description (``make scan-sim-routed``, ``make scan-sim-top``), and both crossed-chain selftests and the new one with a wrong description failed as intended. The top's SS view read against the FF libraries missed the routed top by 270.7 ps of setup on the field interface, and the check refused it (``make handoff-view-selftest``). The payload and AXI outputs remain short of their budgets outside the block, which no check fails yet, and the views were not tried in a chip's own flow.
