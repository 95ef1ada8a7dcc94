port-variation-1
================

A trial, not kept, of closing the patch interface's hold with the chip's variation charged to the block (``signoff/pending``, ``top_port_variation``). On a copy of top-route-4's database, only the ECO stage was run again, with the patch interface's minimum input and output delays at -14 ps in its own session (13.5 ps of variation at FF, rounded up). The final stage and the view check read the project's constraints as they stand.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-4
     - trial
   * - hold endpoints below the ECO's margin, buffers inserted
     - 41, 3,951
     - 43, 3,958
   * - patch interface hold at FF, block with and without the shared-clock credit, view
     - 14.4, 7.5, 7.3 ps
     - 14.4, 7.5, 7.2 ps
   * - worst patch output hold at FF under the trial's -14 ps
     - 0.4 ps (``pat_data[10]``)
     - 0.4 ps (``pat_data[10]``)

The ECO's hold repair left the output paths untouched: ``pat_data[10]`` runs from ``u_patch_queue.pat_data_q[10]`` through one inverter and the port buffer ``output18551`` to the pin, and under the trial's constraints it held 0.4 ps after the repair, below the repair's 8 ps margin. The ``pat_ready`` input paths already met the trial's figure (17.8 ps and more). The next step is a delay cell placed by script ahead of each patch output's port buffer in the ECO, checked by the view check; it was not tried.
