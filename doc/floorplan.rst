Floorplan
=========

Both levels are sized from measured cell area. The figures below come from
the first synthesis of the current RTL (ORFS synthesis at the slow corner,
LVT, RVT and SLVT allowed) and will be redone at RTL freeze, when the outlines
are fixed.

Tag bank
--------

The bank is one row of four ``fakeram_256x128`` macros (16.72 x 84.0 um, all
pins on one long edge on M4). The row fills the core from its south to its
north edge, so the standard cells live in three full-height regions between
and beside the macros:

.. list-table::
   :header-rows: 1

   * - Region, west to east
     - Contents
     - Width (um)
   * - S0, mirrored (MY)
     - ways 0 to 2, pins facing east
     - 16.72
   * - compare region A
     - compare, ECC check and hit qualify of ways 0 to 5
     - ``COMPARE_WIDTH``
   * - S1 (R0) and S2 (MY), back to back
     - ways 3 to 8, pins facing A and B
     - 33.44
   * - compare region B
     - ways 6 to 11
     - ``COMPARE_WIDTH``
   * - S3 (R0)
     - ways 9 to 11, pins facing B
     - 16.72
   * - interface strip
     - port registers, result register, reservation table, counters
     - the rest

Routing crosses the macros on M5 and M6, since the macros block M1 to M4.
The interface strip lies on the east edge, and every bank pin is on that
edge on M4 or M6. The top mirrors the east banks, so the strip always faces
the centre column.

Sizing
~~~~~~

The core is 312 rows high (84.24 um), one macro height rounded up to whole
rows. Its width follows from the utilisation target of 54%, counted as
standard-cell area over the core area less the macro area:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - standard cells after the scan swap (12,725 cells, 1,308 flops)
     - 1,868 um\ :sup:`2`
   * - area needed at 54%
     - 3,459 um\ :sup:`2`
   * - macros (4 x 16.72 x 84.0)
     - 5,618 um\ :sup:`2`
   * - core area
     - 9,077 um\ :sup:`2`
   * - core width (1,996 sites of 0.054 um)
     - 107.784 um
   * - die, with a 1.08 um margin all round
     - 109.944 x 86.400 um
   * - utilisation with the macros included
     - 82%

The 40.9 um left beside the macros is split into two compare regions of
12.96 um and an interface strip of 14.98 um. Every macro has a 1 um keep-out,
where rows are cut.

Pins
~~~~

The bank has 215 signal pins, all on the 84 um east edge. M4 offers 1,750
tracks there and M6 1,312. With pins at least two tracks apart and 2 um kept
clear at each corner, the pin placer finds 1,501 slots, so the pins take 14%
of them.

Power
~~~~~

M1 and M2 carry the rails (0.54 um pitch). M5 straps (0.12 um wide) run north
to south over the whole bank on a 5.4 um pitch and meet the macros' M4
supply bars. M6 straps (0.288 um wide, 5.4 um pitch) run east to west and are
the bank's supply pins. The bank's share of the static drop is 1.0%.

Top level
---------

The top's first synthesis has 32,310 cells of its own (8,411 flops) and
4,650 um\ :sup:`2` of standard cells before the scan swap. Its floorplan
follows the plan: banks in the four quadrants, west banks as placed and east
banks mirrored, north and south banks 12 um apart, and the centre column
(victim output registers, victim SRAM, the 2 x 2 bond-box cluster, fill SRAM
and the router, response and hit-data registers from north to south). The
outline is derived once the bank outline above is settled.
