top-place-3
===========

The data register was made to load whenever it is free. WNS fell to -297 ps, at a bank's ``scan_in`` (the top's scan input crossing a channel from the south edge, timed in func mode at 40% of the period), then on the idle flag ``quiet_q`` (-165 ps) and ``release_q`` (-132 ps). The change was reverted.
