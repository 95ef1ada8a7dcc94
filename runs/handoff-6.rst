handoff-6
=========

``make handoff`` in the working copy on the layouts of top-route-12 and spares-bank-1, at ``NUM_THREADS=8``, in 1.8 minutes. It wrote the views of release 1.1's bank and of the top before its spares into ``build/handoff/`` and those of the spared levels, which release 1.4 delivers, into ``build/handoff/spares/``.

The spared top's abstract is byte for byte the unspared top's (399.492 x 273.780 µm, the supply pins on M9 alone), the spared bank's is release 1.1's, and the scan descriptions of both spared levels equal those of the unspared layouts, since no spare flip-flop joins a chain. The top's Liberty views agree with the routed spared top within 2.0 ps:

.. code-block:: text

   corner  interface  check  block   block_no_crpr  view    difference  verdict
   SS      axi        setup  85.7    69.4           69.1    -0.3        ok
   SS      scan       setup  46.2    26.7           26.3    -0.4        ok
   FF      payload    hold   16.4    16.4           16.1    -0.3        ok
   FF      axi        hold   18.8    15.6           15.1    -0.5        ok
   FF      apb        setup  5634.0  5634.0         5632.0  -2.0        ok
   view check: PASS

By its own view every interface keeps the 24 ps of setup at SS and 13.5 ps of hold at FF of design review row 26, the least being 26.3 ps of setup (scan) and 15.1 ps of hold (AXI). Release 1.1's Liberty view of the bank still describes the spared bank's ports within the check's tolerance.

The clock insertion delay of the spared top's views, from the ``clk`` pin to the register clock pins, midway between early and late arrival, is 456.8 ps at SS, 332.0 ps at TT and 260.9 ps at FF, with a skew of 41.0, 32.9 and 29.6 ps.
