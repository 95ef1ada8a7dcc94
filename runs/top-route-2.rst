top-route-2
===========

The top to its ECO and final stages with the flow of 197fb96 before the SRAMs' M6 straps and without the clock leaves' diameter bound. Flow view at SS: setup -2.5 ps (output paths of ``m_axi_wdata``), hold +18.4 ps at SS and +8.4 ps at FF, 52,893 cells, SLVT 5.9%. A partial sign-off run (``--only`` structure, crossings, electrical, slack, clocks, ir, power) passed structure, crossings, electrical and slack (60 of 60 items), and failed:

.. code-block:: text

   FAIL clocks   clock-pin slew at typical 103.65 ps (limit 60), 860 pins
   FAIL ir       VDD 2.27% at u_patch_ram.u_macro (limit 2%); VSS passed; power 184.33 mW

Flat timing on this layout (``make flat-timing``) met setup by 6.8 ps at SS and hold by 7.9 ps in all six sessions, and the scan shift simulation of this routed top passed through all 20 chains. Both were run again on the final layout (top-route-3).
