bank-place-80
=============

The bank widened to 80 um, which keeps 54% and gives a die of 79.97 x 204.93 um: upper logic columns of 9.2 um, lower ones of 22.2 um, a centre strip of 28.3 um. The top's die grows with it, to about 400 um wide. Placed WNS +16.9 ps, TNS 0, 22,317 cells with 3,611 taps, SLVT 1.3% of cells. The worst path is again ``capture_valid`` through the token count into ``entry_tokens[2]``:

.. code-block:: text

   capture_valid$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)     133.9  133.9 ^
   _31047_/Y (OA332x1_ASAP7_75t_R)                       82.0  215.9 ^
   _31053_/SN (FAx1_ASAP7_75t_R)                        106.3  386.8 v
   ...                                                              
   entry_tokens[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)             865.8 v
   library setup time                                   -30.4  882.6
   slack (MET)                                                  16.9

The SRAM paths keep +558 ps (inputs) and +620 ps (outputs) before the clock tree. The four chains hold 1,643 flops each.
