Synthesis run 1: cell count and MISS_ENTRIES
============================================

The first ORFS synthesis of both levels, with ``MISS_ENTRIES`` at its planned
16, counted the cells that set the miss-queue size. Banks, SRAMs and boxes are
macros in the top's count.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesised cells
     - Flops
     - Estimate in the plan
   * - ``tag_bank``
     - 12,731
     - 1,308
     - 22,000
   * - ``llc_stack_slice`` (own cells)
     - 32,979
     - 8,411
     - 16,000
   * - total with four banks
     - 83,903
     -
     - 104,000 placed

Placement and electrical repair of the bank (run bank_02) took it from 12,731
to 14,487 cells, a factor of 1.14. The clock tree and hold repair add more,
which we take as another 5% until a routed run measures it, so about 1.2
from synthesis to the final database.

One miss-queue entry costs about 480 cells at the top (the queue at 12 and 16
entries differed by 1,920 cells in a scratch synthesis) and about 107 in each
bank's reservation table, so about 900 synthesised cells in all.

- At 16 entries: 83,903 x 1.2 = about 100,700 placed cells.
- Each further entry: about 900 x 1.2 = 1,080 placed cells.
- 104,000 is reached at about 16 + 3.3 entries.

``MISS_ENTRIES`` is set to 20, the nearest whole value. The count is checked
again at the first routed run. The split between the levels is off the
plan's estimates (banks about 55% low, the top about twice), while the total
is close. The estimates in the specification are corrected to the measured
split (:doc:`../doc/plan`, Sizing), and no logic was added or removed to
reach them.
