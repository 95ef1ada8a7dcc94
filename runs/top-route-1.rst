top-route-1
===========

The first detailed route of the top (flow of the time, before 197fb96), taken to its final reports and a first whole sign-off run on them. Drc, lvs, grid, routing, power, equiv, rtl, corners, parasitics, sdc, constrained, macros, coverage and bench passed. The failures and what was done about each:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Done
   * - gatesim
     - a bank assertion fired while the gate-level top came out of a random power-up state, before the first reset had reached the bank's registers
     - the design's assertions wait until the first reset has acted (d278f6d)
   * - structure, crossings
     - the bank scan chains did not reach ``scan_out[19:4]``; the crossing entries named registers that synthesis had renamed
     - RTL fix (9c2edb7) and the sign-off configuration's crossing entries
   * - exceptions
     - ``set_sense`` behind the plain test clock mux
     - the mux is now made of kit cells that case analysis cuts (9c2edb7), and the ``set_sense`` lines are gone
   * - clocks
     - clock-pin slew at TT above 60 ps
     - see top-route-2 and top-cts-trials
   * - ir
     - the top's VDD drop above 2% at the register file
     - denser M5 straps, then M6 straps, over the SRAMs (197fb96)
   * - levels, record
     - no recorded bank run on the same RTL, no recorded top figures
     - bank-signoff-4, then the top's recorded run
