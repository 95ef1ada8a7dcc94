top-place-1
===========

The top on the views of the placed bank (80 x 205 um), which CI now writes. The die grew to 400.8 x 259.2 um (1.55:1) with the wider bank and a band of 54.3 um, which the floorplan script derives from 1,310 nets across the worst channel at 70% of the M4 and M6 tracks. WNS -65.6 ps. The worst path ran from ``pat_ready`` at the east edge across the die to the ingest window's ``sent_q`` at the west end:

.. code-block:: text

   pat_ready (in)                      input external delay 423.0
   rebuffer1248/Y ... rebuffer16794/Y  sixteen buffers across the die   943.5
   u_ingest.sent_q$_DFF_P_/D                                            960.9
   slack (VIOLATED)                                                     -65.6

The next was the reassembler's handle compare behind its take (``null_q``, -52.8 ps). Fix in the RTL: the window learns of a sent patch from a register beside the patch port, and the counters' events come from the merge register a cycle later.
