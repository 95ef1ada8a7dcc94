bank-signoff-1
==============

The first whole sign-off of the routed bank passed drc, lvs, routing, placement, grid, macros, crossings, sdc, constrained, exceptions, slack and clocks, and failed equivalence, the RTL check and gate simulation:

.. code-block:: text

   FAIL equiv   macros: 3 of 695 macro inputs differ: u_key1.u_macro/clk, u_key0.u_macro/clk, g_key2.u_key2.u_macro/clk
   FAIL gatesim every final-netlist run: "second handle 8 (first 2) for a key of place 205"

The nearest leaf to three SRAM clock pins lay behind a clock gate, so those macros ran on a gated clock. A leaf now qualifies only if the plain ``clk`` net feeds it through buffers alone. An earlier timing run had also failed one slew by 0.1 ps on the buffer tree of ``scan_en`` and ``test_mode``, which the flow's timer saw as constant, and repair now frees those controls while it runs.
