bank-route-2
============

Global route had no overflow (setup +76.8 ps, hold +12.5 ps), but the detailed router refused at once:

.. code-block:: text

   No access point for u_meta.u_macro/rd_out[0] (fakeram_256x128). 1335 pins have none

The SRAM pins are 24 nm squares on M4, and the macros stood on the row grid, which left each pin 21 or 24 nm off the nearest M4 track. The floorplan now puts each macro's y on a multiple of 0.048 um, and global placement became routability driven, which also removed 2 tracks of overflow at the corner of a pin column. Placed WNS with ideal clocks moved from +16.9 to -8.8 ps, which the tree's repair recovers. The first GDS stream then lost every signal via with only a warning, because the layer map named the LEFs by relative paths, and the stream script now fails when no via of the technology LEF reaches the layout.
