rev3-edit-1
===========

Revision 3's metal-only change on the spared top of spares-top-1 (``make rev3-gds rev3-paths``, then ``signoff run signoff/ddu_top_rev3.toml --record``; Specification, Revision 3). The edit finds its sources by query: ``clear_start``'s inverted output ``_12298_``, the hold's end ``_27980_`` (``start_hold_q`` at 0), the banks' quiet ``net55613`` and the BIST's quiet ``_16335_``, the last three proved by their truth tables, and revision 2's gates ahead of ``ack_rdata[1:0]``, proved by the function of their inputs. It takes nine spares of clusters 0 and 2, the nearest to the register decode, and moves five pins of existing cells.

.. code-block:: text

   clear_over spare_c0_and2_0 AND2x2_ASAP7_75t_R A=_12298_ B=_27980_ Y=rev3_clear_over
   busy_any spare_c0_nand2_1 NAND2x1_ASAP7_75t_R A=net55613 B=_16335_ Y=rev3_busy_any
   window spare_c0_nor2_0 NOR2x1_ASAP7_75t_R A=rev3_clear_over B=rev3_busy_any Y=rev3_window
   ...
   eco_id_read/A from eco_net_id_read_n to rev3_status_read
   eco_id_bit_0/B from eco_net_id_read_n to eco_net_id_read
   eco_id_bit_1/B from eco_net_id_read to rev3_clearing_bit
   remap59875/A from _12298_ to rev3_clear_over
   eco_pointer_idle_control/D from _12298_ to rev3_clear_over
   equivalence: build/rev3/ddu_top/1_edit.v equals build/rev3/synth/ddu_top.v
   PASS  frozen       7 of 7 items passed (ports, pins, pin_order, outline, placement, base_layers, clock_tree: 0 changes)
   PASS  goals        cells_added 0, cells_moved 0, cells_removed 0, cells_resized 0 (at most 0 each),
                      nets_rerouted 33 (at most 500)
   PASS  equiv        12414 of 12414 registers' next states proved equal to the synthesised netlist
   PASS  rtl          12414 of 12414 registers' next states proved equal to the RTL
   SIGNOFF PASS ddu_top_rev3: 30 passed; not applicable: antenna, rebuilt, faults, record

The edit changed the pins of 24 nets, which alone lost their wires, and the incremental route moved nine more aside (33 by sign-off's count). The netlist was proved equal to the synthesis of revision 3's RTL before the route, netlist against netlist in seconds; the equivalence job against the RTL itself was stopped after eleven minutes on the whole top, undecided, and the same proof fails on the spared top's netlist at ``ack_rdata[0]`` (``make rev3-equivalence-selftest``). No path is short of release 1.1's eco margins: into the changed registers the least is 72.4 ps of setup at SS (``access_index[0]`` to ``ack_rdata``) and 42.6 ps of hold at FF (``bist_cycles``), and through the moved nets 25.5 ps of hold at FF in ``shift`` (``access_index[1]`` to a scan input).

A first edit tied revision 2's ID inverter to a spare tie net and took a spare inverter, and its changed-path check timed only the paths into the changed registers (design review rows 39 to 41); both were mended before the layout signed off here.

.. list-table:: The spared top (spares-top-1) against revision 3
   :header-rows: 1

   * - Figure
     - Spared top
     - Revision 3
   * - cells added, moved, removed, resized
     - n/a
     - 0, 0, 0, 0
   * - spares in use, nets routed again
     - none
     - 9, 33
   * - sign-off setup at SS, hold at FF, every mode
     - +37.2 ps, +4.1 ps
     - +37.1 ps, +4.1 ps
   * - flat timing across both levels, setup at SS, hold at FF
     - +33.1 ps, +4.8 ps
     - +32.7 ps, +4.8 ps
   * - interfaces by the view, least setup at SS, least hold at FF
     - 27.2 ps (scan), 15.9 ps (field and AXI)
     - 26.6 ps (scan), 15.9 ps (field and AXI)
   * - block power at the workload, IR drop of the top
     - 181.89 mW, 1.705%
     - 181.89 mW, 1.705%
   * - port register skew from their mean (SS)
     - 18.5 ps
     - 18.8 ps
   * - spare distance over the complete clusters
     - 25.4 µm, 49 clusters
     - 39.4 µm, 47 clusters (not judged with spares in use)

Flat timing, the scan shift of all 20 chains against release 1.1's description, the memory BIST of all 22 macros with its fault runs, the four-state run of revision 3's RTL (ID 0x4444_5503) and ``make rev3-targets`` (22 passed, ``cells_top`` and ``overflow_top`` open and listed, nine spares found in use and the rest still tied) pass on revision 3. ``make rev3-handoff`` writes its views, and its abstract and scan description equal the spared top's. The bench of revision 3 and its mutants are in rev3-bench-1.
