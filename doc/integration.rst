Integration notes
=================

Geirrod-DDU is delivered to chip integration as one hard block, ``ddu_top``, into which the four bank partitions and the SRAM macros are merged. The chip holds two instances, one for each 400 Gb/s port, and each is integrated alike. The block's ports, registers and behaviour are specified in Interface, and its design, floorplan and clock plan in the Specification. These notes give what chip integration needs besides.

Hand-off views
--------------

Every view is built by make from a clean checkout of the repository and the installed tools (``make route views`` for the bank, ``make top-gds`` for the top, or ``make signoff`` for both levels and their sign-off). Both levels are routed to GDS from the frozen RTL, and the figures below name the runs in the runs record that made them. The block's own abstract and timing views are not built yet.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Status
   * - GDS
     - ``ddu_top`` with the banks and the cells merged; the SRAM macros stay as their abstracts, since the kit gives them no layout
     - built: ``build/ddu_top/15_final.gds`` with ``build/ddu_bank/6_final.gds`` inside (run top-route-3)
   * - LEF abstract
     - outline, pins, routing blockages on M1 to M7, supply pins on M9
     - not built (the bank's abstract is built, ``build/ddu_bank/views/ddu_bank.lef``)
   * - Liberty
     - timing views of ``ddu_top`` at SS, TT and FF, from the routed design
     - not built (the bank's views are built, one session a corner)
   * - netlist
     - final gate-level netlist with the scan chains, the banks as instances of ``ddu_bank``
     - built: ``build/ddu_top/15_final.v`` and ``build/ddu_bank/6_final.v``
   * - SPEF
     - extracted parasitics of the top and of the bank
     - built: ``build/ddu_top/15_final.spef`` and ``build/ddu_bank/6_final.spef`` (one extraction each, from the kit's single rule set)
   * - SDC
     - one file for the modes ``func``, ``mbist`` and ``shift``, the mode taken from ``SIGNOFF_MODE``
     - written: ``constraints/ddu_top.sdc``
   * - BIST and scan port description
     - these notes, with Interface (Memory BIST and Scan)
     - written

The outline follows from the bank's size and the band's height, which the floorplan derives from the synthesized netlists (Specification, Floorplan). On the bank's own views it is 400.788 x 274.320 µm (run top-route-3). The pin sides are given in Specification, Channels and pins.

Clocks and resets
-----------------

``clk`` enters at the centre of the north edge and ``pclk`` on the south edge with the APB ports. The two are asynchronous, and the block needs no phase relation between them. The plan puts the registers of every ``clk`` port on an early branch of the block's clock tree, at most about 200 ps from the ``clk`` pin (Specification, Clock latency budget). As built they are not on an early branch: at SS they are clocked at a mean of about 484 ps from the ``clk`` pin, within 38.8 ps of that mean by sign-off (run top-signoff-1; Design review, row 24). The port budgets count from that mean arrival, so the block's side of each interface is later than the ``clk`` pin by that latency. The arcs of the Liberty view count from the ``clk`` pin and include it, and the chip times the parser, the DMA engine and the memory fabric against them.

``rst_n`` is also the reset of the block's peers on ``clk``, which are the parser's field stream, the DMA engine's patch stream and the AXI port (its ARESETn), and the chip must reset them together (Interface, Clocks and resets). ``presetn`` belongs to the APB peer. Each reset may be asserted asynchronously, alone or with the other, and must be held low for the minimum length given in Interface. After ``rst_n`` the block clears its tables before it takes fields, and software then sets ``CTRL.ENABLE``.

Memory BIST over APB
--------------------

The memory BIST runs at speed on ``clk`` and is driven over APB on ``pclk``. A run over all 22 macros goes as follows.

#. Write ``CTRL`` with ``ENABLE`` at 0, so that no field is accepted.
#. Read ``STATUS`` until ``IDLE`` is 1 and ``CLEARING`` is 0.
#. Write ``CTRL`` with ``ENABLE`` at 0 and ``BIST_START`` at 1.
#. Read ``STATUS``. If ``BIST_REFUSED`` is 1 the block was not idle, so write 1 to that bit to clear it and go back to step 2.
#. Read ``STATUS`` until ``BIST_BUSY`` is 0 and ``BIST_DONE`` is 1.
#. Read ``BIST_FAIL``, which holds one bit for each macro (Interface, Memory BIST), and ``BIST_CYCLES``.
#. Read ``STATUS`` until ``CLEARING`` is 0, since the tables are cleared after the run, and set ``CTRL.ENABLE`` to resume traffic.

A run lasts about 5 µs at the packet clock. Each register access takes several ``pclk`` cycles, because it crosses into the ``clk`` domain and back. A macro passes when its bit of ``BIST_FAIL`` is 0.

Scan
----

Scan test uses the south-edge ports ``test_mode``, ``scan_en``, ``scan_in[19:0]`` and ``scan_out[19:0]``. With ``test_mode`` and ``scan_en`` at 1, every scanned flip-flop shifts on ``clk`` at up to 100 MHz, those of the ``pclk`` domain included, which the test clock mux then clocks from ``clk``. ``test_mode`` holds the synchronized resets inactive, and ``rst_n`` and ``presetn`` should be held high throughout. ``pclk`` has no effect in shift.

.. list-table::
   :header-rows: 1

   * - Ports
     - Chains
     - Flip-flops
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - top chains 0 to 3
     - 3,102, 3,103, 3,102 and 3,103
   * - ``scan_in[7:4]``, ``scan_out[7:4]``
     - chains 0 to 3 of bank 0
     - 1,643 each
   * - ``scan_in[11:8]``, ``scan_out[11:8]``
     - chains 0 to 3 of bank 1
     - 1,643 each
   * - ``scan_in[15:12]``, ``scan_out[15:12]``
     - chains 0 to 3 of bank 2
     - 1,643 each
   * - ``scan_in[19:16]``, ``scan_out[19:16]``
     - chains 0 to 3 of bank 3
     - 1,643 each

The four banks are one hardened design, so their chains are alike. The top's chains hold the two payload stages. The chain lengths are fixed by the stitching after placement. No lockup latch stands in any chain, because no chain crosses between the levels.

Four flip-flops are not scanned, the two asynchronous-clear stages of the ``clk`` reset synchronizer and the two of the ``pclk`` reset synchronizer. The kit's only flip-flop with an asynchronous clear has no scan form. Test patterns are not part of the hand-off. The shift path of every chain was simulated on the routed netlists of both levels through the block's ports (``make scan-sim-top``, run top-route-3), and every chain shifted its pattern through.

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
   * - every port in ``shift``
     - all
     - ``clk`` at 10 ns
     - 0 to 40% of the period

A budget applies to inputs and outputs alike, so ``fld_ready`` has an output delay of up to 0.376 ns. The budgets count from the mean arrival of the clock at the block's port registers. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output carries 4 fF. The corners, uncertainty and derates of sign-off are given in the Specification (Modes and case analysis, and Targets). The payload bus crosses the block in two register stages and has no reset (Interface, Payload bus).

Power and IR drop
-----------------

The block's supplies are VDD and VSS, with pins on M9 over the whole die. The block's static IR-drop limit is 3% per rail, measured from those pins and shared between the banks and the top's grid (Specification, Power grid and IR drop). The chip's own drop up to the block's pins comes on top of it.

The power of the SRAM macros is estimated in Specification, Memories. Sign-off measures the power of the workload run: 36.9 mW for each bank (bank-signoff-4) and 185.8 mW for the block with its banks, 160.3 mW of it in the macros (top-signoff-1). The top's drop analysis adds each bank's power from the bank's own sign-off run.

What is estimated
-----------------

The following figures are estimates or are not measured yet.

* Timing through every SRAM macro rests on the kit's typical view with a 10% derate, so every path that starts or ends at a macro is an estimate.
* SRAM power is the figure per macro in Specification, Memories, and the macros' behaviour in simulation is the project's own model of each.
* Throughput, hit latency and BIST duration are measured by the testbench on the RTL; sign-off's gate-level simulation runs the bench's runs on the final netlists and checks their results, not these figures.
* The block's own Liberty view is not built, so the port timing that the chip sees is given by the budgets above, which sign-off and the flat timing check hold the block to.
