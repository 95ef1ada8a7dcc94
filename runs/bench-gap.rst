bench-gap
=========

A variant of the bench whose source drops ``fld_valid`` for one cycle in every N cycles, whatever ``fld_ready`` does, found patches carrying the slot of the field three later, and then slots given twice. The cause was in the patch queue: each prefetch slot loaded the bypassed patch whenever any slot was bypassed in that cycle, so a read landing from the register file in the same cycle was replaced by the new patch. Each slot now decodes its own source (495e506), and the forwarding and stalls runs keep holes every third and second cycle.
