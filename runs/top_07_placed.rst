Top run 7: placed and clocked, routing stopped at pin access
============================================================

Run 7 takes the RTL of commit 2c27a14 (the RTL of run 6) with the
regenerated bond-box abstract through placement, repair and the clock tree,
with repair after the tree switched off (see :doc:`top_06_first_tree`). The
tree was built against bank views written from the bank's own clock tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - WNS / TNS after placement and repair, ideal clocks (ps)
     - -181 / -62,776
   * - hold after repair, ideal clocks (ps)
     - -5
   * - ``core_clk`` latency at SS, top registers and macro pins (ps)
     - 203 to 542 (the bond boxes last)
   * - ``core_clk`` skew at SS, top only (ps)
     - 340
   * - ``fabric_clk`` latency and skew at SS (ps)
     - 112 to 299, skew 187
   * - setup WNS / TNS after the tree, no repair (ps)
     - -450 / -133,890
   * - hold after the tree, no repair (ps)
     - -111
   * - placed cells after the tree (no taps or fill)
     - 58,059
   * - SLVT share of cells
     - 13.0%

The tree builder gives the bank pins and the bond boxes a macro tree of
their own, which reaches the bank pins at about 170 ps and the boxes last,
and it hangs the gated groups below their clock gates without balancing
them against the free registers, whose leaves run to 527 ps. A bank's
registers see the clock about 170 ps after its pin, so the banks' registers
are clocked about 340 ps and the top's latest about 530 ps after the port.
That leaves about 190 ps of skew across the hierarchy and a top skew of
340 ps, against a limit of 100 ps across the hierarchy, and the insertion
(542 ps at the boxes) is near its 595 ps limit. The next tree has to be
built by hand: a trunk on M6 and M7 up the centre column, taps for the four
banks placed so that the bank registers and the top's registers arrive
together, and the gated groups balanced against the free registers.

Global routing then stopped at pin access on the bond boxes' lowest
connected input, as recorded in :doc:`top_06_first_tree`, so the top has no
routed database, GDS or extracted parasitics in this run. Its ``signoff``
run has every layout, extraction and timing check fail for the missing
``final.odb`` and ``final.gds``.
