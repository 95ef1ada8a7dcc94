eco-repair-trial-1
==================

A trial of the repair stage's branch for a short path, which had never run because no changed path of revision 2 was short of release 1.1's eco margins (eco-repair-1). The committed repair stage (unchanged since b58ae9c) was run on a copy of revision 2's filled layout and changed-net list, with a copy of the top's settings in which the eco margins are raised from 5 ps to 100 ps of setup and from 2 ps to 70 ps of hold, above the changed paths' 74.7 ps at SS and 51.6 ps at FF. The final stage of the top's flow then extracted and reported the result, and the changed registers' paths were timed one corner a session as ``make eco-paths`` times them. Everything was written under ``build/eco_trial`` (commit 24f5962)::

    export NUM_THREADS=4
    make eco-repair-trial

With the raised margins, 4 of the 12 scene checks are short (setup 74.7 ps in func at SS, hold 51.6 ps in func and shift and 65.6 ps in mbist at FF), so the branch runs. Run with the committed settings but for the margins (``ECO_TRIAL_DISPLACEMENT_UM=``), it stops after both repair calls, at the placement of the new cells:

.. code-block:: text

   [INFO RSZ-0032] Inserted 116 hold buffers.
   [WARNING GRT-1347] This repair removed the detailed wires of 57 net(s) that it changed. Run detailed_route to wire them again.
   Error: repair.tcl, 70 can't read "::eco_max_displacement_um": no such variable

``place_new_cells`` reads ``eco_max_displacement_um``, which only the edit stage sets. The trial's settings therefore give it the edit's 30 um, and with that the branch ran to a routed layout in 1.6 minutes (3.5 minutes with the final stage and the path reports).

Repair and route
----------------

The setup call found 333 endpoints under 100 ps, most of them release 1.1's own paths at down to 30.6 ps, whose cells and nets are held. It took back every step and changed nothing, so the setup repair of a short path is still untried. The hold call found 19,485 endpoints under 70 ps and inserted 116 cells (53 HB1xp67, 11 HB2xp67, 26 HB3xp67, 20 HB4xp67 and 6 BUFx2), all between x = 185.5 and 224.3 um and y = 219.2 and 232.7 um. No cell was resized, and no start cell moved:

.. code-block:: text

   eco: 4 scene checks of the changed paths are short of the margins
   eco: start cells moved 0, resized 0, removed 0
   eco: 243 nets routed again
   [INFO DRT-0199]   Number of violations = 57.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   drc: no routing rule violation in build/eco_trial/ddu_top/reports/4_repair_drc.rpt
   drc: no routing rule violation in build/eco_trial/ddu_top/reports/15_final_drc.rpt

The incremental detailed route cleared its markers in five iterations (57, 21, 10, 2, 0) in 2.9 s, and the final stage's rule check is clean. The final stage misses setup, so ``make eco-repair-trial`` fails, and the trial stays a listed miss:

.. code-block:: text

   CHECK FAILED: slack under its floor in build/eco_trial/ddu_top/reports/15_final_summary.rpt
     func_slow: setup -7.3 ps, under 0.0 ps
     mbist_slow: setup -7.3 ps, under 0.0 ps

The two failing paths start at the clock domain's synchronized reset (``u_control.u_clk_reset_sync.assert_sync[1]``) and end at the patch queue's clock gate ``g_slot[6].u_tag_gate`` (-7.3 ps) and at ``u_bank2/rst_n`` (-5.7 ps). Both run through two of the new cells (``hold66015`` and ``hold65900``, 121 to 131 ps at SS), which the hold repair put between the reset gate and release 1.1's reset tree. The reset net is a changed net because the edit's idle term takes a pin on it. A comparison of the components and nets of revision 2's and the trial's DEFs shows that 91 of the 116 cells stand ahead of loads of release 1.1 on 32 such shared nets, most of them scan links (``SI``) of the control and allocator registers, whose own hold in shift at FF lies under the trial's 70 ps. Only 25 serve the changed registers' D pins and the edit's value nets alone.

Nets routed again
-----------------

The stage routed 243 nets again: the 116 nets of the new cells and all 127 nets of the edit's list. Of those 127, the repair changed the pins of 57. The other 70 kept their pins but each carries one of the edit's 64 cells, which ``place_new_cells`` places again as new (every cell outside the start list is re-placed from the mean of its neighbours). All 64 moved, by up to 4.7 um and 1.8 um on average, so none of the 127 nets kept its route. The detailed router also re-laid parts of 48 held nets of release 1.1 beside them, with their pins unchanged.

.. list-table:: Revision 2 against the trial (flow's reports; changed registers from the path reports, least over the modes)
   :header-rows: 1

   * - Figure
     - Revision 2 (eco-edit-2)
     - Trial, committed repair stage
     - Trial, release 1.1's nets held (copy)
   * - cells added by the repair, resized, start cells moved
     - 0, 0, 0
     - 116, 0, 0
     - 30, 0, 0
   * - edit cells placed again, nets routed again by the stage
     - 0, 0
     - 64, 243
     - 62, 157
   * - held nets partly re-laid by the router
     - n/a
     - 48
     - 41
   * - setup at SS into ``pointer_q``, ``consumed_q``, ``ack_rdata[1:0]`` (ps)
     - 74.7, 95.0, 112.7
     - 21.4, 47.4, 92.3
     - 25.8, 58.6, 77.6
   * - hold at FF into the same (ps)
     - 51.6, 88.2, 65.6
     - 66.8, 96.2, 79.5
     - 71.4, 96.4, 79.5
   * - top's setup at SS, hold at FF (ps)
     - +30.6, +4.8
     - -7.3, +4.9
     - +25.8, +4.8
   * - cells at the final stage, cell area
     - 41,558, 7,343.9 um2
     - 41,674, 7,352.5 um2
     - 41,588, 7,345.8 um2

Against the trial's margins, no changed register reaches 100 ps of setup at SS after the repair, and ``pointer_q`` stays under 70 ps of hold at FF (66.8 ps). The hold call is given no setup margin, so its cells took the setup of ``pointer_q`` from 74.7 ps down to 21.4 ps.

Causes and fixes
----------------

Four faults of the repair stage's branch were found. None was fixed in the committed scripts.

* ``eco_max_displacement_um`` is set by the edit stage alone, so the branch stops at the placement. It should move to the eco section of the top's settings.
* ``hold_start_design`` frees every net of the changed list, and that list also holds release 1.1's nets that only gained a pin of a new cell. Since ``repair_timing`` works on the whole design, it repairs release 1.1's own endpoints through those nets. The branch should hold every net that the edit did not create (``eco_net_*``). This was tried on a copy of the stage under ``build/eco_trial/fix`` with the trial's commands. That run added 30 hold cells, all on the edit's own nets, and routed 157 nets with no rule violation. The top's worst paths outside the changed registers kept revision 2's slack (+30.6 ps of setup at SS, +4.8 ps of hold at FF), the top's worst setup became +25.8 ps at ``pointer_q[3]``, and every changed register reached 71.4 ps of hold or more at FF.
* The hold call should take ``-setup_margin $eco_setup_margin``, because its cells take the setup of the changed paths below the setup margin even when only the edit's nets are free (25.8 ps in the copy). This change was not tried.
* ``place_new_cells`` places the edit's cells again with the repair's own, so the stage routes every net of the edit again. It should place only the cells that the repair added, with the edit's cells locked like the start cells, and take the wires off only the nets whose pins changed or that lost them.

Not run: the sign-off configuration of revision 2 on the trial's layout (frozen table, sign-off timing and DRC), flat timing and the gate-level runs. The setup repair of a short path stays untried, because the margin that made a changed path short also lay above release 1.1's worst held paths, and the repair changed nothing. The trial's check that a start cell moved was seen to refuse a report with ``start cells moved 1``. The settings check refuses a setup margin equal to the committed one (``ECO_TRIAL_SETUP_MARGIN=5``: the settings differ in 2 lines). With margins of 6 ps and 3 ps no check is short, and the trial fails with ``no changed path is short of the trial's margins, so the branch did not run``.
