top-place-4
===========

The same RTL as top-place-2 gave WNS -30.4 ps and TNS -87.5 ps, all on the allocator's ``room_small_q``. The spread between top-place-2 and this run, on equal RTL, is not explained yet and is to be looked at before the top is routed, as are the bank scan inputs' func-mode budget and the allocator's four-request walk. The global route after placement overflows horizontally in the band at x = 131 um, where payload stage 1 and the long band nets meet. Hold before the clock tree reads -4.3 ps, with ideal clocks.
