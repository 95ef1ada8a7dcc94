interface-figures-1
===================

Timing figures that the Interface and the Specification give, measured on revision 4's RTL at ca146d7 by ``make rev4-figures`` (``tests/figures/figures_tb.sv``, seed 1, 4.5 s). The bench drives the ports as the chip would: fields from a queue or a random mix, a patch sink that is always ready, an AXI4 slave that takes every address and beat at once and answers each write 32 cycles after its address, and APB at 100 MHz. It reads ``STATUS.CLEARING`` as the register block would return it in each ``clk`` cycle and the pending flags of bank 0's in-flight entries, so that no figure depends on the slow APB polling. Every edge is counted at the rising edge of ``clk`` at which the handshake or flag is sampled.

.. code-block:: text

   FIGURE reset_clear_cycles 258
   FIGURE clear_start_after_access 5
   FIGURE clear_cycles 260
   FIGURE miss_latency_cycles 63
   FIGURE hit_latency_cycles 16
   FIGURE insert_pending_cycles 16
   FIGURE pat_valid_rise_edge 15
   spread_quarter_new: 4000 fields, 1005 new, 1010 inserts counted in 4000 cycles
   bank0_hits: 4000 fields, 0 new, 0 inserts counted in 4000 cycles
   bank0_quarter_new: 2902 fields, 736 new, 739 inserts counted in 4000 cycles
   bank0_all_new: 1780 fields, 1780 new, 1776 inserts counted in 4000 cycles
   bank2_quarter_new: 2902 fields, 740 new, 741 inserts counted in 4000 cycles
   bank2_all_new: 1715 fields, 1715 new, 1713 inserts counted in 4000 cycles
   FIGURE ready_low_after_error 4
   error: 3 fields accepted after the edge of the failing response, 6 writes and 5 patches after it
   FIGURE reset_reads 6
   FIGURE reset_reads_with_pslverr 6
   FIGURES DONE

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Where the documents give it
   * - clear after a reset, from the first ``clk`` cycle out of reset to the first cycle in which ``CLEARING`` reads 0
     - 258 cycles
     - Interface, First cycles of a clear
   * - clear written while idle, from its access to its start C, and from C to the first cycle in which ``CLEARING`` reads 0
     - 5 and 260 cycles
     - Interface, First cycles of a clear
   * - hit without contention, from the edge that accepts the field to the edge that takes its patch, and to the edge that raises ``pat_valid``
     - 16 and 15 edges, the most of 16 hits over the four banks
     - Specification, Targets and Pipeline
   * - insert without contention, from the edge that accepts the field to the first edge at which none of bank 0's entries is pending
     - 16 edges, so the entry is pending until the 15th
     - Interface, Bank and set of a key
   * - fields accepted in 4,000 cycles after 300 of warm-up: spread over the banks with a quarter new; one bank with no new key; one bank with a quarter new; one bank with every key new
     - 1000, 1000, 725 (banks 0 and 2), 445 (bank 0) and 428 (bank 2) a kilocycle
     - Interface, Patch stream; Specification, Targets (throughput)
   * - failing write response taken at edge e: the first edge after it at which ``fld_ready`` is 0, with ``fld_ready`` 0 for the 500 cycles that follow
     - e+4, three fields accepted at e+1 to e+3
     - Interface, AXI4 write master
   * - reads of ``ID`` that start 50 ns into a reset of ``rst_n``, with ``rst_n`` released 1, 5, 10, 20, 30 and 40 ns after each starts, each ending after the release
     - 6 of 6 complete with ``PSLVERR``
     - Interface, Simultaneous requests

A miss without contention took 63 cycles to its patch, which is the write response's 32 cycles and the way out. The hit keys of the rate runs are 96 of each bank's keys in sets 0 to 47, at most four a set, so no insert displaces one, and the new keys fall in sets 48 to 255. The design's ``INSERTS`` count in each window differs from the bench's count of new keys by a few, because an insert is counted at its outcome, some cycles after its field. A second run of a copy of the bench with ``B_DELAY`` at 8 in place of 32 gave the same rates, so the one-bank rates are set by the bank, not by the 16 outstanding writes.

The target fails unless the run ends with ``FIGURES DONE`` and prints every figure in ``REV4_FIGURE_NAMES``. It was seen to fail on a list that named a figure the bench does not print (``rev4-figures: no figure no_such_figure``) and on a run cut short by its time-out (``FIGURES_TIMEOUT=2``, ``rev4-figures: the run failed``).

Not measured: the figures with contention, the rates with the patch sink or the fabric stalling, and an access whose cycle in the ``clk`` domain comes before a falling ``rst_n`` reaches that domain, which this run does not make. The figures are on the RTL only, and ``make rev4-figures`` is not part of CI.
