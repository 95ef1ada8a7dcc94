eco-edit-2
==========

The ECO of revision 2 on release 1.1's routed top as it stands (commits cad9edd to 8836fc0; ``make eco-gds``, then ``signoff run signoff/ddu_top_eco.toml`` with ``--record``). It starts from release 1.1's final database and adds 64 cells by name and by query (Specification, Revision 2). The datapath's idle, the banks' busy and the BIST's busy come from the nets that release 1.1's register decode already receives (``_16598_`` behind its buffer ``net58686``, ``net55613`` and ``_16335_``), each proved by its truth table over its registers' values, so none of the long wires of eco-edit-1 is laid and the placement repair finds nothing to buffer.

Netlist changes: a NOR3 and a NOR2 decode a write of index 7, an AND5 and an AND4 gather the idle terms and ``rst_n``, an AND5 and an inverter give ``load`` and its inverse, 21 inverters, four AND5, an AND4 and an OR2 give the value with 1 for a write of 0, an AO22 stands ahead of each of the 21 ``pointer_q`` D pins and an AND2 ahead of each of the four ``consumed_q`` D pins, and an AND4, a NAND2, two inverters, an AND2 and an OR2 set ``ack_rdata[1:0]`` to 2 on a read of index 0. The cells lie within x = 186.2 to 204.0 um and y = 219.0 to 231.9 um, at the register decode and the allocator's pointer in the band's centre, at most 3.3 um from the mean of the cells that each joins (49.5 um in all). No flip-flop is added, so the clock tree and the chains are untouched.

.. code-block:: text

   PASS  frozen       6 of 6 items passed
           pass ports: 0 changes          pass pins: 0 changes      pass pin_order: 0 changes
           pass outline: 0 changes        pass clock_tree: 0 changes pass placement: 0 changes
   figures: cells_added=64 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=151
   PASS  equiv        6 of 6 items passed (12414 of 12414 registers' next states proved equal to the synthesised netlist)
   PASS  drc          3 of 3 items passed, 1936 s
   figures: ... power_mw=181.88 period_ns=0.941 setup_slack_ns=0.036779 hold_slack_ns=0.004149
   SIGNOFF PARTIAL ddu_top_eco (not signed off): 22 passed; not applicable: antenna, record

The edit's incremental global route lays 127 nets (1,493 um) with no overflow, and the detailed route ends with no violation. The repair stage finds every path through a new cell above release 1.1's eco margins, the least being 74.7 ps of setup at SS (``u_ingest.ready_q`` through the idle terms to ``pointer_q[19]``) and 51.6 ps of hold at FF (``access_wdata[7]`` to ``pointer_q[7]``), so it changes nothing. The function checks of the same configuration passed in a run of their own (bench, coverage, gate-level runs on the synthesis of the patched RTL and on the ECO's netlist, mutants; eco-bench-1).

.. list-table:: Release 1.1 (make-signoff-6 and its reports) against revision 2
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Revision 2
   * - sign-off setup at SS, hold at FF, every mode
     - +37.2 ps, +4.2 ps
     - +36.8 ps, +4.1 ps
   * - worst setup at SS, hold at FF into ``pointer_q``
     - +257.8, +63.0 ps
     - +74.7, +51.6 ps
   * - into ``consumed_q``
     - +163.5, +67.9 ps
     - +95.0, +88.2 ps
   * - into ``ack_rdata[1:0]``
     - +177.1, +51.1 ps
     - +112.7, +65.6 ps
   * - interfaces by the view, least setup at SS, least hold at FF
     - 27.3 ps (scan), 16.4 ps (field)
     - 28.2 ps (scan), 15.3 ps (field and AXI)
   * - cells at the final stage, cell area
     - 41,494, 7,337.9 um2
     - 41,558, 7,343.9 um2
   * - SLVT share at the final stage
     - 4.94%
     - 4.93%
   * - block power, IR drop of the top
     - 181.88 mW, 1.705%
     - 181.88 mW, 1.705%
   * - clock skew, port registers from their mean (sign-off)
     - 35.6 ps, 18.8 ps
     - 35.6 ps, 18.8 ps
   * - whole global route of the final placement, top's settings
     - 80 tracks
     - 77 tracks

.. list-table:: Setup and hold in ps by mode and corner: the top's own final timing and flat timing across both levels
   :header-rows: 1

   * - Mode, corner
     - Top, release 1.1
     - Top, revision 2
     - Flat, release 1.1 (make-signoff-6)
     - Flat, revision 2
   * - func, SS
     - 30.6, 26.1
     - 30.6, 26.1
     - 32.7, 26.1
     - 31.2, 26.1
   * - func, FF
     - 247.9, 6.5
     - 247.9, 6.5
     - 248.5, 6.5
     - 248.6, 6.5
   * - mbist, SS
     - 30.6, 26.1
     - 30.6, 26.1
     - 32.7, 26.1
     - 31.2, 26.1
   * - mbist, FF
     - 247.9, 6.5
     - 247.9, 6.5
     - 248.5, 6.5
     - 248.6, 6.5
   * - shift, SS
     - 673.1, 26.1
     - 673.1, 26.1
     - 673.1, 26.1
     - 673.1, 26.1
   * - shift, FF
     - 806.3, 4.8
     - 806.3, 4.8
     - 806.3, 4.8
     - 806.3, 4.8

The whole global route of both final placements is the project's own comparison (``make eco-route-check``), since the edit's incremental route counts only its own nets. Release 1.1's last global route of the flow, 67 tracks, was not repeated. By its views, revision 2 times the interfaces about 0.7 ps below the routed block, where release 1.1's views lay about 0.5 ps above, within the 5 ps that the view check allows. The repair branch of the repair stage has not been run on a short path (eco-repair-1).

The project's own checks of revision 2 were each seen to refuse a bad input once. The truth-table search refuses a function that no net computes (``eco: no net computes $r0 && $r1 of idle_q u_ingest.ready_q``) and finds ``net58686`` for ``dp_idle``, and the register query refuses a name that synthesis did not keep. ``make eco-route-check``'s overflow check fails the ECO's route against a bound of 70 tracks. The four-state run of the patched RTL fails when it expects revision 1's ID (``ID reads 44445502, expected 44445501``), and the BIST run of release 1.1's routed netlists fails when it expects revision 2's (``ID 44445501, expected 44445502``).
