Run 31: bank clock repeaters and the marker reroute
===================================================

Run 31 is ``make signoff FLOW_THREADS=14 SIGNOFF_RECORD=1`` of b81a77a in a
clean clone, with f55c4e7 pulled into the clone while the top's placement
ran. It answers two faults that the sign-off command did not show on run
30's layout: clock slew inside the bank's tree, and metal gaps under the
kit's spacing at ``u_box0``'s south-east corner. Timing is setup at SS in
``func_aged`` and hold at FF, as in :doc:`README`.

How the run was made
--------------------

- The bank was built in the project's checkout from an empty build folder
  at 8 threads, once on 1505847 and again from its tree on b81a77a. The
  clone's build folder was a copy of that one. The change of
  ``mk/flow.mk`` (the ECO stage's inputs) reran the bank's ECO, finish and
  views in the clone at 14 threads; every stage of the top ran from
  synthesis.
- f55c4e7 changes only ``flow/scripts/eco_markers.tcl`` and documents
  against b81a77a. It was pulled into the clone at about 02:28, before the
  top's ECO stage hashed its inputs, so every stage ran on inputs equal to
  f55c4e7's.
- CI (``.ci/run``, empty ``HOME``) on a clean clone of b81a77a beside the
  run: 8 passed, 0 failed.

Bank clock slew
---------------

The bank's tree builder puts its upper buffers in the middle logic column
(x 64 to 77 um), and three of its nets drive leaf buffers or SRAM clock
buffers across the SRAM pair in the west (x 31 to 64 um). On run 30's bank
(the same as 1505847's, rebuilt here) the routed slew at SS reached 91.8 ps
at ``clkbuf_leaf_12_core_clk/A`` on ``clknet_3_2__leaf_core_clk``. Its
driver stands at (65.3, 14.6) um and its six loads at x 22 to 29 um, y 48
to 82 um, with 2.49 kOhm and 24.4 fF of wire. The SDC sets 60 ps on clock paths,
but OpenSTA's own count of slew violations leaves these pins out, so
neither the flow's reports nor ``signoff`` listed them. The placement's
estimate after the tree already gave 88.0 ps there.

Fix: ``cts.tcl`` gives the loads of a clock net that are over
``CLOCK_SLEW_TARGET`` (50 ps at the bank) on the placement's estimate a
repeater, at the centre of a group of them or halfway to the driver for a
lone load, round by round, and legalises each round. At the bank it placed
11 repeaters, and none of the loads stayed over 50 ps.

.. list-table:: Bank clock network, flat clock-network slew (``scripts/flat_timing.tcl``'s rule, bank alone)
   :header-rows: 1

   * - Figure
     - Before (1505847's bank)
     - Run 31
   * - Pins over 60 ps at SS
     - 14 of 1,421, worst 91.8 ps at ``clkbuf_leaf_12_core_clk/A``
     - 0 of 1,432, worst 49.5 ps
   * - Worst at FF
     - 85.6 ps, 9 pins over
     - 43.9 ps (45.0 ps at TT)
   * - Setup, hold after the tree's repairs (placement estimate)
     - +23.0 ps, +14.5 ps
     - +21.1 ps, +14.2 ps (probe on the same placement)
   * - ``signoff`` setup, hold
     - +10.5 ps, +12.6 ps (run 30)
     - +9.3 ps, +10.3 ps

The check that found it is now part of flat timing (``make
check-flat-timing``): every input pin that a clock reaches as a clock is
held to 60 ps. Run on the bank alone with the bank's SDC, it gives the
figures above: 14 pins over at SS on 1505847's bank, worst 91.8 ps at
``clkbuf_leaf_12_core_clk/A``, and none on run 31's. The bank's
``signoff`` run gave SIGNOFF PASS, 27 passed, with the clock slew at the
register pins up to 32.9 ps as before, skew 73.3 ps (60.8 ps) and insertion
178.8 ps (169.9 ps). Its mutants read 90% and 80% in control (runs 29 and
30: 90% and 75%).

Top
---

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Stage or check
     - Figure (run 30 in brackets)
   * - Top, placed
     - -204.2 ps before repair (-227.9), +22.0 ps after (+26.8), TNS 0,
       hold -4.3 ps (-4.6)
   * - Top, tree
     - -120.3 ps (-105.5); after the tree's repairs -42.5 ps (-39.8), TNS
       -15,308 ps (-9,749), hold +3.1 ps (+2.6); 706 ``core_clk`` balance
       delay buffers (396); the bank counts 171.2 ps inside
   * - Top, global routes
     - 514 overflows (568), 64 of the 153 congestion entries between x 180
       and 190 um, y 70 and 80 um; -183.9 ps (-281.4) before the repair
       round, 1,566 buffers on 788 nets and then 56 on 49; -246.3 ps
       (-348.9) after it, TNS -72,850 ps (-150,487), hold -30.0 ps (-21.8)
   * - Top, detailed routing
     - 27,220 markers after iteration 0 (27,711), 250 after iteration 11
       (307), 245 between x 180 and 190 um, y 70 and 80 um and 5 just
       north of it: 119 shorts, 72 end-of-line keep-outs, 24 metal
       spacing, 15 cut spacing, 12 end-of-line spacing and 8 cut shorts;
       63 on M4, 43 each on M2 and M3, 42 on M5, 28 on M6, 8 on M7, 23 on
       vias
   * - Top, marker reroute (ECO stage)
     - 369 signal nets in the 250 markers' windows lost their wires and
       were routed again with each window at 40% of its capacity: 4,112
       markers after iteration 0, 261 after iteration 11, 256 of them in
       the same 10 um square. The stage kept ``5_route.odb``
   * - Top, final report
     - setup -266.7 ps (-308.6), TNS -93,234 ps (-147,191), hold -5.5 ps
       (-3.2); design area 54,744 um\ :sup:`2` (54,741), 59% utilisation
   * - Whole-die metal spacing (``make check-spacing``)
     - bank: none. Top: at the corner one gap each on M2 (182.979, 76.455
       um), M3 (185.229, 76.779 um), M5, M6 and M7 and three on M4; at the
       banks' pin edges (x 114.4 and 276.9 um) 580 on M4 and 284 on M6
   * - Picture
     - runs/top_31_routed.png, the routed GDS of run 31, drawn by
       ``scripts/layout_picture.py``

The congestion at ``u_box0``'s south-east corner comes from the floorplan.
``u_box0`` spans x 151.5 to 183.5 um with its south edge at y 78.2 um, and
the fill SRAM spans x 179.0 to 212.2 um with its top at y 58.2 um. Nets
from the west half to the logic in the column between the boxes (x 183.5
to 207.5 um) pass through the 20 um strip between them, where the box
blocks M1 to M3 and M6 and the SRAM M1 to M4. The global routes' entries
there name miss-queue, router and response nets beside the box's down data
(capacity 16 to 24 against a usage of 18 to 25 a tile). The reroute with
the windows' capacity cut found no other way for them. A wider strip
(``BOX_SRAM_GAP``) or a fill SRAM further east is the next step; neither
was tried in this run.

The bank pins
-------------

The whole-die spacing check found the other fault. The bank's GDS draws a
pin's metal on datatype 0 only as far as the bank's router took it, 30 nm
inside the die edge, and the pin's full shape on the pin datatype (251),
which the kit's deck does not read as metal. The top's router ends its
wire 18 nm inside the same pin from the other side. At ``op_valid`` of a
mirrored bank, for example, the top's M4 wire ends at x 276.876 um and the
bank's drawn wire starts at 276.888 um. The kit's deck flags these as
M4.S.2 (42 markers in a window of 3 by 5 um at ``u_bank3``'s edge, run on
a clip of run 31's GDS). ``signoff``'s LVS, which traces metal and vias to
the cells' pins, reports no open at the bank pins. The banks of every earlier run draw their pins
the same way, and so does the top: ``req_valid``'s drawn M5 starts 16 nm
inside the top's die edge, and its pin shape on datatype 251 reaches the
edge. The mend is to draw each pin's shape on the drawing layer in
the bank's GDS, or to carry the top's wire to the bank's edge; neither is
in this run.

Own checks and sign-off
-----------------------

``make check-spacing`` and ``make check-flat-timing`` were run in the clone
on the final databases while the top's ``signoff`` run went on.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Run 31 (run 30 in brackets)
   * - Flat timing, setup at SS
     - -266.7 ps over 1,659 endpoints in ``func_aged`` (-291.5 ps over
       1,744), -195.7 ps over 797 in ``func_fresh``
   * - Flat timing, hold at FF
     - -4.6 ps over 15 endpoints in ``func_aged`` (-3.8 ps over 15),
       ``func_fresh`` passes (+1.2 ps), -2.8 ps over 4 in ``shift_aged``
   * - Flat timing, data slew
     - 467 pins over 100 ps at SS (374), 140 at FF
   * - Flat timing, clock network
     - 831 of 16,466 pins over 60 ps at SS, 17 at FF, up to 118.7 ps at
       ``u_victim_buffer/u_victim_sram/u_macro/clk``; none of the worst ten
       is inside a bank (not measured in run 30)
   * - Flat timing, ``core_clk``
     - skew 118.3 ps at SS aged (107.4 ps), over 100 ps, from
       ``u_fill_buffer/beat_data[37]`` at 345.0 ps to ``u_bank0``'s
       registers at 463.4 ps (444.9 ps); ``fabric_clk`` skew 55.9 ps
       (45.5 ps)
   * - Top ``signoff``, read at landing
     - rebuilt, size, design, equiv, structure, bench (16 of 16), coverage,
       gatesim (24 of 24), rtl, mutants, placement, grid, power and crossings
       passed; lvs OPEN
       with 19 shorts at ``u_box0``'s south-east corner (run 30: 9), on
       ``box_down_data`` and miss-queue nets among the router's markers;
       drc OPEN with 19 markers in 8 rules there (M4.S.2 six, M5.S.2,
       M6.S.2, M7.S.2, M7.AUX.3, V4 and V5 spacing two each, V6 one), in
       the 200 of 1,000 windows that it sampled. The other items had not
       ended, so neither the verdict nor the top's record was read
   * - Fault cases
     - ``make check-flat-timing-faults`` passes on run 31's top: the bad
       copy's six clock buffers on the delayed bank clock read 345.6 ps and
       are named. ``make check-spacing-faults`` passes in CI
   * - Not run
     - ``make own-checks`` as a whole (scan, reset, Vt mix and the clock
       layers at the top), ``make handoff``

What the run leaves
-------------------

- The bank's clock network meets the 60 ps limit at every corner, and the
  bank gives SIGNOFF PASS.
- The top's routing at ``u_box0``'s south-east corner is still open (250
  markers) and the marker reroute does not clear it. The gaps there and
  at the bank pins stand under Known issues in :doc:`README`.
- Setup in the flow's final report is -266.7 ps, better than run 28's
  -303.1 ps and run 30's -308.6 ps; flat timing gives the same figure.
- The top's clock network has 831 pins over 60 ps at SS, which
  ``signoff`` does not judge; the bank's repeater step is not set at the
  top.
