top-place-stub
==============

The first placement of the top, on stand-in bank views (74 x 195 um, pins on M5 along the north edge, a fixed clock-to-output of 140 ps), since the bank flow did not write its views yet. Placed WNS was -36.0 ps. Three faults were found and mended on the way. The plain test clock mux let ``clk`` reach the ``pclk`` registers (-3.3 ns), which ``set_sense -stop_propagation`` on the registers behind the mux now cuts in each mode. The result FIFOs, placed over the banks, sent their head and pop across the band and back (-589 ps), and now stand in the east column. Hash and dispatch were far apart, so the stall and credit loop crossed the die (-360 ps), and both now sit in the centre region.
