region-utilization-1
====================

``make targets`` judges each logic region of the top by its start utilization at the floorplan (its cells after scan substitution and the taps inside it, over its rows; ``flow/ddu_top/region_report.tcl`` on ``4_scan_swap.odb``) against 46% +- 5 points, and only reports the figure after placement, where repair is counted. Payload stage 1 had been sized at 30% so that its region would leave the band's long nets more tracks. On the same tree and flow (clock-tree-1, D against F), sizing it at 46% like the other regions lowered the global route's overflow from 228 to 171 tracks, so the wider region had not been the long nets' relief; it is now sized at 46% (0cd2029).

.. code-block:: text

   d97df9f:      payload1  192.5 um2 in 642.7 um2  29.9%   after placement 35.3%
   top-route-4:  payload1  192.5 um2 in 420.5 um2  45.8%   after placement 56.3%
   PASS utilization_top 9 logic regions at a start utilization of 45.2% to 47.1% (limit 41% to 51% each)

After placement payload stage 1 holds 56.3%, the most of any region, because hold and eco buffers gather behind ``pay_in`` (cell-growth-2). The same run's ``sram_read_top`` item reads the top's final netlist: ``320 read data bits of 1 fakeram7_64x256, 1 fakeregfile_128x64 reach 320 flop D pins`` through buffers only, and its bad case, a scan cell and an AND-OR mux in one read path, fails with ``u_patch_ram.u_macro/rdata_out[1]: _200_/B1 (AO22x1_ASAP7_75t_R)``.
