Design review
=============

The plan in the Specification was reviewed before design work, against the requirements alone. Concrete cases were worked through it step by step (area and pin counts against the floorplan, timing budgets across the levels and corners, the clock and power plans, and the design's own hazards), and its budgets were recomputed. Each finding below was shown with its failing case, and the plan was corrected. A second review, of the bank's in-flight rules, the result path, the resets and the power check, gave rows 15 to 19.

The covering runs are the testbench runs by their names and the flow's own checks, which are the floorplan check, the global-route congestion map, the scan shift simulation and the four-state reset simulation. The bank pipeline model and the patch order model are the Murphi models of the bank's tables and of the patch order.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - An insert leaves the in-flight table at its SRAM write, but a lookup that read the set one or two cycles before that write compares later. It misses a key that is being inserted and gives it a second handle, and its meta word, built from its stale read, erases the earlier insert or pairs a key with another key's handle.
     - serious
     - Entries stay after their write for as long as a lookup that read before it can still compare, a lookup matches the entries written after its read, and each insert builds its meta word from the newest committed meta of its set. Row 15 gives the final form of the first rule.
     - bank pipeline model, ``forwarding`` run (a key repeated at every distance from 1 to 12 fields, different keys of one set back to back)
   * - 2
     - A key of 9 to 16 bytes granted granules 511 and 512 of an arena aligned to 4 KB gives a two-beat burst across a 4 KB boundary, which AXI4 forbids. At the target load this happens about once every 4,500 cycles.
     - serious
     - A two-granule key starts on an even granule and ``ARENA_BASE`` is 4 KB aligned, so every write is a single 16-byte beat.
     - the AXI slave model of every run, which fails any burst longer than one beat or crossing 4 KB, and the ``axi`` run, which drives the pointer to odd granules and page ends
   * - 3
     - A write response of SLVERR still released its patch, and every later field with that key got a handle to bytes that were never written.
     - serious
     - A response other than OKAY or EXOKAY stops the patch stream ahead of the affected patch and records a sticky error with its handle. Only ``rst_n`` recovers.
     - ``axi`` run with an erroring response (no patch carries that handle, ``STATUS`` and ``ERROR_HANDLE`` show it)
   * - 4
     - ``rst_n`` alone, while an address has been accepted and its data is pending, leaves the fabric pairing the next write's data with the old address. A field taken at the reset edge is lost while the parser counts it as delivered.
     - serious
     - ``rst_n`` is also the reset of the field and patch streams and the AXI port's ARESETn. Interface states it and the testbench resets its models with it.
     - ``resets`` run (each reset alone and both together, mid-traffic and mid-burst, an access in the first cycle after each reset ends)
   * - 5
     - The slot FIFO macro (33.25 x 46.8 µm) does not fit a band of 50 µm with its halo. Over it M4 is lost, which leaves 91% of the M6 tracks for the 700 long nets that pass.
     - serious
     - The slot FIFO, the patch queue and the reassembler stand in a column at the east end of the bank row.
     - floorplan check, global-route congestion map
   * - 6
     - The banks' scan and test ports sat on their south edge, which is the die edge, and the top has no horizontal layer over a bank, so ``scan_en``, ``test_mode`` and the bank chains could not be reached.
     - serious
     - Every bank port, scan and test included, is on the bank's north edge, and the test wires reach the band up the channels.
     - floorplan check (pin sides), scan shift simulation through every chain
   * - 7
     - With a plain full flag two registers away from the dispatcher, a run of new keys to one bank fills its four-entry FIFO and the next two fields are dropped. The slot FIFO still names that bank, and the reassembler waits for ever.
     - serious
     - The dispatcher holds a credit counter for each bank, and each bank's FIFO holds the credit loop plus one entry.
     - ``one_bank`` run (every key to one bank and missing, and one key repeating, so the bank takes a lookup every cycle)
   * - 8
     - With ways 0 to 2 valid and the round-robin pointer at way 3, two misses in one set a cycle apart both write way 3, and the first insert is lost.
     - moderate
     - The victim is chosen among the ways with no insert pending, and a lookup waits while every way of its set is pending.
     - bank pipeline model, ``forwarding`` run (two misses in a part-full set one cycle apart), ``one_bank`` run (five new keys of one full set back to back), ``axi`` run (a written insert whose arena write the stopped fabric holds back, at the pointer of its full set)
   * - 9
     - A synchronously reset register behind a clock gate whose enable is itself in reset sees no clock edge during ``rst_n`` and leaves reset unknown.
     - moderate
     - The clock gate wrapper opens its clock while the synchronized reset is active.
     - four-state reset simulation
   * - 10
     - A bank of 74 x 180 µm at 54% leaves 0.053 µm² of cell area for each of 20,000 logic cells, less than the smallest two-input gate, so the bank would land near 60 to 65%. No full-width band that carries about 1,000 long nets can hold the top at 46%.
     - moderate
     - Banks are sized from the area after scan substitution with the macro halos. The top's logic regions are held at 46%, and the rest of the band is a routing channel whose height is derived from its tracks. The top's utilization over the whole band stays far below 46%, and this conflict with the requirements stays recorded.
     - floorplan check (utilization of each region) on the first synthesis and placement
   * - 11
     - One balanced clock tree cannot give the AXI, patch and payload output registers the short latency that their output budgets need and also match the bank's insertion delay at the registers on the bank edges.
     - moderate
     - The clock plan is a written latency budget. The bank's insertion delay is stated in its abstract, the registers on the bank edges are balanced to it, and the port registers sit on an early branch of at most about 200 ps, with payload stage 2 near 85% of the width.
     - clock tree figures and port timing of the first full sign-off pass, flat timing check across both levels
   * - 12
     - A 64-bit patch fills the patch queue's word and leaves no room to record whether it waits for a write response, and for which.
     - minor
     - Release tags stand in a flip-flop FIFO beside the queue, and write responses are counted for each bank.
     - patch order model, ``axi`` run (slow write responses)
   * - 13
     - The second stage of a reset synchronizer needs an asynchronous clear, and the kit's only such flip-flop has no scan form.
     - minor
     - Both asynchronous-clear stages stay off the chains with a written reason, and ``test_mode`` holds the synchronized resets inactive in shift.
     - list of unscanned flip-flops from the chain stitching, scan shift simulation
   * - 14
     - Resetting the payload stages puts zeros on ``pay_out`` while the parser and the DMA engine run on, and adds about 1,000 reset gates.
     - minor
     - The payload stages have no reset.
     - ``resets`` run (``pay_out`` follows ``pay_in`` across each reset)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 8 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - 15
     - A miss to a set whose four ways are all pending holds the compare stage. Behind it waits a lookup of another set whose key is being inserted. If the insert's entry leaves the table a fixed number of cycles after its write, it is gone when that lookup compares. The lookup misses, takes another way and writes a stale meta word, and one key ends up with another key's handle.
     - serious
     - A lookup records the entries not yet written when it issues its read and carries the record to its compare. An entry is freed by the pipeline's advances, once no lookup holds it, and never by a count of cycles.
     - fixed in the plan
     - bank pipeline model with the cycle-count rule as its fault case, ``forwarding`` run (a repeating key of one set while another set's four ways fill)
   * - 16
     - The top's static IR-drop analysis sees each bank as an abstract. Without the banks' current it can pass a grid that fails once the banks draw their power through it.
     - moderate
     - No change to the design. The sign-off command adds each hardened block's power from that block's own run by default.
     - confirmed: the top's ir check counts each bank with the 36.94 mW of its own run, and the top drops 1.700% with them (top-signoff-1)
     - sign-off of the top, ir check
   * - 17
     - With one granule left in the arena, a new 16-byte key and a new 8-byte key reach one full set a cycle apart. The younger builds its meta word from the older's pending fields, and the older is then refused. The younger writes a zero length and handle into the older's way while that way's key SRAM still holds the key it had, so that key is lost or answered with another key's fields.
     - serious
     - Each entry's base meta word is built from committed meta words only, which are the lookup's read and the writes of older entries. A refused entry writes nothing and changes no base.
     - fixed in the plan
     - ``arena_full`` run (this case), bank pipeline model
   * - 18
     - ``res_`` had no back-pressure. With the patch sink stalled, a bank's result FIFO at the top overflows and an outcome is lost, so the reassembler joins later fields with the wrong outcomes or waits for ever.
     - serious
     - A bank sends on ``res_`` only while it holds a result credit and on ``wrq_`` only while it holds a write credit, so it stalls instead of overrunning the top.
     - fixed in the plan
     - ``stalls`` run (``pat_ready`` held at 0 for 3,000 cycles while fields keep coming, most of them to one bank), patch order model
   * - 19
     - An asynchronous reset assertion went straight into synchronously reset flip-flops. ``presetn`` falling just before the ``pclk`` edge that loads the bridge's request, address and data made the request flip-flop load 1 while some data flip-flops were already reset, and the ``clk`` domain then wrote a mixed value.
     - serious
     - Two plain flip-flops follow each synchronizer, so assertion reaches the synchronously reset logic at a clock edge, and at the same edge for all of it.
     - fixed in the plan
     - ``crossings`` run (``presetn`` in every ``pclk`` cycle of a register write while traffic runs), ``resets`` run, four-state reset simulation

Found by the protocol models
----------------------------

The protocol models were run on the plan as fixed above. They found one more fault and one sentence of the interface that held only with a qualification.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - A miss waits at compare while the in-flight table is full. The waiting miss and the lookups behind it then hold every entry in their records, so no entry can be freed and the bank stops. Three new keys of one set back to back reach it with two entries.
     - serious
     - Each lookup reserves an entry and a result slot when it issues its read, and a read waits while the entries in use and the lookups between read and compare fill the table. A miss waits at compare only while all ways of its set are pending.
     - bank pipeline model with the plan's rule as its fault case, ``forwarding`` run (bursts of four new keys into one set back to back, over many sets), ``one_bank`` run
   * - 21
     - The interface said that a set that has held no more than four different keys displaces none of them. A key whose insert is refused for lack of arena space has still kept another insert of the set away from its way while it was pending, so that insert can displace a stored key.
     - minor
     - The interface now counts refused keys among the keys offered to the set.
     - bank pipeline model, ``arena_full`` run

Found at layout and sign-off
----------------------------

The first routed top and its sign-off runs found two faults of the RTL, one of the plan and one of the flow.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 22
     - The top tied all of ``scan_out`` low and left the banks' scan outputs unread, so the sixteen chains through the banks ended inside the top and no tester could unload them.
     - serious
     - ``scan_out[19:4]`` carry the banks' scan outputs in the RTL, and ``scan_out[3:0]`` are stitched to the top's own chains.
     - scan shift simulation of the routed top (every chain of both levels, through the top's ports)
   * - 23
     - The test clock mux, written as a plain mux, was synthesized with a consensus term that passes both clocks whatever ``test_mode`` holds. The APB registers were then clocked by ``clk`` and ``pclk`` in every mode, and the crossing check found 38 paths between the register bridge's sides that no scheme covered.
     - moderate
     - The mux is an inverter and an AND-OR cell of the kit, instantiated in the RTL, so case analysis on ``test_mode`` cuts the unselected clock.
     - sign-off crossing check at the top
   * - 24
     - The clock plan puts every port register on an early branch of about 200 ps and claims that registers of the free part take up the difference. The output registers of ``pat_`` and ``m_axi_`` are loaded from deep logic of the patch queue and the AXI engine in one cycle, so an early capture clock would take over 300 ps from paths that meet the period by only 20 ps.
     - moderate
     - The plan was revised to one common tree (Specification, Clock latency budget): the port registers stay with the rest of the top's registers, within 30 ps of their mean, and the banks' pins are early by the bank's insertion delay. No register stage is added. As built the port registers lie within 16.0 ps of the registers' mean of 478.8 ps at SS (run top-route-4).
     - top clock report by group (``*_clock_groups.rpt``), view check of handoff-2, review of the revised plan below
   * - 25
     - The tree builder left leaf buffers up to 75 µm from their registers, above all those of cloned clock gates, and used BUFx6f on long branches. At the typical corner 860 clock pins of the routed top saw edges of up to 104 ps against sign-off's 60 ps, and the registers near the SRAM column were clocked 200 ps after the mean.
     - moderate
     - The tree uses BUFx12f and BUFx16f only, in leaves of at most 16 registers, and after the builder every leaf buffer farther than 12.5 µm from the centre of its registers is moved there, and a leaf longer than 25 µm is cut in pieces. The skew at SS after global route went from 174 to 127 ps.
     - sign-off clocks check of the routed top (clock-pin slew at TT), runs top-route-2 and top-cts-trials

Review of the revised clock plan
--------------------------------

The revised clock plan was reviewed against the requirements alone.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 26
     - A chip that balances its peers' clock against the block's insertion delay runs about 480 ps of clock path on its own branch that shares nothing with the block's tree, and a 5% derate on it costs some 24 ps at SS and 13.5 ps at FF that neither the block's budgets nor the peers' hold. With that share charged to the block, setup at SS still meets on every interface (by the view check of handoff-2: field 41.5, payload 71.4, patch 59.3, AXI 48.1 ps, each less 24 ps), but hold of the patch interface at FF, 7.3 ps, would miss by about 6 ps.
     - serious
     - fixed: the ECO puts a delay cell ahead of each patch output's port buffer, which lifts the patch interface's hold at FF by the view to 16.5 ps. Every interface now leaves at least 24 ps of setup at SS and 13.5 ps of hold at FF by the block's view (least 29.8 ps, scan setup, and 15.3 ps, AXI hold), and Integration notes state each margin.
     - view check of ``make handoff`` (handoff-2 before, handoff-3 after)
   * - 27
     - The plan told the chip to balance the mean over all of the top's registers, while the budgets count from the mean of the port registers, and it gave neither a figure at TT nor a tolerance. A chip balanced to the wrong mean, or off by its own scaling between corners, is late or early at every port by that difference.
     - moderate
     - Integration notes give the insertion delay at SS, TT and FF from the block's Liberty view, which the chip balances, the port registers' mean and spread, and each interface's margin at SS and FF, which bounds the chip's balance error.
     - handoff-2 (``ddu_top_insertion.rpt``, view check), top-route-4 clock groups
   * - 28
     - Hold across the bank boundary is closed on each side against an aligned clock, while the plan lets the banks' registers stand up to 30 ps from the band registers over them and the two share only the trunk up to the bank's pin, some 16 ps of variation at FF that neither side's budget holds.
     - moderate
     - covered: flat timing of the assembled block, with each bank's netlist and extraction and the same derates, meets hold across the boundary by 61.0 ps into the banks and 25.0 ps out of them at FF, and the band registers lie within 23 ps of the banks' registers at SS and 11 ps at FF.
     - flat timing of top-route-4 (``make flat-timing``)

Review of revision 2
--------------------

The change of revision 2 (Interface, Loading the allocation pointer) and its ECO on the routed top (Specification, Revision 2) were reviewed against the requirements, the interface change and the ECO plan alone. The interface's cases were worked cycle by cycle on the patched RTL in simulation, and the layout's own cases on the ECO's reports, netlist and timing.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 29
     - A clear that waited for idle starts in a cycle C that no access can foresee. The banks report it as busy only from C+3, and ``clear_pending`` is already 0 at C, so ``STATUS`` reads ``IDLE`` 1 and ``CLEARING`` 0 in cycles C to C+2, and a pointer write in C+1 or C+2 is taken. A driver that polls ``CLEARING`` once, reads 0 in that window and then writes the pointer while the banks clear has its write ignored, and handles restart at 1. The same window exists in revision 1.
     - serious
     - the request keeps every register other than ``ALLOC_PTR`` and ``ID`` as in revision 1, so ``STATUS`` is not changed. Interface states the window, that a write taken in it keeps its value because the clear set the pointer to 1 in cycle C, and the driver's procedure: two successive reads of ``CLEARING`` at 0, which cannot both fall in the window, then the write and a read-back
     - ``registers`` run (a write while a clear waits and while it runs, then the two reads and the read-back after the clear)
   * - 30
     - After a clear the pointer is written to 0x700 and key K gets handle 0x700. A second write of 0x700 without a clear gives the next new key J handle 0x700 too, and J's bytes overwrite K's, so later hits on K name J's bytes.
     - moderate
     - the request defines the write as setting the pointer to the value written, so the block does not compare it with handles in use. Interface states that a lower pointer reuses handles and that software lowers it only after a clear, and no longer offers a lower pointer as a way to make room
     - Interface, Loading the allocation pointer
   * - 31
     - ``rst_n`` falls after an access's cycle in the ``clk`` domain but before the acknowledge has crossed back. The access then completes without ``PSLVERR`` while ``rst_n`` is low, against the text that every access meeting ``rst_n`` completes with ``PSLVERR``. The written value is lost to the reset either way.
     - moderate
     - Interface (Loading the allocation pointer, Simultaneous requests) states both outcomes and that the reset undoes the write
     - ``crossings`` run (``rst_n`` at 11 points of an ``ALLOC_PTR`` write, and a write as the first access after ``rst_n``)
   * - 32
     - The text gave the room as settled two cycles after the write, but the allocation uses the clamped room, which follows one cycle later.
     - minor
     - Interface gives three cycles; the next access comes more than 20 cycles later, so no allocation can meet the stale room
     - ``arena_full`` run of revision 3's bench (fields waiting for ``CTRL.ENABLE`` after a load that takes the room from none to twelve granules, and from more than twelve to one), which an allocator whose room does not follow a load fails (rev3-bench-1)
   * - 33
     - The first ECO took the datapath's idle terms from their registers up to 190 um away, and the placement repair put five new buffers in front of loads of release 1.1, three of them on scan shift paths, which the report of paths into the changed registers did not time.
     - minor
     - the terms now come from the nets that release 1.1's register decode already receives, proved by their truth tables, so no buffer is added; the repair stage reports the worst setup and hold of every path through a new cell in every mode and corner
     - runs eco-edit-1 and eco-edit-2
   * - 34
     - Row 29 holds for the BIST start too. A ``CTRL.BIST_START`` that reaches the ``clk`` domain in C+1 or C+2 of a clear that waited is taken while the banks begin their clear, although a start during a clear must be refused, and a pointer write there is taken and keeps its value after the clear. ``STATUS`` reads ``IDLE`` 1 and ``CLEARING`` 0 in C to C+2. The BIST then runs in full over the clear (5,131 cycles), ``BIST_FAIL`` reads 0, the tables are cleared at its end, ``STATUS`` settles to ``IDLE`` and ``BIST_DONE``, and fields are inserted from handle 1 after it, so nothing is lost but the refusal. A start or write in C or in C+3 is refused, and one whose access ``presetn`` abandons after it reached the ``clk`` domain in C+1 is taken as well.
     - moderate
     - revision 3: the top gives the register block the cycles from a clear's start until the banks report it busy, in which ``STATUS`` reads ``CLEARING`` 1 and ``IDLE`` 0 and neither a BIST start nor a pointer write is taken. One read of ``CLEARING`` at 0 then shows that a clear has ended (Interface, First cycles of a clear)
     - ``clear_window`` test of revision 3's bench, a start, a pointer write and a ``STATUS`` read in each of C to C+3: on revision 2's RTL it fails at exactly the 11 checks of the cases above (``make rev3-window-rev2``), and revision 3 passes it in the ``registers`` run (rev3-bench-1)

Review of revision 3 and the spare cells
----------------------------------------

Revision 3's change (Interface, First cycles of a clear), its metal-only change on the spared top and the spare cells of both levels (Specification, Spare cells and Revision 3) were reviewed against the requirements and the plan alone. The window was watched cycle by cycle in every run of revision 3's bench on copies of the RTL, the edit's netlist was compared with revision 3's RTL by the equivalence checker and simulated at zero delay, and the spared layouts were read from their reports and DEF files.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 35
     - The first draft of revision 3's sign-off configuration named release 1.1's bank views, GDS and sign-off report, while the layout was built on the spared bank's views and merges the spared bank's GDS. The two banks' Liberty views differ (cell area 10,938.7 against 10,970.2 µm², and the tables' axes), so sign-off would have judged an assembly other than the one built.
     - serious
     - the configuration names the spared bank's views, GDS and report, as the spared top's does. Found before the first sign-off run of revision 3
     - sign-off of ``ddu_top_rev3`` (make-signoff-8), whose macros check compares the bank's LEF, Liberty and GDS
   * - 36
     - The Integration notes gave a cluster of 17 cells and a spare distance limit of 26 µm after the plan had become 16 cells and 28 µm, with no derivation of the limit and no metric named. Measured along the axes (the router's wires) rather than in a straight line, the spare distance is 28.9 µm in the bank and 32.0 µm at the top, over both limits.
     - moderate
     - the limit is derived in Specification, Spare cells (the farthest cell from a cluster centre plus a cluster's spread), the metric is stated as the straight line between cell centres, and the notes follow the plan. The self-tests keep a plan of their own, so that their messages do not move with the flow's
     - ``make spares-targets`` on both spared layouts (spares-bank-1, spares-top-1)
   * - 37
     - Revision 3 takes every NAND2 and AND2 and three of the four NOR2 of clusters 0 and 2, the two nearest the register decode, where revisions 2 and 3 both changed the logic. The nearest free AND2 is then 37.6 µm away along the axes, and the spare distance over the clusters that are still complete is 39.4 µm. The spare flip-flops also add 98 registers without a clock at the top and 32 in each bank to sign-off's count.
     - moderate
     - open for release 1.3. Release 1.4 lays the top out anew with every spare tied, so the clusters at the decode are whole again, but a change there still finds one AND2 and two NAND2 a cluster. The unclocked registers of sign-off's clock check are the spare flip-flops alone (98 at the top of release 1.4 and 32 in each bank)
     - ``make rev3-targets`` prints the spares in use and the distance over the complete clusters (rev3-edit-1)
   * - 38
     - Since revision 1, with ``CTRL.ENABLE`` left at 1, a field is accepted in the cycle after a clear starts: ``accept_enable`` sees ``clear_pending`` low and ``start_hold_q`` still 0 in C, and ``fld_ready`` is registered. The banks take the field after their clear, so its handle is right, but the Interface said that ``fld_ready`` stays 0 throughout the clear.
     - minor
     - the Interface states that a field can be accepted in the first cycle after a clear starts when ``ENABLE`` stays 1, and that the driver clears ``ENABLE`` before a clear, as it must. The RTL is not changed
     - a watcher on a copy of the bench's ``registers`` run, not a test of the bench
   * - 39
     - The check of the changed paths timed only the paths into the registers whose D input changed. Through the nets whose pins moved, hold at FF is less, 25.6 ps in ``shift`` (``access_index[1]`` to ``u_apb_slave.request_index[3]``'s scan input) and 35.3 ps in ``func``, though above the eco margins.
     - minor
     - ``make rev3-paths`` also times every path through the nets whose pins the change moved, scan paths included, against the eco margins
     - ``make rev3-paths`` (rev3-edit-1)
   * - 40
     - The edit moves two loads of ``clear_start``'s inverted output onto the window's AND2. That stands for the window only because each load is an AND term beside the banks' and the BIST's quiet, which the script does not prove, and the flow routed the edit with no equivalence check before sign-off.
     - minor
     - the edit writes its netlist, which the equivalence checker proves equal to revision 3's RTL register by register before the route starts. The same proof fails on the spared top's netlist (at ``ack_rdata[0]``)
     - ``make rev3-equivalence`` and ``make rev3-equivalence-selftest`` (rev3-edit-1)
   * - 41
     - The first edit tied revision 2's inverter of the ID read, which had lost its function, to a spare cluster's tie-low net, so that a tie net fed a cell outside the spares, against the tie scheme, and the inverter's output net was left with no load, while a spare inverter was taken for the inverted window read.
     - minor
     - the inverter of the ID read takes the window read and gives its inverse, so that it keeps a function, no tie net feeds it and one spare less is taken
     - ``make rev3-targets`` (no cell outside the spares on a tie net) and the edit's report (rev3-edit-1)
   * - 42
     - The ``crossings`` run of the bench fails under the team's simulator (``apb_pready is 1 while presetn is low``) in revisions 2 and 3, because its check samples in the same time step as the bench's own drive of ``presetn`` at a clock edge. The sign-off bench passes.
     - minor
     - open: the check is release 1.1's bench, which this release does not edit. Sampling after the drive settles would mend it
     - none; seen in a run of the team's simulator on a copy

Review of revision 4 and release 1.4's top
-------------------------------------------

Revision 4's change (Interface, Clocks and resets), the project's own checks of the laid-out block and the new layout of the top (Specification, Revision 4) were reviewed against the requirements, AMBA AXI4 and the plan alone. The reset was driven at one phase of a held write on the RTL, the checks were given bad inputs, and the new layout was read from its reports, DEF files and sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 43
     - ``m_axi_awvalid`` and ``m_axi_wvalid`` came straight from the engine's flops, which the synchronized reset clears at the third ``clk`` edge after ``rst_n`` falls. With a write offered and held by the fabric, both were 1 at the fall and at the next two edges while ARESETn was low, against AMBA AXI4 A3.1.2. The fabric is reset by the same ``rst_n``, so no write was lost or doubled.
     - serious
     - revision 4 gates both with the ``clk`` synchronizer's immediate output. No other output of the block has its value during reset fixed by its protocol: ``apb_pready`` and ``apb_pslverr`` were already gated by the ``pclk`` synchronizer, AXI4 leaves ``BREADY`` free, and the field and patch streams are the block's own
     - the ``resets`` run of revision 4's bench, and ``make rev4-before-mend`` on revision 3's RTL (rev4-bench-1)
   * - 44
     - The flat timing summary compared no slack with 0, so a session at -85 ps of setup and -30 ps of hold passed, and every flat timing step of ``make signoff`` passed whatever the slack.
     - serious
     - the summary fails on a negative setup or hold slack of any session and on a negative slack into, out of or inside the banks
     - ``make flat-timing-selftest`` (a case with negative session slack and one with a single negative boundary slack), in CI
   * - 45
     - The target rules of revision 2, the spared levels and revision 3 gave ``make targets`` no SRAM or global-route report, so it took the newest ones under release 1.1's build folders, and the 40 ps SRAM target and the overflow items of those layouts were claimed from release 1.1's reports.
     - serious
     - every report is passed by its make variable, a missing one fails as not measured, and the script looks for nothing. A spared level is judged by its start layout's global route, which the insertion leaves as it was, and the insertion's own route of the tie nets must end without overflow
     - ``make targets-selftest`` (a report left out), in CI, and the spared levels' targets (make-signoff-9)
   * - 46
     - The floorplan snapped the channel to the 0.432 µm step and then rounded each bank's place up, which gave channels of 12.042 µm against the requirements' 12 µm, and nothing judged it.
     - moderate
     - each bank stands at the last step within 12 µm (11.610 µm), the floorplan script stops on a wider channel, and ``make targets`` measures the channels from the banks' places in the final DEF
     - ``channel_top`` of ``make targets``, and its self-test cases at 12.042 and 11.610 µm
   * - 47
     - The floorplan's grouping let only nets of up to 16 cells carry a region's vote, so 75 gates whose nets were all larger stood in no region, and the placer pushed such a gate out of the fenced regions around it. In the first layout of revision 4 the enable of the patch output registers went 200 µm west of its driver and its loads, and ``pat_ready`` missed setup by 131 ps after placement and by 100 ps at global route.
     - serious
     - such a gate joins the region that holds most of its nets' cells
     - the top's placement and global route reports (top-route-12)
   * - 48
     - The spare plan moved its centres after it had chosen them, and on the new top left the port cells at the foot of the channel between banks 1 and 2 30.1 µm from their cluster, so the spare distance came to 30.7 µm against 28.
     - moderate
     - the plan adds a cluster at the farthest cell until every cell lies within 24 µm of a centre, within the 2% share
     - ``spare_distance`` of ``make targets`` (top-route-12)
   * - 49
     - With the narrower die the top's M5 straps, laid at a fixed pitch from the die's edge, moved against the east column, and the rows beside the patch queue's register file were fed from one end, 9.5 µm away. Sign-off's static drop reached 2.105% in the rows beside the patch queue's register file, against the top's 2%.
     - serious
     - the top's vertical straps are counted from the east edge, so that they stand at release 1.1's places against the macro column. Aligning the M5 straps to the register file instead moved the worst drop to its other side (2.041%)
     - sign-off's IR check of the spared top (top-route-12)
   * - 50
     - The flow checked slew at global route alone. After the detailed route of the first layout of revision 4, an INVx1 of the slot FIFO drove 40 µm of wire round the macros at 0.47 ns against the 0.32 ns limit, which only sign-off found. repair_design in the eco on the extracted wires, at the placement's 20% margins, buffered some 3,000 cells and cost 100 ps of setup.
     - moderate
     - the top's eco takes the driver of each net over the limit up to the next larger drive of its function and flavour and routes its nets again, and the final stages of the top and the spared top fail on any slew, load or fanout violation. repair_design at no margin on the extracted wires also buffered some 4,500 cells, so it is not used
     - the flow's check of ``15_final_electrical.rpt`` at both; the eco's upsizing report (top-route-12)
