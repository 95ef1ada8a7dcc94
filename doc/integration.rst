Integration notes
=================

Geirrod-DDU is delivered to chip integration as one hard block, ``ddu_top``, into which the four bank partitions and the SRAM macros are merged. The chip holds two instances, one for each 400 Gb/s port, and each is integrated alike. The block's ports, registers and behaviour are specified in Interface, and its design, floorplan and clock plan in the Specification. These notes give what chip integration and test need besides.

Hand-off views
--------------

``make handoff`` builds every view of both levels into ``build/handoff/``, one folder for each level, from a clean checkout of the repository and the installed tools. It routes the bank and the top to GDS first where they are not built yet (as ``make route views`` and ``make top-gds`` do), and with both levels routed it took 81 seconds on 8 threads (run make-signoff-2). Each file in the table stands in ``build/handoff/ddu_top/`` for the top and, named for ``ddu_bank``, in ``build/handoff/ddu_bank/`` for the bank.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``ddu_top.gds``
     - the layout with the banks and the cells merged; the SRAM macros stay as their abstracts, since the kit gives them no layout
   * - LEF abstract
     - ``ddu_top.lef``
     - outline, every signal pin with its layer and shape, routing blockages over the whole outline on M1 to M8, supply pins ``VDD`` and ``VSS`` on M9
   * - Liberty
     - ``ddu_top_SS.lib``, ``ddu_top_TT.lib``, ``ddu_top_FF.lib``
     - timing model of the routed block at each corner, mode ``func``
   * - clock insertion delay
     - ``ddu_top_insertion.rpt``
     - the arrival of ``clk`` at the registers and the macros at each corner
   * - netlist
     - ``ddu_top.v``
     - final gate-level netlist with the scan chains, the banks as instances of ``ddu_bank``
   * - SPEF
     - ``ddu_top.spef``
     - extracted parasitics, one extraction from the kit's single rule set
   * - SDC
     - ``ddu_top_func.sdc``, ``ddu_top_mbist.sdc``, ``ddu_top_shift.sdc``
     - the constraints of each mode as plain SDC, in ps and fF
   * - scan description
     - ``build/handoff/scan_chains.txt`` (the bank's own chains in ``ddu_bank_scan_chains.txt``)
     - every chain with its ports, length, inversion and flip-flops in shift order (Scan)

Release 1.4 delivers revision 4, laid out anew from its RTL (Specification, Revision 4), and its views are those of the spared levels in ``build/handoff/spares/``, which ``make handoff`` writes by the same rules. ``build/handoff/`` holds the bank and the top before the spares. The spared top's abstract is equal to the unspared top's, and the spared bank's to release 1.1's. The top's outline is 399.492 x 273.780 µm against 400.788 x 274.320 µm in releases 1.0 to 1.3, and its south-edge pins moved with the channels, so a chip floorplanned with an earlier abstract must take the new one. Software tells the revisions apart by ``ID``.

Each Liberty view is written in a session of its own from the final database and its parasitics, with the constraints of the mode ``func`` less the port drivers, whose delay the model would otherwise count into every arc. The arcs count from the ``clk`` pin and include the clock tree (Clocks and resets). The views hold nominal delays, so the chip must apply its derates to the block's arcs as to its own cells, as the view check does. A chip that times scan shift reads the netlist and parasitics with ``ddu_top_shift.sdc``, since in shift the APB ports are timed on ``clk``.

The SDC files are written by the timer, each in a session of its mode at SS after the clock tree with the extracted parasitics, and not by a generator. The timer resolves ``constraints/ddu_top.sdc`` as sign-off reads it: the BIST select registers of the mode's case analysis, the port groups and the register nearest the mean clock arrival, from which the port budgets count (``-reference_pin``). Only the timer knows that register on the built tree. Sign-off picks it again at each corner, and at FF the file's register for ``clk`` (``u_slot_ram.wdata_q[21]``) is clocked 3.3 ps later than sign-off's, midway between early and late arrival (handoff-2). The driving cell is named without its library, so that a file reads at every corner.

The abstract blocks M8 as well as M1 to M7, because M8 carries the block's own straps under the M9 supply pins. In the abstract of run handoff-2 the supply pins are the 19 M9 straps of each rail alone, and the ends of the rails and straps on M1, M2, M6 and M8 at the die's edge are left out of them. The M9 straps reach 9 nm past the north and south edges of the outline and the blockages 23 nm, as the grid does in the layout. The outline follows from the bank's size and the band's height, which the floorplan derives from the synthesized netlists (Specification, Floorplan). It is 399.492 x 273.780 µm with 1,661 signal pins (runs top-route-12 and handoff-6), and the pin sides are given in Specification, Channels and pins.

Two checks end ``make handoff``, and each fails on a mismatch:

* The abstract against the netlist and the final DEF: pin names, directions and count, each pin's layer and shape within 1 nm, the outline, the supply pins and the blockages.
* The block timed by its own Liberty view at SS and at FF, in a wrapper netlist that instantiates it as a cell, against the routed block in a session of the corner. The wrapper takes the port delays of ``ddu_top_func.sdc``, moved from the reference register to the ``clk`` pin by that register's arrival at the corner, with the same drivers, loads, uncertainty and derates. The worst port slack of each interface (field, payload, patch, AXI, APB and scan, setup and hold) must agree within 5 ps. The table is written to ``build/handoff/view_check.rpt`` (the bank's to ``view_check_bank.rpt``).

The routed block's slack is counted twice there, as sign-off counts it and again without the credit for the clock path that a port register shares with the reference register. A register outside the block shares none of the block's tree, so the view is held to the second figure. In run handoff-6 the spared top's views agree with the layout within 2.0 ps. The slack by the view is the margin that each interface leaves for the chip's own variation on the clock path to its peers, which the budgets do not include. A 5% variation on the chip's branch of about 470 ps at SS and 265 ps at FF takes 24 ps of setup and 13.5 ps of hold. Every interface leaves more, the least being 27.3 ps of setup at SS (scan) and 16.4 ps of hold at FF (field). The top's eco holds this margin: each at-speed port whose hold at FF without the shared clock path is under 15.5 ps gets a delay cell behind its input buffer or ahead of its output buffer, and the patch outputs carry one in any case (Specification, Layout repair).

.. list-table:: Top, worst port slack of each interface in ps (handoff-6)
   :header-rows: 1

   * - Interface
     - Setup at SS, as sign-off counts it
     - Setup at SS without the shared clock path
     - Setup at SS by the view
     - Hold at FF, as sign-off counts it
     - Hold at FF without the shared clock path
     - Hold at FF by the view
   * - field
     - 50.6
     - 50.6
     - 50.6
     - 18.7
     - 18.7
     - 18.3
   * - payload
     - 79.8
     - 59.6
     - 59.1
     - 16.4
     - 16.4
     - 16.1
   * - patch
     - 61.9
     - 61.9
     - 61.9
     - 19.3
     - 19.3
     - 18.9
   * - AXI
     - 85.7
     - 69.4
     - 69.1
     - 18.8
     - 15.6
     - 15.1
   * - APB
     - 5268.2
     - 5268.2
     - 5266.2
     - 80.7
     - 80.7
     - 81.3
   * - scan
     - 46.2
     - 26.7
     - 26.3
     - 52.7
     - 52.7
     - 52.9

Clocks and resets
-----------------

``clk`` enters at the centre of the north edge (M5, x 201.228 µm) and ``pclk`` on the south edge with the APB ports (M7, x 177.744 µm), as the abstract of run handoff-6 places them. The two are asynchronous, and the block needs no phase relation between them. ``pclk`` runs at 100 MHz. Every transfer between the clocks crosses the register bridge's handshake, and the paths between them are bounded by a maximum delay without a hold check (Specification, Clocks).

``clk`` drives one common tree for the top's registers, the port registers among them, the two SRAMs and the four banks' ``clk`` pins. The tree is balanced at the registers inside the banks, so each bank's pin is reached earlier by the bank's own insertion delay (Specification, Clock latency budget). The chip must balance the block's insertion delay, which the Liberty view carries in its clock arcs and ``ddu_top_insertion.rpt`` states with no driver at the ``clk`` pin. The figures of the views of run handoff-6 are below, each register taken midway between its early and late arrival with 5% derates on the extracted parasitics.

.. list-table:: Arrival of ``clk`` at the top's 12,294 registers in ps (handoff-6)
   :header-rows: 1

   * - Corner
     - Mean
     - Earliest
     - Latest
     - Spread
   * - SS
     - 456.8
     - 433.4
     - 474.4
     - 41.0
   * - TT
     - 332.0
     - 316.3
     - 349.2
     - 32.9
   * - FF
     - 260.9
     - 249.0
     - 278.6
     - 29.6

The port budgets count from the register nearest the mean arrival of ``clk``, so the block's side of each interface is later than the ``clk`` pin by that insertion delay, and the chip times the parser, the DMA engine and the memory fabric against the clock at the pin delayed by it. With sign-off's ``BUFx2_ASAP7_75t_R`` at the pin the flow's extraction gives a mean of 470.3 ps at SS and 269.1 ps at FF, and every one of the 1,708 clocked port registers lies within 23.4 ps of that mean at SS and within 17.7 ps at FF (run top-route-12). Sign-off measured the port registers within 19.3 ps of their mean of 481 ps at SS (run top-route-12). A chip clock that reaches the pin off the mean moves every interface's setup and hold margin by that error (Hand-off views).

``rst_n`` is also the reset of the block's peers on ``clk``, which are the parser's field stream, the DMA engine's patch stream and the AXI port (its ARESETn), and the chip must reset them together (Interface, Clocks and resets). In revision 4 ``rst_n`` also reaches ``m_axi_awvalid`` and ``m_axi_wvalid`` through the asynchronous-clear stages of the ``clk`` reset synchronizer, without a clock edge, on a path that the constraints bound by one ``clk`` period from ``rst_n`` and that a chip should treat as the reset's own, not as a clocked path. ``presetn`` belongs to the APB peer. Each reset may be asserted asynchronously, alone or with the other, and must be held low for at least 50 ns, which covers 53 cycles of ``clk`` and 5 of ``pclk``. Its release takes four more edges of its own clock through the synchronizer. After ``rst_n`` the block clears its tables (Interface, First cycles of a clear) before it takes fields, and software then sets ``CTRL.ENABLE``.

Memory BIST over APB
--------------------

The memory BIST runs at speed on ``clk`` and is driven over APB on ``pclk``. It uses four registers of the map in Interface (APB slave).

.. list-table::
   :header-rows: 1

   * - Offset
     - Register
     - Bits used by the BIST
   * - 0x004
     - ``CTRL``
     - bit 0 ``ENABLE``, 0 during the run. Bit 2 ``BIST_START``, write 1 to start (reads 0)
   * - 0x008
     - ``STATUS``
     - bit 0 ``IDLE``. Bit 1 ``CLEARING``. Bit 2 ``BIST_BUSY``. Bit 3 ``BIST_DONE``, sticky until the next start. Bit 4 ``BIST_REFUSED``, sticky, write 1 to clear
   * - 0x00C
     - ``BIST_FAIL``
     - bits 21:0, one for each macro, 1 when the macro returned a wrong value in the last run
   * - 0x03C
     - ``BIST_CYCLES``
     - ``clk`` cycles from the start of the last run to its end

A run over all 22 macros goes as follows.

#. Write ``CTRL`` with ``ENABLE`` at 0, so that no field is accepted.
#. Read ``STATUS`` until ``IDLE`` is 1 and ``CLEARING`` is 0.
#. Write ``CTRL`` with ``ENABLE`` at 0 and ``BIST_START`` at 1.
#. Read ``STATUS``. If ``BIST_REFUSED`` is 1 the block was not idle, so write 1 to that bit to clear it and go back to step 2.
#. Read ``STATUS`` until ``BIST_BUSY`` is 0 and ``BIST_DONE`` is 1.
#. Read ``BIST_FAIL`` and ``BIST_CYCLES``.
#. Read ``STATUS`` until ``CLEARING`` is 0, since the tables are cleared after the run, and set ``CTRL.ENABLE`` to resume traffic.

A run takes 5131 cycles of ``clk``, 4.83 µs at the packet clock, against a limit of 15,000 (Specification, Targets). The count is the same on the RTL in sign-off's bench (run bank-signoff-5) and on the routed netlists of run top-route-4. Each register access takes several ``pclk`` cycles, because it crosses into the ``clk`` domain and back. A macro passes when its bit of ``BIST_FAIL`` is 0. A bit that is 1 names the failing macro by the table below. The bank macros' positions are given from the bank's south-west corner, and the banks stand at x 0, 91.584, 183.168 and 274.752 µm in the block, all R0. Bit 20 is the slot FIFO's macro ``u_slot_ram.u_macro`` and bit 21 the patch queue's ``u_patch_ram.u_macro``, both in the east column of the top (Specification, Floorplan). The run reports neither the address nor the data bit of a failure.

.. list-table:: ``BIST_FAIL`` bits of the bank macros, with their positions in run bank-signoff-5
   :header-rows: 1

   * - Macro
     - Instance in ``ddu_bank``
     - South-west corner in the bank (µm)
     - ``u_bank0``
     - ``u_bank1``
     - ``u_bank2``
     - ``u_bank3``
   * - key way 0
     - ``u_key0.u_macro``
     - 10.260, 113.328
     - 0
     - 5
     - 10
     - 15
   * - key way 1
     - ``u_key1.u_macro``
     - 36.234, 113.328
     - 1
     - 6
     - 11
     - 16
   * - key way 2
     - ``g_key2.u_key2.u_macro``
     - 62.154, 113.328
     - 2
     - 7
     - 12
     - 17
   * - key way 3
     - ``g_key3.u_key3.u_macro``
     - 23.220, 1.104
     - 3
     - 8
     - 13
     - 18
   * - meta
     - ``u_meta.u_macro``
     - 62.154, 1.104
     - 4
     - 9
     - 14
     - 19

The procedure was simulated through the block's ports on the routed netlists of both spared levels of run top-route-12, with the project's macro models and at zero delay (``make bist-sim-top``). Of its 23 runs, the passing run read ``BIST_FAIL`` as 0 and ``BIST_CYCLES`` as 5131, as on the RTL, and a read data bit held at a fixed value in any one of the 22 macros set exactly that macro's bit. Keys sent before the run were all inserted again after it, from handle 1, which shows that the run ends with the tables cleared. The passing run was repeated on the same netlists with the delays of their extraction at SS (``make bist-sim-top-sdf``) and passed with the same figures. The fault runs and the FF corner were not simulated with delays.

Scan
----

Scan test uses the south-edge ports ``test_mode``, ``scan_en``, ``scan_in[19:0]`` and ``scan_out[19:0]``. In the abstract of run handoff-6, ``test_mode`` is on M7 at x 173.776 µm and ``scan_en`` on M5 at x 173.820 µm. With ``test_mode`` and ``scan_en`` at 1, every scanned flip-flop shifts on ``clk`` at up to 100 MHz, the gated ones included, since each clock gate's test enable is ``scan_en``. ``test_mode`` holds the synchronized resets inactive, so ``rst_n`` and ``presetn`` change no register and should be held high throughout. It also switches the test clock mux, which clocks the ``pclk`` registers from ``clk``, so ``pclk`` has no effect in scan test. In shift every port is timed to 40% of the 10 ns period (Port budgets).

Each chain runs from ``scan_in[i]`` to ``scan_out[i]``. Behind the clock tree the flip-flops of each chain are ordered by clock leaf between the chain's first and last flip-flop (Specification, Scan), so the order inside a chain is the one that the scan description of run handoff-6 gives, while the lengths and the ends are unchanged from release 1.0 and the pins moved with the channels in release 1.4. Every pin is a rectangle at y = 0, 0.032 x 0.069 µm on M7 or 0.024 x 0.084 µm on M5, and its x is that of its centre. The last column gives ``scan_out`` against the bit shifted in as many cycles before as the chain is long. The figures are those of the scan description of run handoff-6 and of the spared top's abstract.

.. list-table:: Scan chains and their pins (handoff-6)
   :header-rows: 1

   * - Chain
     - ``scan_in`` pin (µm)
     - ``scan_out`` pin (µm)
     - Segment
     - Flip-flops
     - ``scan_out``
   * - 0
     - M7 at x 90.384
     - M5 at x 90.876
     - top chain 0
     - 3,102
     - true
   * - 1
     - M5 at x 90.396
     - M7 at x 90.960
     - top chain 1
     - 3,103
     - inverted
   * - 2
     - M5 at x 273.996
     - M7 at x 263.888
     - top chain 2
     - 3,102
     - true
   * - 3
     - M7 at x 274.000
     - M5 at x 263.916
     - top chain 3
     - 3,103
     - inverted
   * - 4
     - M5 at x 80.508
     - M5 at x 80.604
     - ``u_bank0`` chain 0
     - 1,643
     - inverted
   * - 5
     - M7 at x 80.528
     - M5 at x 80.652
     - ``u_bank0`` chain 1
     - 1,643
     - inverted
   * - 6
     - M5 at x 80.556
     - M7 at x 80.656
     - ``u_bank0`` chain 2
     - 1,643
     - inverted
   * - 7
     - M7 at x 80.592
     - M5 at x 80.700
     - ``u_bank0`` chain 3
     - 1,643
     - inverted
   * - 8
     - M5 at x 91.020
     - M7 at x 90.832
     - ``u_bank1`` chain 0
     - 1,643
     - inverted
   * - 9
     - M5 at x 90.972
     - M5 at x 90.828
     - ``u_bank1`` chain 1
     - 1,643
     - inverted
   * - 10
     - M5 at x 91.068
     - M5 at x 90.924
     - ``u_bank1`` chain 2
     - 1,643
     - inverted
   * - 11
     - M7 at x 91.024
     - M7 at x 90.896
     - ``u_bank1`` chain 3
     - 1,643
     - inverted
   * - 12
     - M5 at x 263.676
     - M5 at x 263.772
     - ``u_bank2`` chain 0
     - 1,643
     - inverted
   * - 13
     - M7 at x 263.696
     - M5 at x 263.820
     - ``u_bank2`` chain 1
     - 1,643
     - inverted
   * - 14
     - M5 at x 263.724
     - M7 at x 263.824
     - ``u_bank2`` chain 2
     - 1,643
     - inverted
   * - 15
     - M7 at x 263.760
     - M5 at x 263.868
     - ``u_bank2`` chain 3
     - 1,643
     - inverted
   * - 16
     - M5 at x 274.236
     - M7 at x 274.128
     - ``u_bank3`` chain 0
     - 1,643
     - inverted
   * - 17
     - M7 at x 274.192
     - M5 at x 274.092
     - ``u_bank3`` chain 1
     - 1,643
     - inverted
   * - 18
     - M5 at x 274.188
     - M7 at x 274.064
     - ``u_bank3`` chain 2
     - 1,643
     - inverted
   * - 19
     - M5 at x 274.140
     - M5 at x 274.044
     - ``u_bank3`` chain 3
     - 1,643
     - inverted

The four banks are one hardened design, so their chains are alike. The top's chains hold the two payload stages. The chain lengths are fixed by the stitching after placement. No lockup latch stands in any chain, because no chain crosses between the levels. The 38,698 scanned flip-flops are loaded in 3,103 shift cycles.

Four flip-flops are not scanned, the two asynchronous-clear stages of the ``clk`` reset synchronizer (``u_control.u_clk_reset_sync.release_sync[1:0]``) and the two of the ``pclk`` reset synchronizer (``u_control.u_apb_reset_sync.release_sync[1:0]``). The kit's only flip-flop with an asynchronous clear (DFFASRHQNx1) has no scan form. The bank has no unscanned flip-flop, and the clock gates (241 at the top and 34 in each bank, in the final netlists of top-route-4 and bank-signoff-5) are on no chain. Test patterns are not part of the hand-off.

The scan description ``build/handoff/scan_chains.txt`` is written by ``make handoff`` and is a plain table. A line ``chain`` gives a chain's number, its ``scan_in`` and ``scan_out`` ports, its length, whether ``scan_out`` is inverted against the bit shifted in that many cycles before, and its segment (``top``, or the bank instance and the bank's own chain). A line ``cell`` gives the chain, the position from ``scan_in``, the flip-flop's instance (a bank's as ``u_bank0/NAME``) and its polarity against ``scan_in``. The table is traced in the final netlists and held to the stitching's reports, and the scan shift simulations take their expected lengths and inversions from it. On the routed netlists of both levels of run top-route-4, 3,303 shift cycles through the block's ports passed every chain with its length and inversion (``make scan-sim-top``).

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input and output delay
   * - ``fld_valid``, ``fld_ready``, ``fld_data``
     - west
     - ``clk``
     - 0 to 0.376 ns
   * - ``pay_in``, ``pay_out``
     - west, east
     - ``clk``
     - 0 to 0.470 ns
   * - ``pat_valid``, ``pat_ready``, ``pat_data``
     - east
     - ``clk``
     - 0 to 0.423 ns
   * - ``m_axi_*``
     - north
     - ``clk``
     - 0 to 0.518 ns
   * - ``apb_*``
     - south
     - ``pclk``
     - 0 to 4.0 ns
   * - ``scan_in``, ``scan_out`` in ``func`` and ``mbist``
     - south
     - ``clk``
     - 0 to 0.376 ns
   * - every port in ``shift``
     - all
     - ``clk`` at 10 ns
     - 0 to 4.0 ns
   * - every port of ``ddu_bank`` but ``clk``, inside the block, in ``func`` and ``mbist``
     - north edge of each bank
     - ``clk``
     - 0 to 0.30 ns outside the bank
   * - every port of ``ddu_bank`` but ``clk``, in ``shift``
     - north edge of each bank
     - ``clk`` at 10 ns
     - 0 to 4.0 ns outside the bank

A budget applies to inputs and outputs alike, so ``fld_ready`` has an output delay of up to 0.376 ns. The budgets of the block's ports count from the register nearest the mean arrival of ``clk`` (Clocks and resets). Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output carries 4 fF, at both levels. The bank's budgets are closed inside the block and concern the chip only where it reuses the bank's own views (Specification, Timing budgets between the levels). The corners, uncertainty and derates of sign-off are given in the Specification (Modes and case analysis, and Targets). The payload bus crosses the block in two register stages and has no reset (Interface, Payload bus).

Sign-off meets every budget of the spared top, with setup slack of +36.1 ps at SS and hold slack of +4.0 ps at FF in every mode, and flat timing across both levels with each bank's own extraction meets setup by 44.2 ps at SS and hold by 1.9 ps at FF (run top-route-12). Timed by its Liberty view, as the chip sees it, the block leaves the margins of the table in Hand-off views.

Power and IR drop
-----------------

The block's supplies are VDD and VSS, with pins on M9 over the whole die. The block's static IR-drop limit is 3% per rail, measured from those pins and shared between the banks and the top's grid (Specification, Power grid and IR drop). The chip's own drop up to the block's pins comes on top of it.

Sign-off measures the power of the workload run. Each bank takes 36.8 mW, 30.0 mW of it in its five macros (run bank-signoff-6), and the block with its banks takes 181.7 mW in release 1.4 (top-route-12), against 185.1 mW in release 1.0. The 22 SRAM macros take 132.6 mW of it, their Liberty figures and the estimates of Specification, Memories together, and the logic of the block 49.3 mW. The top's own logic takes 22.1 mW, of which its clock network takes 4.8 mW and its design and setup repair buffers 6.4 mW (run cell-account-3). The top's drop analysis adds each bank's power from the bank's own sign-off run. The power of each SRAM macro is estimated in Specification, Memories.

.. list-table:: Static IR drop of each level
   :header-rows: 1

   * - Level
     - Share of the 3% limit
     - Measured
     - Run
   * - ``ddu_bank``
     - 1%
     - 0.670% (4.7 mV)
     - bank-signoff-6
   * - ``ddu_top``, the banks' power included
     - 2%
     - 1.720%
     - top-route-12
   * - block, the sum of both
     - 3%
     - 2.390%
     - bank-signoff-6 and top-route-12

Spare cells
-----------

Both levels carry spare cells for metal-only changes after tape-out. They stand in clusters spread over the logic of each level, and every cluster holds the same 16 cells: the 14 logic cells of the table and one tie-high (``TIEHIx1_ASAP7_75t_R``) and one tie-low cell (``TIELOx1_ASAP7_75t_R``).

.. list-table:: Cells of one cluster
   :header-rows: 1

   * - Kind
     - Master
     - Cells
     - Inputs tied
   * - ``inv``
     - ``INVx2_ASAP7_75t_R``
     - 2
     - low
   * - ``buf``
     - ``BUFx2_ASAP7_75t_R``
     - 1
     - low
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_R``
     - 2
     - high
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_R``
     - 2
     - low
   * - ``and2``
     - ``AND2x2_ASAP7_75t_R``
     - 1
     - high
   * - ``or2``
     - ``OR2x2_ASAP7_75t_R``
     - 1
     - low
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_R``
     - 2
     - low
   * - ``xor2``
     - ``XOR2x1_ASAP7_75t_R``
     - 1
     - low
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_R``
     - 2
     - low

The clusters are numbered from 0 without gaps. The cells of cluster k are named ``spare_c<k>_<kind>_<i>``, with i counting from 0 within the kind (``spare_c7_nand2_1``), and its tie cells ``spare_c<k>_tiehi`` and ``spare_c<k>_tielo``. The prefix ``spare_`` is reserved for them, and a cell with that prefix and any other name is a fault.

Each cluster has two tie nets of its own. ``spare_c<k>_hi`` is driven by the ``H`` pin of ``spare_c<k>_tiehi`` and ``spare_c<k>_lo`` by the ``L`` pin of ``spare_c<k>_tielo``. Every input of a spare cell is on its own cluster's tie net of the polarity in the table, the flop's clock, data, scan input and scan enable included, and every output is left open. A tie net feeds no cell outside the spares. A metal-only change takes a spare by moving its inputs from the tie net to the new logic and connecting its output. Inputs that the change does not use may stay on their tie net.

The spare distance of a placed cell is the largest, over the nine kinds, of the distance from its centre to the centre of the nearest spare of that kind in a complete cluster. A cluster is complete when it holds all 16 cells and none of them is in use. The level's spare distance is the largest over its placed cells and must be within 28 µm at both levels (Specification, Spare cells). Placed cells are the standard cells of the layout other than the spares, their ties, fill, decap and tap cells, and the macros do not count. The spares with their ties must make 1% to 2% of the placed cells.

.. list-table:: Spare cells of each level (runs spares-bank-1, top-route-12)
   :header-rows: 1

   * - Level
     - Placed cells
     - Clusters
     - Spare cells with ties
     - Share
     - Spare distance
   * - ``ddu_bank``
     - 22,400 (release 1.1)
     - 16
     - 256
     - 1.14%
     - 25.4 µm
   * - ``ddu_top``
     - 41,102 (revision 4)
     - 49
     - 784
     - 1.91%
     - 24.2 µm

Every spare of release 1.4 is tied. In release 1.3, revision 3 took nine spares of the top's clusters 0 and 2 (Specification, Revision 3).

``make targets`` checks the spares of a level when its spared layout is given, as ``TARGETS_BANK_SPARES_DEF`` and ``TARGETS_TOP_SPARES_DEF``. Both are empty by default, and the items then print as not checked. Each level has two items.

* ``spare_count_bank`` and ``spare_count_top`` pass when every cluster up to the highest number holds its 16 cells with the masters of the table, every spare is placed, the spares make 1% to 2% of the placed cells, and the tie nets are as described above.
* ``spare_distance_bank`` and ``spare_distance_top`` pass when the level's spare distance is within its limit. The item names the farthest cell and the spare it is measured to.

Both items read the layout's components and nets line by line, and a line that fits no form of the DEF that the router writes, a missing file or a cell that the LEF files do not size fails them as not measured. After a metal-only change, ``TARGETS_BANK_SPARES_USED`` or ``TARGETS_TOP_SPARES_USED`` names a file of the spares in use, one a line, or is set to ``find``, which takes as used every spare with an input off its tie net or an output on a net. The used spares are then listed and not judged, the others must still be tied as above, and the distance over the clusters that are still complete is printed and not judged, since a metal-only change cannot move a cell. ``flow/scripts/check_spares.py`` makes the same checks on one layout from the command line, with ``--used`` and ``--find-used`` for the two ways of naming the used spares.

What is estimated
-----------------

The following figures are estimates or are not measured yet.

* The kit gives the SRAM macros a typical timing view only, so the Liberty views of both levels hold the macros' typical timing at SS and FF as at TT. Sign-off derates the macros by 10%, and every path that starts or ends at a macro is an estimate.
* SRAM power is the figure per macro in Specification, Memories, and the macros' behaviour in simulation is the project's own model of each.
* Throughput and hit latency are measured by the testbench on the RTL. Sign-off's gate-level simulation runs the bench's runs on the final netlists and checks their results, not these figures. The BIST duration is also measured on the routed netlists (Memory BIST over APB).
* The views have not been read in a chip's own flow. The margins of Hand-off views must hold the chip's clock balance error as well as its variation, which the budgets leave out.
