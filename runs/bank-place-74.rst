bank-place-74
=============

The first placement of the bank on its own floorplan, with the real RTL. The floorplan script sizes the bank from the netlist: 19,102 cells of 3,239 um2, 479 um2 more after scan substitution and 109 um2 of taps give 3,827 um2, which needs 7,088 um2 of placement area at 54%. With the five macros and their 2 um halos inside the core, a 74 um wide die must be 222 um tall, against the plan's 195 um. Held to 195 um, the starting utilization would be about 74%.

Timing met with room (+51.3 ps). The worst path runs from ``outcome_valid`` into the in-flight token count ``entry_tokens``, a chain of five full-adder cells. Global routing after placement had no overflow left, and the tightest spot (117%) lay west of the lower key macro, at its pin edge.

The upper row of macros left logic columns of only 3.2 um of rows beside each macro, too narrow for the hold buffers that the SRAM inputs will need. The next run widens the bank.
