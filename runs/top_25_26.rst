Runs 25 and 26: the fabric reset and the fabric_clk tree on the centre line
==========================================================================

Run 25 is the eighth attempt at the top's closure (after :doc:`top_22_24`)
and the release run of this record. Probes 25 to 25c found where the fabric
reset's synchroniser and its tree belong; probe 26 then gave each mesh group
a clock tap of its own. Timing is setup at SS in ``func_aged`` and hold at
FF, as in :doc:`README`.

How the runs were made
----------------------

- Probe 25: the main build folder, four threads, the top from placement to
  the global routes on 173a8df (the synchroniser moved to the centre line
  after the timing-driven placement pass), with probe 24b's floorplan and
  the bank's views of run 22 (``make -o``).
- Probe 25b: the same on 7c4e43b (the synchroniser fixed before the
  timing-driven pass), to placement only, fourteen threads.
- Probe 25c: the same on 96e6707 (the synchroniser fixed before both
  passes, with the cells its output drives), placement at fourteen threads,
  the later stages at four, to the global routes.
- Run 25: a clean clone with an empty build folder (``build/`` a link to an
  empty folder), ``make signoff FLOW_THREADS=11 SIGNOFF_RECORD=1`` of
  96e6707 from 01:18. Three earlier starts in clean clones (173a8df from
  00:18, 6f54353 from 00:24 and 7c4e43b from 00:59) were stopped, the
  first to add the record setting and the others in the bank or in the
  top's tree once the probes above showed the fault they carried; nothing
  of them is kept. Every stage of run 25 ran
  in its own empty build folder on 96e6707.
- Probe 26: the main build folder, four threads, from probe 25c's repaired
  placement (``make -o``) through the tree to the global routes, on
  9ee99c9 (one clock tap a mesh group). Run 25 had passed its tree by then,
  so it does not carry this change.

Changes and their reasons
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change (commit)
     - Reason
     - Result
   * - The fabric reset synchroniser moved to where the centre line meets
       the channel between the bank rows, after the timing-driven
       placement pass (173a8df)
     - probe 24b: the synchroniser stood at (342, 22) um in the south
       margin under the south-east bank, and one net of the reset's tree to
       ``u_mesh2`` crossed the north-east bank (150 of 410 overflows); run
       23's worst clock slew was at its clock pin
     - probe 25: the timing-driven pass had built the reset's buffer tree
       and kept it, with its root buffers at (344, 22) um, which the move
       left behind. The reset ran from the centre to the south-east corner
       and back north at x 351 um, through 30 repeaters: fabric_clk's worst
       path -218.4 ps at ``u_mesh2/mesh_out[9]``. 297 overflows, setup
       -295.5 ps on the global routes
   * - The synchroniser fixed before the timing-driven pass (7c4e43b)
     - probe 25
     - probe 25b, at placement: each mesh group's reset inverter stayed at
       x 320 to 332 um, where the first pass had put it (its output net is
       ignored by the placer as too wide), and the tree still ran east
       along the channel and up across the north-east bank at x 331.7 um
   * - The synchroniser fixed before both passes, with the cells that its
       output drives where they are at most ``MESH_RESET_FANOUT`` (8), that
       is each group's reset inverter (96e6707)
     - probe 25b
     - probe 25c, at placement: the three inverters at the crossing, and
       each group's tree up or down the centre column (``u_mesh2``'s by
       (202, 153), (215, 188), (216, 222) um). Placed -246.1 ps before
       repair and -8.2 ps after (run 23: -248.3 and -40.7 ps); after the
       tree's repairs -68.0 ps, hold +3.1 ps, 4,125 hold buffers (run 23:
       -91.8 ps, 3,541). On the global routes 581 overflows and -276.4 ps.
       The fabric_clk paths were no longer worst (-86.6 ps at ``u_mesh1``);
       the core paths into ``u_miss_queue``'s state were (-243.9 ps).
       151 congestion entries lay on one fabric_clk tree net,
       ``clknet_2_1_0_fabric_clk``, which drove the south group's leaves
       at y 20 to 27 um from (336.9, 117.5) um, across the south-east bank,
       and the trunk-layer pass of the global route had 301 overflows
   * - One clock tap a mesh group on the centre line at its registers'
       mean height, the trunk built from the port to the taps and a tree
       for each group (``CLOCK_GROUP_TAPS``, 9ee99c9)
     - probe 25c: the stock tree's upper levels stood in the channel and
       drove the margins' leaves across the banks
     - probe 26 against probe 25c, both at four threads: 517 overflows
       against 581, none in the trunk-layer pass against 301, setup
       -219.8 ps against -276.4 ps on the global routes, hold -33.7 ps
       against -30.2 ps; the tree's result is unchanged before routing
       (-68.0 ps, hold +3.1 ps) and the hold buffers 4,080 against 4,125;
       fabric_clk needs no balance delay buffer (11 before). The overflows
       left lie at x 120 to 200 um, y 40 to 160 um, between the west banks
       and the box cluster, on the boxes' down data and the core's nets
   * - ``make signoff SIGNOFF_RECORD=1`` writes the run's figures to
       ``runs/signoff.csv`` by ``signoff run --record`` (6f54353)
     - run 23's record check failed: the file held an earlier run's figures
       and had no ``die_aspect``
     - run 25 wrote the file; its record check is therefore N/A in that
       run, and a later run's check compares against it

Run 25, the release run
-----------------------

Run 25 ran from 01:18 to about 05:00: the bank to its views by 01:38, the top
placed by 01:45, its tree by 02:07, its global routes by 02:12, detailed
routing from 02:12 to 03:02 (46 minutes, 35.2 GB at most), the views by
03:10, then the top's ``signoff`` run (03:10 to 04:42 at ``-j 14``) and
``make own-checks``. ``make handoff`` and ``make check-handoff`` ran in
the same build folder beside the top's ``signoff`` run.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Stage or check
     - Figure
   * - Bank, ``signoff``
     - SIGNOFF PASS, 27 passed: setup +10.5 ps at SS ``func_aged``, hold
       +12.6 ps, the same figures as runs 17 and 23
   * - Top, placed
     - -246.1 ps before repair, -8.2 ps after (TNS -355 ps), hold -4.8 ps;
       the same figures as probe 25c at four threads
   * - Top, tree
     - -101.3 ps, hold -56.5 ps; after the tree's repairs -68.0 ps, hold
       +3.1 ps, 4,125 hold buffers; 270 core_clk and 11 fabric_clk balance
       delay buffers
   * - Top, global routes
     - 666 overflows (probe 25c, same inputs at four threads: 581),
       -207.3 ps (probe 25c: -276.4 ps), hold -32.0 ps. The global router
       does not give the same result at eleven threads as at four
   * - Top, detailed routing
     - 25,865 markers after iteration 0 (run 23: 31,714) and 4,310 after
       iteration 2 (this row first gave the 4,310 as iteration 0's; corrected
       from the log in runs/top_27), 90 after
       iteration 11 (run 23: 3,199), every one at the two box corners that
       face the cluster's central crossing: ``u_box0``'s north-east corner
       (183.5, 110.2) um and ``u_box2``'s south-east corner (183.5, 134.1)
       um
   * - Top, ``signoff``
     - SIGNOFF OPEN, 23 passed; open: routing (90 markers), drc (4 M4
       spacing markers at (183.7, 110.4) um in the 200 sampled windows),
       lvs (13 shorts, the nets of those markers), slack, clocks and
       electrical; record N/A (written)
   * - Setup at SS
     - -239.7 ps in ``func_aged`` over 1,368 of 19,887 endpoints, -177.3 ps
       in ``func_fresh``; the worst path runs from ``u_response``'s
       ``lookup_entry[1]`` through ``u_miss_queue`` to
       ``u_write_crossbar/stage_address[1][15]``
   * - Hold
     - -3.8 ps at FF in ``func_aged`` over 21 endpoints (-4.7 ps at SS),
       at ``u_read_crossbar``'s ``beat_hold`` scan inputs; ``func_fresh``
       passes
   * - Data slew at SS, TT, FF
     - 1,940, 1,049 and 886 pins over 100 ps (run 23: 2,195, 1,199, 1,013),
       worst 454 ps at ``place29756/A``; no capacitance pin over (run 23:
       one)
   * - Clock slew
     - up to 85.5 ps at TT at ``u_miss_queue/g_entry[10].entry_bank[0]``,
       128 of 8,840 clock pins over 60 ps (run 23: 104.3 ps at
       ``u_fabric_reset``, 66 pins)
   * - IR
     - passes (``signoff`` ir, the bump points of ``signoff/``)
   * - Own checks
     - scan shift passes (28 chains on the final netlist), reset X passes,
       Vt mix passes (SLVT 15.4% of 57,958 cells at the top, 17.7% of 17,159
       at the bank); the clock-layer report fails (269 faults at the top,
       154 of them leaf nets and 125 balance delay-buffer nets without wire
       on M6 or M7; 6 at the bank); flat timing fails: setup and slew as
       above, hold -3.8 ps over 19 endpoints, ``core_clk`` skew 106.0 ps
       at SS aged (102.9 ps fresh) from ``u_core_reset/first_stage``
       (316.4 ps) to ``u_bank1``'s registers (422.4 ps), 86.9 ps at FF;
       ``core_clk`` insertion 422.4 ps; ``fabric_clk`` insertion 274.3 ps
       and skew 45.9 ps
   * - Hand-off
     - ``make handoff`` built every view of both levels; ``make
       check-handoff``: the SDC of every mode and level reads in plain
       OpenSTA at SS and FF; the bank-view comparison fails on 10 bank pins
       in ``func_aged`` at SS (up to 49.1 ps pessimistic, on the
       ``corrected_count`` and ``uncorrectable_count`` outputs, and
       ``u_bank3/inject_bits[11]`` 40.7 ps optimistic) and 2 in
       ``func_fresh`` at SS (40.1 ps), against 40 ps; both FF cases pass

What the runs leave
-------------------

- The fabric reset is closed for placement and routing: no fabric_clk
  path is among the worst, and the clock pin that had run 23's worst
  clock slew is in limit.
- The routed top's markers have moved from the fill port (run 23) to the
  cluster's central crossing, where the centre column and the channel
  between the bank rows meet between the four boxes. The fabric reset's
  synchroniser and the three groups' reset inverters stand in that
  crossing since 96e6707, and probe 26's clock tap of the middle group
  does too. Whether they or the nets through the gaps crowd the box
  corners is not yet read; the next placement should hold them a few rows
  off the crossing and be judged by the markers there.
- Probe 26's clock taps were judged at global routing only and are in the
  head, not in run 25.
- The flat ``core_clk`` skew is set by one early register,
  ``u_core_reset/first_stage``, 316.4 ps against the banks' 422.4 ps.
- Setup is bounded by the core's control paths through ``u_miss_queue``
  (``lookup_entry`` to the miss queue's state and the write crossbar),
  with no repair after the global routes and no ECO at the top.
