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
to 14,487 cells, a factor of 1.14. The first top placement (run top_01) added
16,162 repair and port buffers to the top's 32,979 cells, a factor of 1.49,
most of them on the long wires across the centre column and on paths that
miss setup by up to 1.9 ns.

One miss-queue entry costs about 480 cells at the top (the queue at 12 and 16
entries differed by 1,920 cells in a scratch synthesis) and about 107 in each
bank's reservation table, so about 900 synthesised cells in all.

- With the bank's factor for both levels and 5% for the clock tree and hold
  repair: 83,903 x 1.2 = about 100,700 placed cells at 16 entries, so 104,000
  would take about 19 entries.
- With each level's measured factor: 4 x 14,487 + 49,141 = about 107,100
  placed cells at 16 entries, so 104,000 would take about 13 entries.

The two readings bracket the planned 16, and both put 16 entries within 3.5%
of 104,000. The top's factor comes from a run that misses timing badly, and
the RTL pipelining that follows changes it, so ``MISS_ENTRIES`` stays at 16
and is checked again at the first routed run. A value of 20 was tried in
between and taken back on the top's figure.

The split between the levels is off the plan's estimates (the banks about a
third low, the top about three times its 16,000), while the total is close.
The estimates in the specification are corrected to the measured split
(:doc:`../doc/plan`, Sizing), and no logic was added or removed to reach them.
