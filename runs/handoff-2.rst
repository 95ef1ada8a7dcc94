handoff-2
=========

``make handoff`` on the layouts of bank-signoff-5 and top-route-4. Without a driver at the ``clk`` pin the top's tree reaches its registers at a mean of 463.7 ps at SS, 335.0 ps at TT and 262.4 ps at FF, with a spread of 43.7, 32.7 and 26.2 ps (``ddu_top_insertion.rpt``), and the banks' pins at 157.6 to 163.2 ps at SS. The view check passed at SS and FF, every interface within 2.2 ps of the routed block without the credit for shared clock path. The payload and AXI outputs, which missed their budgets by 20.9 and 25.2 ps outside the block on the layout of d97df9f (handoff-1), now meet them by 71.4 and 48.1 ps at SS by the block's own view, since the port registers lie within 16 ps of the mean:

.. code-block:: text

   corner  interface  check  block   block_no_crpr  view    difference  verdict
   SS      payload    setup  73.6    73.6           71.4    -2.2        ok
   SS      axi        setup  49.9    49.9           48.1    -1.8        ok
   SS      scan       setup  47.3    31.8           29.8    -2.0        ok
   FF      patch      hold   14.4    7.5            7.3     -0.2        ok
   view check: PASS

The LEF check and the scan description (20 chains: four of the top of 3,102 and 3,103 flops, two of them inverted, and sixteen of the banks of 1,643, all inverted) passed as in handoff-1.
