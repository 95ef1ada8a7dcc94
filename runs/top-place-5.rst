top-place-5
===========

The top placed on the routed bank views with the flow as it stood gave WNS -947 ps and 21,114 tracks of overflow. The worst path ran through 30 repair buffers stacked at the edges of the east column's region and in the band. Buffers that repair puts inside a logic region belong to no region, and the legalizer keeps every such cell out of all regions, so each was thrown to a region's edge. The flow now adds every cell that stands inside a region, and belongs to none, to that region before each detailed placement, which took placement to -170 ps. The rest came from the idle scan inputs on the south edge and from payload stage 1, whose region of 10.6 um across the whole band height was crossed by the band's long nets. That region is now sized at 30%, which widens it to 16.2 um, and placement met timing at +50.6 ps, later +27.3 ps on the final settings.
