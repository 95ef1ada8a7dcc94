top-grt-1
=========

The top through its clock tree and global route, on the routed bank views. The band's share of the M4 and M6 tracks went from 70% to 55%: 1,412 tracks of overflow at 70%, 298 at 60% and 183 at 55%, all within the real tracks, which grew the die to 400.8 x 273.0 um. The tree builder uses the larger clock gates and clones them, which brought the skew from 277 to 202 ps, while a skew bound of 30 ps made it worse. ``repair_design`` after global route buffered over 20,000 nets to sharpen edges over the banks and took setup from -241 to -1,695 ps, so it is left out of the route stage.

.. list-table::
   :header-rows: 1

   * - Figure (func mode)
     - Placement (ideal clocks)
     - Clock tree
     - Global route
   * - setup WNS / TNS at SS (ps)
     - +27.3 / 0
     - -8.4 / -54.6
     - -0.6 / -1.9
   * - hold WNS at SS / FF (ps)
     - -4.5 (ideal)
     - +12.8 / +9.4
     - +13.9 / +2.5
   * - cells, SLVT share
     - 42,499, 5.2%
     - 46,831, 6.8%
     - 48,718, 7.4%

The clock latency budget is not met. At SS the port registers are clocked at 640 ps against about 200 ps, and the bank-edge registers 81 to 106 ps after the registers inside their banks, since the tree builder clocks each bank early by its insertion delay and the other registers wait for it. Fifteen slews still fail at global route, on ``test_mode`` (737 ps at the port and up to 1,259 ps at the banks' pins, against 320 ps) and at two gates of the reset synchronizers. The remaining overflow lies at x = 220 to 235 um, where the AXI engine and the write chain over bank 2 meet the east edge of the centre region. The worst path in a trial at 60% was the allocator's four-request walk (``u_allocator.room_small_q[3]`` to ``room_small_q[1]``, 24 gates and 832 ps of cells at SS), which is logic depth for the RTL. Detailed routing was not started.
