Run 28: no keep-outs, slew-only repair on the global routes
============================================================

Run 28 is the tenth attempt at the top's closure (after :doc:`top_27`). It
takes back two of run 27's changes whose results were read in run 27: the
hard keep-outs at the corners of the box cluster's crossing and the setup
repair on the global routes. The bank taps with a 45 ps lead and the strong
gate on copies of four registers or more stay. Probes on run 28's own
databases then read where its worst path loses its time. Timing is setup at
SS in ``func_aged`` and hold at FF, as in :doc:`README`, unless a row says
otherwise.

How the run was made
--------------------

- Run 28: a clean clone of c87aa0b with an empty build folder, ``make
  signoff FLOW_THREADS=11 SIGNOFF_RECORD=1`` from 12:35, in one start. Its
  record went to the clone's ``runs/signoff.csv``; the project's file keeps
  release run 25's figures.
- CI (``.ci/run`` with an empty ``HOME``) on a second clean clone of
  c87aa0b, from 14:32 to 14:54 beside the run: 7 passed, 0 failed.
- Probes: scripts in OpenROAD at four threads on run 28's ``3_repair.odb``
  (placement parasitics, ideal clocks), ``4_cts.odb`` (placement
  parasitics, propagated clocks) and ``5_grt.odb`` (parasitics from the
  global routes), SS views, with the top's settings of c87aa0b. They read
  the worst setup paths, one path at each stage, the places of that path's
  cells and the nets of the worst slew pins. They are not part of the flow.

Changes and their reasons
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change (c87aa0b)
     - Reason
     - Result
   * - No corner keep-outs at the crossing (``BOX_CORNER_KEEPOUT`` 0)
     - run 27: 101 markers stayed between the box corners and the
       keep-outs (run 25: 90 at those corners), and the row pieces between
       the keep-outs held three n-wells with no tap (LVS)
     - placement equal to run 25's (-246.1 ps before repair, -8.2 ps after,
       hold -4.8 ps); routing below
   * - No setup repair on the global routes (``GRT_SETUP_REPAIR`` 0); the
       slew and capacitance repair at a 10% margin stays
     - run 27: that repair took its global routes from -259.9 to -224.1 ps
       on its own estimates, and to -297.7 ps once the changed cells were
       legalised and their nets routed again; the slew repair alone lost
       14.8 ps in the same steps on run 25's routes (probe 27b)
     - below: the slew repair alone lost 25.4 ps on run 28's routes

Run 28
------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Stage or check
     - Figure (run 27, then run 25, in brackets)
   * - Bank, ``signoff``
     - SIGNOFF PASS, 27 passed, the same figures as runs 25 and 27
   * - Top, placed
     - -246.1 ps before repair, -8.2 ps after (TNS -344.7 ps), hold
       -4.8 ps (run 25: -246.1, -8.2 with TNS -355, -4.8)
   * - Top, tree
     - bank pins tapped from level 1 at 109.5 to 109.7 ps (target
       122.9 ps); -102.5 ps (-136.0; -101.3), hold -58.1 ps; after the
       tree's repairs -85.3 ps (-91.4; -68.0), hold -2.0 ps, 3,943 hold
       buffers (3,962; 4,125); 229 ``core_clk`` balance delay buffers (284;
       270), none for ``fabric_clk``; 108 clock gates with 603 copies
   * - Top, global routes
     - 462 overflows (654; 666); -258.5 ps (-259.9; -207.3), hold
       -38.1 ps before the repair round. Slew repair: 805 pins over, 1,556
       buffers on 803 nets, 217 cells resized; then 46 buffers on 41 nets.
       Legalisation moved one cell 43.7 um. After the incremental route:
       -283.8 ps, TNS -256,889 ps, hold -15.1 ps, 218 pins over the slew
       limit (260 after run 27's round)
   * - Top, detailed routing
     - 27,595 markers after iteration 0 (28,263; 25,865), 4,601 after
       iteration 2 (4,665; 4,310), 236 after iteration 11 (373; 90): 233 of
       them at the west corners of the box cluster's crossing, x 180 to
       190 um and y 100 to 140 um (``u_box0``'s north-east corner at
       (183.5, 110.2) um and ``u_box2``'s south-east corner at (183.5,
       134.2) um), where run 25 left all of its 90; 88 end-of-line
       keep-outs, 72 shorts, 32 metal spacing, 22 end-of-line spacing, 17
       cut spacing and 5 cut shorts. Run 27's 220 markers at the middle of
       ``u_box0``'s east edge are gone. The boxes' pins face away from the
       crossing (``R0``, ``MY``, ``MX``, ``R180``), so the nets at these
       corners are through routes between the cluster's halves
   * - Top, final report
     - setup -303.1 ps (-293.5; -239.7), TNS -256,336 ps, hold -6.8 ps
       (-16.0), 356 pins in the slew and capacitance list at SS, worst
       528 ps at ``place29732/A``; design area 54,720 um\ :sup:`2` (54,737;
       54,480), 59% utilisation. The worst path is the one read below
   * - Top, ``signoff``
     - started at 17:07 (``signoff run -j 14 --record``) and not finished
       at 18:21, when this record was written; the checks read by then:
       slack OPEN (setup -303.1 ps at SS aged over 2,149 endpoints, -235.4 ps
       fresh; hold -7.8 ps at FF aged over 35 endpoints, at ``scan_in[26]``
       to ``u_mesh0``'s ``mesh_out[190]`` SI, -1.1 ps fresh, -3.8 ps at SS
       at a ``u_scheduler`` SI), electrical OPEN (356, 143 and 128 data pins
       over at SS, TT and FF, worst 528 ps at ``place29732/A``), lvs OPEN
       (20 shorts; no untapped n-well), drc OPEN (22 markers of M4, M5 and M6
       spacing and V4 and V6 cut spacing, at ``u_box0``'s north-east corner
       and ``u_box2``'s south-east corner); grid, placement, power,
       parasitics, corners, crossings, gatesim, bench, mutants and the
       function checks passed. Routing, clocks, ir and the rest were not read
   * - Own checks
     - not run when this record was written (``make own-checks`` follows
       the top's ``signoff`` run in ``make signoff``)
   * - Picture
     - runs/top_28_routed.png, the routed GDS of run 28, drawn by
       ``scripts/layout_picture.py``

Where the worst path loses its time
-----------------------------------

The worst path is the one of runs 25 and 27: from ``u_response``'s
``lookup_entry[1]`` through ``u_miss_queue``, back into ``u_response``, and
through ``u_scheduler`` into ``u_write_crossbar/stage_address[1][8]``. The
same path at three stages of run 28:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``3_repair``, ideal clocks
     - ``4_cts``, propagated
     - ``5_grt``, global routes
   * - Data path, clock pin to D (ps)
     - 863.4 (from an ideal clock)
     - 874.2
     - 1,195.0
   * - Slack (ps)
     - +83.6
     - +25.8
     - -287.3

On placement parasitics, after the tree, the path fits; on the global
routes the same logic takes 321 ps more. Most of it is on three nets whose
routes run through the channels of the box cluster (boxes at x 151.5 to
239.5 um, y 78.2 to 166.2 um, with 24 um between them):

- from ``u_miss_queue``'s result logic at (198.7, 66.4) um to
  ``u_response/_5210_`` (an ``OR4x1``) at (148.0, 88.8) um, round the
  south-west box: 130.6 ps to the ``OR4x1``'s output on the global routes,
  33.8 ps on the placement's estimate;
- from ``u_scheduler/_6121_`` at (216.4, 113.4) um, in the crossing east of
  the middle, to ``u_scheduler/_7720_`` (an ``AO222x2``) at (161.5,
  118.0) um, in the channel west of it: on the global routes this stretch
  runs through a buffer at (216.4, 113.9) um and three repeaters from the
  slew repair at (205.5, 132.6), (204.9, 144.2) and (146.6, 169.0) um,
  north of ``u_box2`` and back, about 190 um from end to end where the ends
  stand 60 um apart; 228 ps from ``_6121_`` to ``_7720_``'s output, where
  the placement's estimate after the tree gives 85 ps;
- the launch register's clock comes through a gate copy
  (``u_response/u_result_gate/u_icg_copy4``) and a balance delay buffer
  behind it (``clkbal_55084_444038``): 361.7 ps, against 283.5 ps at the
  capture register (78 ps of skew against the path).

The placement's timing sees straight Steiner trees across the boxes, where
the routes go round them or through the 24 um channels that the boxes'
down data also use. The cells of the path stand in those channels. The
slew repair on the global routes then buffers the long nets that the
routes show and leaves their delay; it does not move their cells.

What the run leaves
-------------------

- Setup is the binding miss, and neither repair on the global routes
  reaches it: with a setup repair (run 27) the global routes ended at
  -297.7 ps, with the slew repair alone (run 28) at -283.8 ps, and without
  either (run 25) the routed top had -239.7 ps. What the runs have read is
  that the placement's timing passes paths whose routes later run round or
  through the box cluster. The next attempt should act at placement: keep
  the core's cells of these paths (``u_scheduler``, ``u_response``,
  ``u_miss_queue``) out of the cluster's channels, or time the placement's
  repair on parasitics from a global route. If that is not enough, the
  path from ``u_response``'s ``lookup_entry`` to ``u_write_crossbar``'s
  ``stage_address`` crosses four units in one cycle, and a register stage
  on it is an RTL change with its own bench, mutant and model runs.
- The clock skew on that path (launch 78 ps behind capture on the global
  routes) comes from the gate copy and a balance delay buffer behind it
  (``clkbal_55084_444038``, 28.4 ps), which the balance put there to bring
  that copy's registers up to its floor; a path that starts at such a
  register and ends at an early one loses that time.
- Routing: the through routes at the crossing's west corners (233
  markers). Run 25, with no repair on the global routes, had 90 there; the
  slew repair's buffers and their incremental route add to that crowding.
- Slew: the slew repair on the global routes leaves 218 pins over after
  its incremental route, and the routed top 356 in the flow's list; the
  worst, ``place29732/A`` at 528 ps, already had 494.9 ps on the global
  routes after the repair round; why the repair left it was not read.
- Hold: -6.8 ps in the flow's final report, with no hold repair after the
  tree's; the ECO stage is still off at the top.
