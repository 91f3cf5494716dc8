Top run 8: pin access found, a balanced tree, and global routing overflowed
===========================================================================

Run 8 takes the top from synthesis (commit e87de0b, RTL of the freeze,
register arrays mapped before Yosys's memory pass) against the views of bank
run 8, with a new bond-box abstract and a clock tree balanced by script. It
reached global routing, which overflowed around the box cluster, and the
outline was widened for run 9.

Pin access at the bond boxes
----------------------------

Runs 6 and 7 stopped at DRT-0073 on the lowest connected input of every
bond box. A block with one box and a few ports showed the same error, and
it went away when the M4 obstruction of the box was taken out. The bars of
that obstruction stood 48 nm from each pin. They are 72 nm wide, and the
kit's M4 and M5 spacing table asks 72 nm between a shape wider than 24 nm
and anything beside it::

    SPACINGTABLE
     PARALLELRUNLENGTH 0.0
     WIDTH 0.0 0.024
     WIDTH 0.025 0.072 ;

so no via or wire on any box pin was legal, and the router reports only the
first pin it tries. With 72 nm of clearance the small block passes in all
four orientations and routes clean, and the top passes pin access. The
router stopping at the first pin is why the error seemed to follow the
lowest connected input in run 7. ``make check-box-views`` now runs pin
access on four boxes in CI, and fails on the old abstract.

Clock tree
----------

With the banks' inner delay in their views, the tree builder put the banks,
the bond boxes and the 120 clock gates on a macro tree and placed 14 delay
buffers ahead of the whole register tree, which took the top's registers to
404 to 557 ps at SS on a trial placement. The tree is now built with
``-no_insertion_delay`` and balanced by ``flow/scripts/clock_balance.tcl``
(doc/floorplan.rst, Clock trees). Arrivals at SS with placement
parasitics:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Stock tree (trial placement)
     - Run 8
   * - ``core_clk`` registers of the top (ps)
     - 404 to 557
     - 333 to 402, median 358
   * - ``fabric_clk`` registers (ps)
     - 190 to 243
     - 220 to 295
   * - bank clock pins (ps)
     - 193 to 212
     - 230 to 238
   * - delay buffers
     - 14 ahead of the register tree, more on the macro tree
     - 324 on ``core_clk``, 27 on ``fabric_clk``

The banks' registers sit 112 to 187 ps inside their pins (Liberty of bank
run 8), so they lie between about 342 and 425 ps, and the flat spread on
``core_clk`` is about 95 ps before routing.

Hold repair after the tree first found 7,700 endpoints under its 15 ps
margin, 6,300 of them scan inputs, and stopped at its buffer limit::

    [INFO RSZ-0032] Inserted 12492 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

With a 5 ps margin and the kit's delay cells freed it finished::

    [INFO RSZ-0046] Found 5122 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7743 hold buffers.
    worst slack max -315.99
    worst slack min -6.09

The top then held 65,788 cells (9,028 um\ :sup:`2`), 7,412 of them hold
buffers. Setup after placement was -179.7 ps (TNS -135,531 ps), in the
router's allocation path as in run 7.

Global routing
--------------

Global routing passed pin access and then ran its overflow iterations at
two to ten minutes each. It was stopped after 12, and the clock-tree
database was routed again with three congestion iterations and the
routing overflow allowed, at the flow's layer adjustment (0.25) and at
0.10. Even at 0.10::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              738556        444713           60.21%            22 /  2 / 27075
    M3              973139        449855           46.23%             2 / 18 / 34475
    M4              719394        353478           49.14%            18 /  2 / 30425
    M5              726190        242205           33.35%             2 / 12 / 13480
    M6              584532        206494           35.33%            18 /  3 / 18821
    M7              587166        128204           21.83%             3 /  7 / 8588
    Total          4328977       1824949           42.16%            65 / 44 / 132864

Usage over the whole die is 42%, and the overflow lies over and around the
2 x 2 box cluster (``top_08_congestion.png``, drawn from the router's
congestion report by ``scripts/congestion_picture.py``), where every layer up to M7 belongs to the boxes. In the
104.7 um centre column the cluster (76 um) leaves 14 um on each side and
its own 12 um gap for all the traffic between the north and south halves
of the column (the router, the response unit and the fill SRAM in the
south, the victim buffer and two banks' interfaces in the north). Layer
adjustments cannot find that room.

The die height is set by the banks and the three 11.9 um channels, and the
width follows at 1.6:1, so the column can only widen with the height. Run 9
keeps the 11.9 um channel between the bank rows and makes the south and
north margins 30 um: the die becomes 391.3 x 244.6 um (the plan's first
outline was about 380 x 238 um) and the column 162.7 um, which leaves about
86 um beside the cluster.

Not run: detailed routing, finish and sign-off of this outline.
