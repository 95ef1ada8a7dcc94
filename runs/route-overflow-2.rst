route-overflow-2
================

The top's last global route of release 1.0 ended 112 tracks over the adjusted capacity (top-route-4, route-overflow-1), in the strips over the banks and at the east end of the centre region, where the repair and hold buffers of the band stood. Three changes were judged at global route this time, each on the flow of 51e355e, first with the views of release 1.0's bank (runs A, C, P) and then with the bank of bank-route-6 (runs top-route-6 and R):

.. list-table:: ``ddu_top``, tracks over the capacity less the 25% layer adjustment at the last global route
   :header-rows: 1

   * - Run
     - Change
     - Bank views
     - Cells at global route
     - First route
     - Last route
   * - top-route-4
     - release 1.0
     - release 1.0
     - 45,429
     - 69
     - 112
   * - A
     - fewer buffers (wire-estimate-2, scan-order-1, hold-repair-1)
     - release 1.0
     - 40,764
     - 86
     - 102
   * - C
     - A with routability-driven global placement
     - release 1.0
     - 41,283
     - 57
     - 63
   * - P
     - A with the planned payload repeaters (design-repair-2)
     - release 1.0
     - 41,074
     - 102
     - 100
   * - top-route-6
     - A
     - bank-route-6
     - 41,008
     - 57
     - 53
   * - R
     - top-route-6 with routability-driven global placement
     - bank-route-6
     - 41,157
     - 71
     - 88

The same flow gave 102 and 53 tracks on two banks whose abstracts differ only in their pins' timing, and routability-driven placement helped on one of them and hurt on the other, so each figure here carries some 40 tracks of spread from the placement alone. The 53 tracks of top-route-6 lie on 48 gcell edges, each over by one track (M2 19, M4 19, M6 10, M3, M5 and M7 5), all within their real tracks:

.. code-block:: text

   x 220-240 um, y 210-240 um   16 edges   the centre region's east end, where its nets leave for bank 3, payload stage 2 and the column
   x 120-160 um, y 200-220 um   14 edges   the strip over bank 1 beside payload stage 1
   x 360 um,     y 150-170 um    5 edges   the column's logic strip beside the SRAM pins
   elsewhere in the bank strips  13 edges

Every horizontal wire of the top runs in the band, since only M7 crosses the banks, and the band holds M4 and M6 at 36% on average but not where the centre's and the bank strips' nets meet. The placement of release 1.1 (top-route-8 to top-route-10, with a band three rows lower in margin) ended 64 tracks over on 59 edges (M4 39, M2 12, M6 11, M3 2), 31 of them in the strip over bank 1 beside payload stage 1, 14 at the centre region's east end and 9 in the column's strip. The figure stays in ``signoff/pending`` as ``overflow_top``, and the detailed route of every run was clean.
