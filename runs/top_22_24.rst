Runs 22 to 24: port-register delay trials, routed top with markers, mesh bands across the margins
=================================================================================================

Runs 22 to 24 are the sixth and seventh attempts at the top's closure
(after :doc:`top_13_routed`, :doc:`top_16_routed`, :doc:`top_17_clean` and
:doc:`top_20_21`). Timing is setup at SS in ``func_aged`` and hold at FF,
as in :doc:`README`.

How the runs were made
----------------------

- Run 22: ``make build/llc_stack_slice/5_grt.odb`` in the main build
  folder, which had started empty: the bank from synthesis (seven threads)
  and the top's stages to the tree (eight threads) on the content of
  33adcb3, with the tree of c7008bc and then with the trial rule of
  7f20f84 without its stronger cells (the state between the two commits,
  not committed on its own). Its global route ran at four threads.
- Run 23: a clean clone with an empty build folder (``build/`` a link to an
  empty folder), ``make signoff FLOW_THREADS=8`` of c7008bc from 18:14. The
  bank ran to its views and its ``signoff`` run; the top's tree stage was
  stopped before its repairs, once run 22 had shown that c7008bc changed
  nothing (see below). The clone was then moved to 7f20f84 and ``make signoff
  FLOW_THREADS=11`` started again at 19:26; make reran only the top's tree
  and the stages after it, since only their inputs had changed. Its
  detailed routing started at 19:46 with the marker limit of 7f20f84
  (2,000) and was stopped after four minutes; the clone was moved to
  2a872af (limit 5,000, a change of the detailed-route settings alone) and
  ``make signoff FLOW_THREADS=11`` started a third time at 19:53, rerunning
  the detailed route and what follows it. Run 23 is this record's release
  run: every stage of it ran in a build folder that started empty, each on
  the commit named above.
- Probes 24 and 24b: the main build folder, four threads, from the
  floorplan to the global routes, with ``MESH_BAND_WIDTH`` 300 um (probe 24)
  and with that and the fabric_clk chains stitched along the channels
  (probe 24b). The bank's views were those of run 22 (``make -o``), since
  the new stitching script leaves the bank's chains as they were (its
  clock is not in ``SCAN_ROW_CLOCKS``).

Changes and their reasons
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change (commit)
     - Reason
     - Result
   * - Port registers raised to no more than the port lead ahead of the
       registers' mean or of the others' floor, whichever is earlier
       (c7008bc)
     - the supposition that the floor (the latest register less the
       spread) lay above the mean, which the port delays count from
     - run 22: no change. The balance log gives the floor 312.9 ps and the
       mean 339.8 ps (late arrivals at SS on placement parasitics), so the
       floor set the port registers' target as before: 235 delay buffers,
       3,817 hold buffers, 1,143 of them in the fill port's tile, as in
       run 21. The clause was dropped in 7f20f84
   * - A delay buffer on a net of port registers is a trial: if it takes
       them further past their floor than they were short, it is taken out
       (run 22), or first made stronger, BUFx8 then BUFx12f, and kept where
       its registers would otherwise stand more than 45 ps ahead of the
       mean (7f20f84)
     - the clock path of ``u_fill_buffer/beat_data[190]`` in run 22's tree
       (``openroad`` on ``4_cts.odb``): each of the 14 leaf nets of the
       fill port's 256 registers had one BUFx4 delay buffer, which added
       about 54 ps at SS and took them from 8.6 to 20.1 ps short of their
       floor to 24.4 to 39.7 ps past it; with it they were clocked 16 ps
       after the mean at FF (late arrival against the mean of early and
       late) and hold at the fill port drew 1,143 buffers into one 40 um
       tile
     - run 22 (taken out): 15 delay buffers removed, hold buffers 3,817 to
       3,295, 1,143 to 620 in the tile; the fill port's registers then
       stood 48.2 ps ahead of the mean at SS (mean of early and late, the
       sign-off's port-register measure, limit 50 ps), too near the limit,
       which the stronger cells and the 45 ps guard of run 23 answer. Run
       23: the fill port's leaf nets keep a BUFx12f, 11.3 to 19.7 ps past
       the floor; hold buffers 3,541, 865 in the tile
   * - A routed top with up to 5,000 markers goes on to sign-off
       (``ROUTE_MAX_VIOLATIONS``, 2a872af)
     - with 2,000, runs 20 and 21 kept no routed top, so no top
       ``signoff`` run and no hand-off views came from them; the limit
       decides only whether the database goes on, and sign-off's drc and
       lvs checks judge the markers
     - run 23: see below
   * - ``MESH_BAND_WIDTH`` 40 to 300 um for the south and north mesh groups
       (probe 24, uncommitted until probe 24b)
     - run 23's congestion report: 490 of its 589 entries in the 40 um tile
       x 200 to 240 um, y 0 to 40 um, horizontal (M2, M4, M6) across y 9
       to 24 um at x 220 um; their nets are ``u_mesh0``'s (1,864
       mentions), the fill buffer's (1,854), the ``fill_data`` ports'
       (1,692), ``fill_read_data`` (913), the write crossbar's (626) and
       buffers'. The 40 um band on the centre line held about 2,000 of
       ``u_mesh0``'s cells beside the fill SRAM (x 179 to 212 um, y 11.4
       to 58.2 um) and the fill port's pins (x 210 to 230 um)
     - probe 24: no congestion entry left in that tile (M2 12 and M4 11
       overflows in all); 1,130 overflows, of which 903 are six
       fabric_clk scan nets that the column walk of the stitcher took
       straight over the east banks, which block every layer (150
       overflows each); the other 227 are a third of run 16's 714.
       Setup on the global routes -237.4 ps against run 23's -200.9 ps;
       the worst path is the miss queue's control path, as in run 23
   * - fabric_clk chains stitched along the mesh channels, out from the
       centre line and back in each channel, so that no hop crosses a bank
       (``SCAN_ROW_CLOCKS``, probe 24b; committed with the bands in
       968425a)
     - probe 24's six scan nets over the banks
     - probe 24b: 410 overflows, a third of run 16's 714 and of run 23's
       1,194. Of them, 150 lie on one net of the fabric reset's buffer tree,
       from ``u_fabric_reset`` (placed in the south margin under the
       south-east bank) to ``u_mesh2`` across the north-east bank; the rest
       are spread (no 40 um tile holds more than 20 entries outside that
       net's column). Setup on the global routes is worse, -246.6 ps
       against run 23's -200.9 ps, and hold -46.7 ps against -29.7 ps; the
       placement and tree figures equal probe 24's, since the chains are
       not timed in the functional modes

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 22
     - Run 23
     - Probe 24
     - Probe 24b
   * - placed, before repair
     - -248.3
     - -248.3
     - -248.3
     - -248.3
   * - placed, after repair (ideal clocks)
     - -40.7
     - -40.7 (TNS -0.8 ns), hold -4.3
     - -40.7
     - -40.7 (TNS -0.8 ns), hold -5.4
   * - after the tree
     - -119.1, hold -54.0
     - -119.1, hold -52.6
     - -121.5, hold -51.9
     - -121.5, hold -51.9
   * - balance delay buffers (``core_clk``, ``fabric_clk``)
     - 220, 15
     - 235, 16
     - not counted
     - not counted
   * - after the tree's setup and hold repair
     - -91.7 (TNS -26.6 ns), hold +2.5
     - -91.8 (TNS -25.4 ns), hold +3.1
     - -93.7 (TNS -31.3 ns), hold +2.9
     - -40.7 (TNS -0.8 ns), hold -5.4ED
   * - hold buffers in the database (in the fill port's tile)
     - 3,295 (620)
     - 3,541 (865)
     - 3,758 (861)
     - 3,639 (861)
   * - global routes: overflow
     - 1,250 (M2 446, M3 45, M4 389, M5 29, M6 254, M7 87)
     - 1,194 (M2 407, M3 50, M4 339, M5 33, M6 273, M7 92)
     - 1,130 (M2 12, M3 925, M4 11, M5 16, M6 90, M7 76)
     - 410 (M2 24, M3 180, M4 27, M5 13, M6 70, M7 96)
   * - global routes: setup, hold
     - -194.1 (TNS -114.6 ns), -27.7
     - -200.9 (TNS -121.1 ns), -29.7
     - -237.4 (TNS -193.6 ns), -27.8
     - -246.6 (TNS -210.2 ns), -46.7

The figures come from the stage logs (``3_place.log``, ``3_repair.log``,
``4_cts.log``, ``5_grt.log``), from the congestion reports
(``reports/congestion.rpt``, tallied by 40 um tile and by net name) and
from ``openroad`` on the tree databases for the hold-buffer tiles and the
clock paths. Run 22's overflow (1,250, with 620 hold buffers in the tile)
against run 21's (919, with 1,143) shows that the hold buffers were not
what crowded the tile: the mesh band was.

Run 23's detailed routing and sign-off
---------------------------------------

Markers after each iteration, against run 21 (:doc:`top_20_21`):

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4 to 9
     - 10, 11
   * - run 21 (919 overflows)
     - 30,883
     - 10,824
     - 9,735
     - 5,148
     - 4,280, 4,129, 3,958, 3,729, 3,572, 3,328
     - 3,107, 2,946
   * - run 23 (1,194 overflows)
     - 31,714
     - 11,353
     - 10,185
     - 5,450
     - 4,799, 4,426, 4,267, 4,154, 3,949, 3,906
     - 3,534, 3,199

The stage ended at 21:56 with 3,199 markers, under the limit of 2a872af
(5,000), and the routed top went on to the ECO stage (no repair at the
top), the finish stage, its views and its ``signoff`` run: the first top
sign-off on a routed database since run 16. The finish stage's own report
(``final.log``, extracted parasitics, both corners of the flow) gives setup
-202.6 ps (TNS -101.5 ns) and hold -8.5 ps, against run 16's -271.4 ps and
-49.5 ps (flat). The standard-cell area is 54,703 um\ :sup:`2` (59% of the
core, ``5_route.log``).

``signoff`` on the top (``make signoff``'s own run, 14 jobs):

.. list-table::
   :header-rows: 1

   * - Check
     - Result in run 23
   * - rebuilt, size, design, structure, equiv, bench, coverage, gatesim,
       mutants, rtl, grid, placement, power, parasitics, corners
     - pass
   * - ir
     - pass: VDD 1.22%, VSS 1.61% at the bump points (``ir/VDD.log``,
       ``ir/VSS.log``)
   * - lvs
     - fail: 135 shorts in the trace, among ``fill_data`` and ``hit_data``
       ports, their buffers and two balance delay-buffer nets
   * - drc
     - fail, 3 of 11 items: M4.AUX.3 (18), M4.S.1 (16), M4.S.2 (186),
       M5.S.2 (46), M6.S.2 (16), V4.S (37), V5.S (18), V6.S (2), all at x
       218 to 225 um, y 3 to 13 um, in 200 of the die's 1,000 windows
   * - slack (from the run's timing reports, written before its verdict)
     - setup -202.6 ps at SS ``func_aged`` (worst paths
       ``u_victim_buffer/lookup_entry[0]`` to ``pipe_address``), -144.8 ps
       at SS ``func_fresh``, met at TT and FF; hold -8.5 ps at FF aged,
       -3.1 ps at FF fresh, -4.7 ps at SS aged
   * - electrical (from the same reports)
     - 2,195 pins over the 100 ps data slew limit at SS, 1,199 at TT, 1,013
       at FF; 1 over its capacitance limit
   * - crossings, exceptions, constrained, sdc, macros, levels, goals
     - pass
   * - routing, slack, clocks, electrical
     - open (listed in ``signoff/pending``): slack 62 of 72 items, setup
       missed at 1,401 of 19,844 endpoints at SS ``func_aged``, hold at
       FF -8.5 ps and in the shift modes -4.7 ps (``u_mesh1`` SI paths);
       clocks 28 of 32 items, clock slew up to 104.3 ps at TT at
       ``u_fabric_reset/second_stage``, 66 of 8,840 clock pins over 60 ps;
       electrical 1 of 25 items
   * - record
     - fail, 12 of 18 items: ``runs/signoff.csv`` holds an earlier run's
       top figures (setup -238.0 ps, hold -62.3 ps) and no ``die_aspect``
   * - verdict
     - SIGNOFF FAIL: 23 passed; failed drc, lvs, record; open routing,
       slack, clocks, electrical (about 90 minutes at 14 jobs)
   * - ``make own-checks``
     - the clock-layer report fails at both levels (236 faults at the top,
       run 16: 430; 6 at the bank); flat timing fails on setup -202.6 ps,
       hold -8.5 ps, the slew pins and ``core_clk`` skew 108.9 ps at SS
       ``func_aged`` (from ``u_core_reset/first_stage`` to ``u_bank0``'s
       registers, limit 100 ps; run 16: 92.3 ps)

The bank's ``signoff`` run in run 23's build: SIGNOFF PASS (28 passed; not
applicable: lock, frozen, antenna, rebuilt, levels, faults), setup
+10.5 ps, hold +12.6 ps, 13,059 synthesised cells, 25.3 mW, the same
figures as runs 17, 20 and 21.

Probe 24b's detailed routing
----------------------------

Started at 21:56 at eight threads beside run 23's sign-off, it was stopped
at 22:12 by a guard script when the machine had under 2.5 GB of memory
left, before its first pass ended. Started again at 22:36 at six threads,
its first pass left 25,211 markers (run 23: 31,714; run 16: 27,489); the
guard stopped it again at 23:01, during the second pass, while run 23's
``ir`` check ran, and a third time at 23:41 while run 23's own checks ran.
It is to be routed to the end in a run of its own.
