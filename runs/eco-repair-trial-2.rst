eco-repair-trial-2
==================

The repair stage's branch for a short path, mended after eco-repair-trial-1 (commit 09cab88), was run again as that trial runs it. The stage worked on a copy of revision 2's filled layout and changed-net list with the eco margins raised to 100 ps of setup and 70 ps of hold, then the final stage extracted and reported the result and the changed registers' paths were timed one corner a session. Everything was written under ``build/eco_trial``::

    export NUM_THREADS=4
    make eco-repair-trial

The trial passed in 4.2 minutes. Its settings now differ from the top's in the two margins alone, since the stage sets the displacement limit itself.

Changes to the branch
---------------------

Each fault of eco-repair-trial-1 has its own change:

* The branch sets the edit's displacement limit of 30 um before it places the new cells.
* Every net is held from repair except the edit's own (``eco_net_*``), besides every start cell. Release 1.1's nets that only gained a pin of an edit cell are held with the rest.
* The hold repair is given the eco setup margin.
* Every cell of the filled layout is a start cell, the edit's 64 included, so ``place_new_cells`` places only the cells that the repair added and legalizes them with the edit's cells locked.
* The pins of every signal net are recorded before the repair. Afterwards the wires come off only the nets whose pins differ, together with any net that the repair left without wires although its pins are unchanged. The stage counts the latter, and there were none.

With the committed margins nothing is short and the branch does not run. The mended stage was run with the committed settings on a copy of revision 2's filled layout and changed-net list, by the router command and environment of the eco stage rule, under ``build/eco_trial/identity``. Its DEF and its list of new cells and changed nets are byte-identical to revision 2's ``4_repair`` outputs, and so is its report of the changed paths.

Repair and route
----------------

The same 4 of the 12 scene checks are short as in eco-repair-trial-1. The setup repair found 333 endpoints under 100 ps again and took back every step. The hold repair inserted 25 cells (19 HB1xp67, 4 HB2xp67 and 2 HB3xp67) between x = 188.2 and 201.4 um and y = 223.3 and 229.2 um. Of these, 24 stand ahead of the value inputs (A2) of the pointer multiplexers and one ahead of the D pin of ``ack_rdata[0]``. All 25 are on the edit's own nets. A comparison of revision 2's and the trial's DEFs shows no cell of revision 2 moved, resized or removed (fill aside), the 64 edit cells included:

.. code-block:: text

   eco: 4 scene checks of the changed paths are short of the margins
   eco: start cells moved 0, resized 0, removed 0
   eco: 45 nets routed again, 0 of them with unchanged pins
   cells listed as new: 64 by the edit, 89 by the repair
   drc: no routing rule violation in build/eco_trial/ddu_top/reports/4_repair_drc.rpt
   drc: no routing rule violation in build/eco_trial/ddu_top/reports/15_final_drc.rpt

The 45 nets routed again are the 25 output nets of the new cells and the 20 edit nets that gained a new cell's input. The incremental detailed route cleared its 2 markers in one iteration. Beside them the router re-laid only 2 nets whose pins did not change (``_16613_`` of release 1.1 and ``eco_net_load_n``), against 48 nets of release 1.1 in eco-repair-trial-1.

Timing
------

The final stage's worst slack equals revision 2's in all six scenes, and the trial's checks print each scene against revision 2's:

.. code-block:: text

   final: func_slow setup 30.6 ps, hold 26.1 ps against revision 2's 30.6 ps and 26.1 ps
   final: shift_fast setup 806.3 ps, hold 4.8 ps against revision 2's 806.3 ps and 4.8 ps
   changed: 9 groups at SS and 9 at FF within the trial's margins

Every changed register reaches the 70 ps hold margin at FF. Because the hold repair keeps the setup margin, its cells went ahead of the multiplexers' value inputs, whose setup paths have room, and none went on the load path. In the copy of eco-repair-trial-1, without that margin, 18 of its 30 cells stood ahead of ``pointer_q`` D pins, and the worst setup into ``pointer_q`` at SS fell to 25.8 ps.

Setup at SS stays under 100 ps at ``pointer_q`` (74.3 ps) and ``consumed_q`` (94.7 ps), which the repair cannot reach. Their worst paths run from ``u_ingest.ready_q`` through release 1.1's idle term and three buffers into the edit's AND4, AND5 and load inverter, all held. The only free nets on them are the edit's idle, load and load-inverse nets and the D nets, and the setup repair took back every move it tried there. Both figures are 0.3 to 0.4 ps under revision 2's. No new cell lies on those paths, but the new wires beside them add coupling (the load net goes from 12.61 fF to 12.65 fF at SS). The trial accepts a setup figure under the margin only where revision 2's was already under it, and then by at most 1 ps less (``ECO_TRIAL_SETUP_LOSS``).

.. list-table:: Revision 2 against the trials (flow's reports; changed registers from the path reports, least over the modes)
   :header-rows: 1

   * - Figure
     - Revision 2 (eco-edit-2)
     - eco-repair-trial-1, committed stage
     - eco-repair-trial-1, release 1.1's nets held (copy)
     - eco-repair-trial-2
   * - cells added by the repair, resized, start cells moved
     - 0, 0, 0
     - 116, 0, 0
     - 30, 0, 0
     - 25, 0, 0
   * - edit cells placed again, nets routed again by the stage
     - 0, 0
     - 64, 243
     - 62, 157
     - 0, 45
   * - nets with unchanged pins re-laid by the router
     - n/a
     - 48 of release 1.1 (and 70 of the edit)
     - 41 of release 1.1
     - 1 of release 1.1 and 1 of the edit
   * - setup at SS into ``pointer_q``, ``consumed_q``, ``ack_rdata[1:0]`` (ps)
     - 74.7, 95.0, 112.7
     - 21.4, 47.4, 92.3
     - 25.8, 58.6, 77.6
     - 74.3, 94.7, 112.8
   * - hold at FF into the same (ps)
     - 51.6, 88.2, 65.6
     - 66.8, 96.2, 79.5
     - 71.4, 96.4, 79.5
     - 75.7, 88.3, 73.2
   * - top's setup at SS, hold at FF (ps)
     - +30.6, +4.8
     - -7.3, +4.9
     - +25.8, +4.8
     - +30.6, +4.8
   * - cells at the final stage, cell area
     - 41,558, 7,343.9 um2
     - 41,674, 7,352.5 um2
     - 41,588, 7,345.8 um2
     - 41,583, 7,345.5 um2

Checks and what stays open
--------------------------

The trial fails when no changed path is short, when the repair adds no cell, when a start cell moves, changes or goes, on a routing rule violation, when the final stage misses setup or hold, when it is worse than revision 2's in any scene, or when a changed register is short of the margins as described above. Revision 2's final summary and path report at SS are copied into ``build/eco_trial/revision2`` for the last two checks. The final stage is compared with revision 2's over the whole design and not outside the changed registers alone. This is the stricter test, because revision 2's worst path of every scene lies outside them. Each new check was seen to fail on a bad copy of its inputs: a scene 0.1 ps worse in setup or hold, a scene missing, an unparsed line, an empty revision 2 summary or a missing file for the final stage, and for the changed registers ``pointer_q`` at 73.6 ps (floor 73.7 ps), ``ack_rdata`` at 99.9 ps of setup, 69.9 ps of hold, an unparsed line, a missing scene, an empty report at FF and a missing file. The count of new cells refused a repair list with the edit's 64 cells alone. The settings check refused a setup margin equal to the committed one (the settings differ in 1 line).

Not run: the sign-off configuration of revision 2 on the trial's layout, flat timing, equivalence and the gate-level runs. The setup repair of a short path still changed nothing. The changed paths that the margin made short run through held cells, and this trial gives no case in which setup repair on the edit's own nets gains anything.
