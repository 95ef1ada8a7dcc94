bank-route-1
============

The first clock tree put the SRAM clock pins, taken off the net for the build, back on the ``clk`` port net. Five 25 fF pins behind the port's driver gave the root a slow edge, and every register came late (793 ps of skew, setup -824 ps). Each SRAM clock pin now has a buffer of its own beside the nearest leaf of the register tree, which brought the skew to 26 ps and the port registers to 13.7 ps from the mean. Hold repair of the SRAM inputs (about 700 pins that need 50 ps) and of the direct scan links took 4,165 buffers with the platform's cells and 2,590 once the delay cells were freed for hold repair alone.
