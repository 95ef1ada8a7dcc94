interface-figures-2
===================

The one-bank rates of the Interface (Patch stream) in all four banks, measured on revision 4's RTL at 9c25517 by ``make rev4-figures`` (``tests/figures/figures_tb.sv``, seed 1, 8 s). The bench and its drive are those of interface-figures-1, with the one-bank rates run in banks 0, 1, 2 and 3 in turn in place of banks 0 and 2. Each rate counts the fields accepted in 4,000 cycles after 300 of warm-up, with 16-byte keys and each write answered 32 cycles after its address.

.. code-block:: text

   spread_quarter_new: 4000 fields, 1005 new, 1010 inserts counted in 4000 cycles
   bank0_hits: 4000 fields, 0 new, 0 inserts counted in 4000 cycles
   bank0_quarter_new: 2902 fields, 736 new, 739 inserts counted in 4000 cycles
   bank0_all_new: 1780 fields, 1780 new, 1776 inserts counted in 4000 cycles
   bank1_quarter_new: 2917 fields, 703 new, 701 inserts counted in 4000 cycles
   bank1_all_new: 1733 fields, 1733 new, 1736 inserts counted in 4000 cycles
   bank2_quarter_new: 2935 fields, 716 new, 717 inserts counted in 4000 cycles
   bank2_all_new: 1715 fields, 1715 new, 1713 inserts counted in 4000 cycles
   bank3_quarter_new: 2918 fields, 731 new, 727 inserts counted in 4000 cycles
   bank3_all_new: 1500 fields, 1500 new, 1500 inserts counted in 4000 cycles
   FIGURE ready_low_after_error 4
   error: 3 fields accepted after the edge of the failing response, 9 writes and 7 patches after it
   FIGURES DONE

.. list-table::
   :header-rows: 1

   * - Fields that all fall in one bank
     - Bank 0
     - Bank 1
     - Bank 2
     - Bank 3
   * - a quarter new, fields a kilocycle
     - 725
     - 729
     - 733
     - 729
   * - every key new, fields a kilocycle
     - 445
     - 433
     - 428
     - 375

Fields spread over the banks with a quarter new, and fields that all hit in bank 0, are accepted at 1000 a kilocycle as in interface-figures-1. The clear, latency, ``fld_ready`` and reset figures are the same as in interface-figures-1; the failing response now falls at another point of the mix, so 9 writes and 7 patches follow its edge in place of 6 and 5. With every key new, bank 3 takes 13% fewer fields than bank 2; the four banks are the same partition, so the difference comes from the top, and its cause was not looked into.

``make rev4-figures`` now requires all eight one-bank figures. It was seen to fail on a list that named ``bank4_all_new_fields_per_kcycle``, which the bench does not print (``rev4-figures: no figure bank4_all_new_fields_per_kcycle``).

Not measured: the rates with other key lengths or response delays, and a failing write response with the queues full, which this bench does not make.
