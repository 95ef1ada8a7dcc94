sizing-2
========

Release 1.1's third attempt at the block's power, after the buffers that wire-estimate-2, scan-order-1 and hold-repair-1 took out and the threshold recovery of sizing-1: cells with setup to spare go one drive smaller. Each trial rebuilt the top of make-signoff-5 (a89a6e6) on the same bank, and its power, slack and electrical checks ran by ``signoff run signoff/ddu_top.toml --only power,slack,electrical``; ``make handoff`` then timed the interfaces by the block's view. A cell goes down to the next smaller drive of its own function and threshold flavour (``flow/common/downsize.tcl``) in rounds at 100, 70 and 55 ps of setup slack on every pin of its, and goes back where its paths then keep less than the 45 ps of the threshold recovery, which covers the 40 ps of the functional SRAM paths and the 24 ps of the interfaces.

.. list-table:: ``ddu_top``, sizing trials on the layout of make-signoff-5
   :header-rows: 1

   * - Trial
     - Where and what
     - Cells smaller
     - Block power
     - Result
   * - A
     - eco on the routed layout, rounds at 100 and 70 ps, flip-flops included
     - 8,235
     - 181.96 mW
     - electrical failed: 15 pins over the 320 ps slew limit (336.6 ps) on the net of an inverter that the threshold recovery then moved to the regular flavour, a swap that had checked setup only
   * - B
     - A with a round at 55 ps, and both steps taking back a cell whose net then breaks a limit
     - 8,236
     - 181.92 mW
     - electrical failed: 3 pins over (353.7 ps) on the net of a flip-flop taken from SDFHx4 to SDFHx1, which the eco's own parasitics had kept under the limit; the limit check also missed every cell with brackets in its name, since the database escapes them and the timer does not
   * - C
     - B with a ceiling of 256 ps (80% of the limit) on the slew of any pin of a changed cell's net
     - 8,235
     - 181.92 mW
     - power, slack and electrical passed; by the view, the payload interface held 7.6 ps at FF (16.1 ps before) and the scan interface kept 22.8 ps of setup at SS (43.4 ps), under the 13.5 and 24 ps of Design review row 26
   * - D
     - C without cells that have a pin on a clock net, so no flip-flop
     - 7,034
     - 182.10 mW
     - the payload interface held 7.2 ps at FF by the view
   * - E
     - at global route after the setup repair, flip-flops included, and cells whose new global routes break a limit go back (2 flip-flops)
     - 8,042
     - 181.88 mW
     - power, slack and electrical passed, every interface keeps its margin by the view; taken into the flow

Trials C and D show the cause of the interface misses. The eco lays again the wires of every net on a cell whose drive changed, since a smaller drive has its pins elsewhere (11,557 to 13,876 nets), but it times its hold and port repairs on the extracted wires of the layout before. On the path from ``pay_in[483]`` to its first payload register, release 1.1's layout has a port delay cell and holds 30.2 ps at FF without the common clock credit; in trial D both buffers on the path went down a drive (BUFx4 and BUFx3 to BUFx2), the eco timed the path on the old wires and put no delay cell there, and on the new wires, whose delay is 8.6 ps against 15.1 ps on the old ones, the final extraction read 8.6 ps of hold. Sizing at global route (trial E) comes before the detailed route, so the eco's hold and port repairs time the smaller cells on their own wires.

.. list-table:: ``ddu_top``, release 1.1 before (make-signoff-5) and after sizing at global route (trial E, top-route-11)
   :header-rows: 1

   * - Figure
     - make-signoff-5
     - top-route-11
   * - cells at the final stage
     - 41,692
     - 41,494
   * - hold buffers and delay cells
     - 2,362
     - 2,164
   * - cells one drive smaller at global route
     - none
     - 8,042; at the final stage 1,268 flip-flops have a smaller drive than in make-signoff-5
   * - block power at the workload (sign-off)
     - 182.66 mW
     - 181.88 mW
   * - top's own power by cell kind: clock buffers and gates, registers, other logic, hold cells, SRAM macros
     - 4.784, 8.357, 9.461, 0.272, 8.868 mW
     - 4.782, 8.112, 8.967, 0.231, 8.867 mW
   * - setup at SS and hold at FF (sign-off)
     - +39.1 ps, +5.7 ps
     - +37.2 ps, +4.2 ps
   * - least interface margin by the view
     - 30.9 ps of setup at SS (field), 15.9 ps of hold at FF (field)
     - 27.3 ps of setup at SS (scan), 16.4 ps of hold at FF (field)
   * - overflow of the last global route
     - 64 tracks
     - 67 tracks

The power by cell kind adds up the sign-off's per-cell power table of the top alone; the banks' 4 x 36.8 mW are unchanged. Of the 0.78 mW saved, 0.49 mW comes from the logic cells sized down and 0.17 mW from the flip-flops. The slew check of both steps is the timer's ``report_check_types``, and each cell is matched to it by the timer's own name.
