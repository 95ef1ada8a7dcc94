handoff-3
=========

``make handoff`` on the layouts of bank-signoff-5 and top-route-5. The scan description, the top's LEF abstract, its insertion report, its ``func`` constraints and the bank's view check are identical to those of handoff-2. The view check passed at SS and FF, every interface within 2.2 ps of the routed block without the credit for shared clock path, and the patch interface's hold at FF rose from 7.3 to 16.5 ps by the view:

.. code-block:: text

   corner  interface  check  block   block_no_crpr  view    difference  verdict
   SS      patch      setup  61.3    61.3           59.4    -1.9        ok
   SS      patch      hold   57.8    57.8           55.9    -1.9        ok
   SS      scan       setup  47.3    31.8           29.8    -2.0        ok
   FF      patch      hold   16.8    16.8           16.5    -0.3        ok
   FF      axi        hold   22.6    15.7           15.3    -0.4        ok
   view check: PASS

With 24 ps of setup at SS and 13.5 ps of hold at FF charged for the chip's own variation (design review row 26), every interface meets by the view: the least margins are 5.8 ps of setup (scan) and 1.8 ps of hold (AXI).
