in-flight-window-1
==================

The window of fields in flight (Interface, Field stream; Specification, Slot FIFO), measured on revision 4's RTL at 78fbd85 by the sign-off command's bench check (``make bench-top``) and by ``make rev4-window-wide`` and ``make rev4-window-gap``, seed 1.

The ``stalls`` run ends with the in-flight window test. Every field has a length of 0 or of 17 to 31, so it takes no bank and no credit, and the count of fields in flight is the only thing that holds the input. The source offers a field in every cycle. With the sink stopped for 1,200 cycles exactly 256 fields must be taken, and ``fld_ready`` must be 0 at every one of the last 200 of them. The sink then takes a patch in 5% of the cycles for 2,000 cycles, and a second stop of 200 cycles must find exactly 256 fields in flight. The bench's own check of every accepted field fails on a field taken with 256 already in flight, in this test as in every other. The stopped-sink test earlier in the run, with 70% of the fields to bank 2, takes 124 fields before that bank's FIFOs hold the input, so it never reaches the window.

.. code-block:: text

   stalls: 124 fields taken while the sink was stopped
   in-flight window: 256 fields taken while the sink was stopped
   in-flight window: the slow sink took 107 patches and the input 107 fields, 256 in flight after the second stop

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  coverage     3 of 3 items passed      lines 99.83%, branches 99.38%
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed      96.7% killed, 95.0% of the control mutants
         note: survivor 28 (all): ddu_sram_64x256.sv:28: 'bist_sel ? bist_ce : func_ce' stuck at 1
         note: survivor 97 (control): ddu_top.sv:693: '&bist_done_q' stuck at 1

The survivors are the two equivalent ones of rtl-mutants-4. The mutant draw does not hold the window's comparison.

A window one field wider
------------------------

``tests/cases/window/ingest_window_wide.patch`` turns ``in_flight_after < 10'(WINDOW)`` into ``<=`` in ``rtl/ddu_ingest.sv``. ``make rev4-window-wide`` (in CI) applies it after revision 4's RTL patches to a copy under ``build/rev4/window_wide`` and runs the ``stalls`` run with no stop at the first error. The failures, without their cycles, must be exactly its list, and were:

.. code-block:: text

   in-flight window: 257 fields taken while the sink was stopped, not 256
   in-flight window: 257 fields in flight after the second stop, not 256
   field accepted with 256 fields in flight      (92 times)
   rev4-window-wide: 94 failures, exactly those listed

With that ingest the slow sink took 106 patches and the input 106 fields. The comparison was seen to fail against an empty list and against a list whose repeated lines kept a leading space.

A source that offers every other cycle
--------------------------------------

``make rev4-window-gap`` (outside CI) runs the same test on revision 4's RTL with ``+window_keep_gap``, so the source keeps the run's ``+gap=2`` and offers a field only every other cycle. The count of fields in flight takes a field in every cycle in which ``fld_ready`` is 1 and learns a cycle later that none came, so at 255 ``fld_ready`` is 1 in the cycles without a field and 0 in the cycles with one. The input stops at 255, one short of the window, and each patch sent lets one field in. The run must fail at exactly these three checks, and did:

.. code-block:: text

   in-flight window: 255 fields taken while the sink was stopped, not 256
   in-flight window: fld_ready is 1 in 100 of 200 cycles with the sink stopped
   in-flight window: 255 fields in flight after the second stop, not 256
   rev4-window-gap: 3 failures, exactly those listed

Whether such a source meets the cycles with ``fld_ready`` at 1 depends on the cycle in which the count reaches 255, so another phase fills the 256th place. The test was not run at other phases or seeds.

Not checked: the number of cycles from a patch sent to the next ``fld_ready`` at 1, which the Interface does not give, and the window with fields of good lengths, which a stopped sink cannot reach because the banks' FIFOs and result FIFOs fill first.
