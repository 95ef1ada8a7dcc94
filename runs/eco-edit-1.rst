eco-edit-1
==========

The first ECO of revision 2 on release 1.1's routed top (commits 5941bcc and f0b72ed). Every source of the pointer load was taken from its register by name, including the datapath's idle terms: ``idle_q`` and ``u_ingest.ready_q`` some 190 um west of the register decode, ``busy_q`` of the four banks along the band, and the select registers of the two top memory controllers, 170 um east. The edit added 65 cells, and the placement repair of the changed nets buffered the long ones with 9 buffers, so 74 cells were added and 143 nets routed again (2,779 um of global route).

.. code-block:: text

   [INFO RSZ-0034] Found 6 slew violations.
   [INFO RSZ-0037] Found 4 long wires.
   [INFO RSZ-0038] Inserted 9 buffers in 6 nets.
   frozen: pass ports, pins, pin_order, outline, clock_tree, placement: 0 changes
   figures: cells_added=74 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=247

Timing held: setup +32.8 ps at SS and hold +6.5 ps at FF in func (release 1.1: +30.6 ps and +6.5 ps in the same reports), and equivalence with the synthesis of the patched RTL passed. Two things were wrong with it. A whole global route of the final placement with the top's settings overflowed by 85 tracks, against 80 for release 1.1's final placement, so the ECO's target of no more overflow than release 1.1 was missed. And five of the nine buffers stood in front of loads of release 1.1, three of them scan inputs (``u_ingest.stage_valid_q``, ``u_ingest.stage_q[166]``, ``g_chain[1].u_axi_node.permit_q``), on paths that the report of paths into the changed registers did not time (design review row 33). Those paths met timing when timed from their registers (the shift hold at FF from ``idle_q`` to ``stage_q[166]`` rose from 15.0 to 53.0 ps).

The register decode of release 1.1 already receives those terms, as ``dp_idle``, the banks' idle and the BIST's idle, so eco-edit-2 takes these nets instead.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-edit-1
     - eco-edit-2
   * - cells added
     - 74 (65 and 9 buffers)
     - 64
   * - nets routed again (edit, sign-off count)
     - 143, 247
     - 127, 151
   * - global route of the edit
     - 2,779 um
     - 1,493 um
   * - whole global route of the final placement (release 1.1: 80)
     - 85 tracks
     - 77 tracks
