Run 27: repair on the global routes, keep-outs at the crossing, bank taps
==========================================================================

Run 27 is the ninth attempt at the top's closure (after :doc:`top_25_26`)
and the release run of this record. Probes 27a to 27c on release run 25's
global routes found why the slew repair on the global routes had cost
setup (run 13, item 5 of the closure) and what a setup repair there gains.
Run 27 then carries that repair, keep-outs at the corners where run 25's
routing markers stood, and two clock settings read from run 25's routed
database. Timing is setup at SS in ``func_aged`` and hold at FF, as in
:doc:`README`, unless a row says otherwise.

How the runs were made
----------------------

- Probes 27a, 27b and 27c: scripts in OpenROAD, four threads, on run 25's
  ``5_grt.odb`` (96e6707) with the top's settings of the head, SS views,
  parasitics from the global routes. Probe 27a ran ``repair_design`` with a
  slew margin of 40% (the flow's ``REPAIR_SLEW_MARGIN`` until then), probe
  27b the same with 10%; each then legalised and routed the changed nets
  again (``global_route -start_incremental`` and ``-end_incremental``).
  Probe 27c ran ``repair_timing -setup`` bounded to 20 iterations
  (``GRT_SETUP_ITERATIONS``) on probe 27a's result; its incremental route
  then stopped with GRT-0116 (overflow), since it was not given
  ``-allow_congestion``, so its figures are before that route.
- Readings on run 25's ``final.odb`` with ``final_slow.spef`` (SS aged
  views): the clock arrival at every ``core_clk`` register, the path to
  each bank clock pin, and the leaf net of run 25's worst clock pin.
- Run 27: a clean clone with an empty build folder, ``make signoff
  FLOW_THREADS=11 SIGNOFF_RECORD=1`` of d317a1f from 06:30. The bank was
  built, routed and signed off in that first start. The top stopped in
  placement (DPL-0033, below); the clone was brought to b1a469a and the
  top rebuilt by ``make signoff-inputs FLOW_THREADS=11`` in the same build
  folder from 07:16, while the first start's bank ``signoff`` run finished.
  Its first pass of the global routes was stopped after 16 minutes in the
  hold repair; at df5e95f the global routes, detailed routing and views
  were built again from 08:28, and the top's ``signoff`` run (``signoff run
  -j 14 --record``) and ``make own-checks``, the two last steps of ``make
  signoff``, ran from 10:08. Every stage ran once on inputs whose content
  equals df5e95f's (the build hashes each stage's inputs by content), so the
  build is the one that ``make signoff`` of df5e95f gives at eleven
  threads. ``make handoff`` was not run: the hand-off views stay those of
  run 25 (release 1.0).

Probes on run 25's global routes
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - run 25, global routes
     - probe 27a (slew, 40%)
     - probe 27b (slew, 10%)
     - probe 27c (27a, then setup)
   * - Time of the repair
     - 
     - 29 min
     - 2 min 48 s
     - 6 min 16 s
   * - Buffers added, cells resized
     - 
     - 6,555 on 3,382 nets, 1,257
     - 1,520 on 803 nets, 215
     - 
   * - Pins over the slew or capacitance limit
     - 1,555
     - 109; 153 after the incremental route
     - 109; 155 after the incremental route
     - 153
   * - Setup WNS (ps)
     - -224.1
     - -327.8; -336.9 after the incremental route
     - -222.3; -238.9 after the incremental route
     - -188.2
   * - Setup TNS (ps)
     - -140,489
     - -239,743; -246,507
     - -148,408; -156,972
     - -144,109

The worst pin of run 25's global routes shows why the estimates miss:
``u_router/place28617/A`` has 277.8 ps of slew on the global routes and
56.0 ps on the placement's estimate of the same database, and
``u_router/_2342_/D`` 190.8 and 52.2 ps. The placement's Steiner trees run
straight across the banks and the box cluster, whose routes go round them.

Probe 27a's worst path after the repair is run 25's worst path with eight
``BUFx3`` repeaters in a row on one ``u_scheduler`` net (``wire48462`` to
``wire48469``, about 34 ps each, 270 ps together). With the slew target at
60 ps the repair split each long route into short pieces, each with the
smallest buffer that meets the target. At 10% under the limit the repair
meets the limit on the same number of pins with a quarter of the buffers
and no loss of setup. That is the cause that item 5 asked for: run 13's
probe of slew repair on the global routes used the same 40% margin.

Readings on run 25's routed database
------------------------------------

- Bank clock pins. Each bank pin is tapped from level 2 of the
  ``core_clk`` tree (``clknet_2_N_0_core_clk``, 140 ps on the tree stage's
  estimate, target 144.1 ps) through its own ``BUFx12f``
  (``clkbuf_macro_*``). On the routed database the wire to that buffer took
  11.0 to 17.7 ps and the buffer 29.3 to 32.4 ps, 41 to 45 ps together,
  where ``CLOCK_TAP_LEAD`` allowed 25 ps. The pins' clocks arrive at 195.1
  to 203.4 ps. In the flat timing the banks' latest registers are 219 ps
  after their pin at SS aged (``u_bank1``, 422.4 ps), against the mean of
  the Liberty's two clock tree paths (160.2 ps fresh) that the tap uses.
- The top's own registers span 316.4 ps (``u_core_reset/first_stage``) to
  405.4 ps (``u_miss_queue/g_entry[10].entry_bank[0]``): the early end is
  not one register, since ``u_miss_queue/g_entry[2].entry_way[2]`` comes
  at 320.1 ps and nine of ``u_router``'s ``skid_data`` registers at
  322.8 ps. Setting only the synchroniser later would leave 102.3 ps.
- Run 25's worst clock pin, 85.5 ps at TT, is on a clock-gate copy of
  ``ICGx1`` that drives six registers spread over 11.4 by 12.2 um
  (``u_miss_queue/g_entry[10].u_request_gate/u_icg_copy5``): copies with up
  to ``CLOCK_GATE_WEAK_SINKS`` (6) registers kept the weak gate.
- Every one of run 25's 90 routing markers lies within 1.5 um of
  ``u_box0``'s north-east corner (183.5, 110.2) um or ``u_box2``'s
  south-east corner (183.5, 134.1) um. They are spacing markers between the
  boxes' obstructions and wires on M2 to M7 and end-of-line keep-outs
  between wires. The nets there are long nets between the cluster's halves
  (``u_scheduler`` to ``u_miss_queue``, ``u_chan1`` and ``u_chan3``, and
  repeater chains from y 67 to 131 um), not the fabric reset's cells, which
  stand at the middle of the crossing, 12 um from either corner.

Changes and their reasons
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change (d317a1f)
     - Reason
     - Result
   * - One repair round on the global routes (``GRT_REPAIR_ROUNDS`` 1):
       slew and capacitance to 10% under the limit (``REPAIR_SLEW_MARGIN``
       10, from 40), setup bounded to 20 iterations, hold, slew again, and
       the changed nets legalised and routed again; the incremental route
       passes on overflow as the first route does
     - probes 27a to 27c; run 25's 1,940 slew pins at SS and -239.7 ps
     - run 27 below
   * - Hard placement blockages of 4 by 4 um at the four corners of the
       crossing in the middle of the box cluster (``BOX_CORNER_KEEPOUT``)
     - run 25's 90 markers at two of those corners
     - run 27 below
   * - ``CLOCK_TAP_LEAD`` 45 ps (25 before)
     - the bank pins' own buffer and its wire took 41 to 45 ps in run 25;
       flat ``core_clk`` skew 106.0 ps against 100 ps
     - run 27 below
   * - ``CLOCK_GATE_WEAK_SINKS`` 3 (6 before): a copy with more than three
       registers gets ``ICGx4``
     - run 25's worst clock pin, 85.5 ps at TT on an ``ICGx1`` copy with
       six registers; 128 pins over 60 ps
     - run 27 below

Run 27
------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Stage or check
     - Figure (run 25 in brackets)
   * - Bank, ``signoff``
     - SIGNOFF PASS, 27 passed: setup +10.5 ps at SS ``func_aged``, hold
       +12.6 ps, the same figures as runs 17, 23 and 25
   * - Top, first start (d317a1f)
     - the detailed placement's row check failed on 16 end caps under the
       crossing keep-outs (``DPL-0033``): the rows in the gap between the
       box columns end in locked end caps at the halo, and the keep-outs,
       made before the taps, lay over them. b1a469a makes them after the
       taps and starts each past the fixed cells beside it; no cell stood
       in a keep-out after the tree
   * - Top, placed
     - -245.4 ps before repair (-246.1), -10.5 ps after (-8.2), hold
       -5.0 ps
   * - Top, tree
     - bank pins tapped from level 1 of the tree at 109.1 to 109.2 ps
       (target 123.5 ps; run 25: level 2 at 140 ps); -136.0 ps (-101.3),
       hold -51.0 ps; after the tree's repairs -91.4 ps (-68.0), hold
       +1.7 ps, 3,962 hold buffers (4,125); 284 ``core_clk`` balance delay
       buffers (270), none for ``fabric_clk`` (11); 563 clock-gate copies
   * - Top, global routes, first pass (b1a469a)
     - the hold repair on the global routes, 918 endpoints at -56.0 ps at
       FF on scan inputs, had not finished after 16 minutes and was stopped;
       df5e95f leaves hold to the routed database
   * - Top, global routes (df5e95f)
     - 654 overflows (666); -259.9 ps and hold -56.0 ps before the repair
       round. Slew repair: 857 nets over, 1,710 buffers on 853 nets, 280
       cells resized. Setup repair: -224.1 ps (86 buffers, 553 cells
       resized of which 413 to another Vt, one clone). After the second
       slew repair (46 buffers), legalisation and the incremental route:
       -297.7 ps, TNS -280,181 ps, hold -33.6 ps, 260 pins over the slew
       or capacitance limit (1,558)
   * - Top, detailed routing
     - 28,263 markers after iteration 0 (25,865), 4,665 after iteration 2
       (4,310), 373 after iteration 11 (90): 220 at ``u_box0``'s east edge
       at (183.5, 76.6 to 78.3) um, shorts and end-of-line keep-outs on the
       boxes' ``box_down_data`` nets and the core's nets through the gap
       between the box columns; 101 at the west corners of the crossing,
       at x 179.0 to 184.7 um and y 109.6 to 116.2 um (``u_box0``'s
       north-east corner, and the channel north of it) and y 132.3 to
       134.3 um (``u_box2``'s south-east corner): between the box corners
       and the keep-outs, which begin past the end caps at x 184.68 um, and
       west of them. The keep-outs did not clear the corners
   * - Top, final report
     - setup -293.5 ps, hold -16.0 ps (the flow's report), design area
       54,737 um\ :sup:`2` (54,480)
   * - Top, ``signoff`` (10:08 to 11:27)
     - SIGNOFF OPEN, 23 passed (as run 25); open: routing (373 markers, 123
       shorts), drc (26 markers: M4, M5 and M6 spacing and V4 and V5 cut
       spacing, at ``u_box0``'s east edge and the crossing corners), lvs
       (22 shorts, and 3 n-wells with no tap at x 195.5 um, y 110.4 to
       133.7 um, in the row pieces that the corner keep-outs leave between
       them, a fault the keep-outs brought), slack (setup -293.5 ps at SS
       aged over 2,406 endpoints, -224.3 ps fresh; hold -8.7 ps at FF aged
       over 28 endpoints and -6.9 ps fresh, at ``u_read_crossbar``'s
       ``beat_hold`` scan inputs), clocks (slew up to 92.7 ps at TT at
       ``u_fabric_reset/second_stage``, 13 of 8,840 pins over; run 25: 85.5
       ps on 128) and electrical (411, 171 and 139 data pins over at SS, TT
       and FF, worst 483 ps at ``wire43025/A``; no capacitance pin). IR
       passes (1.61%). Its record went to the clone's ``runs/signoff.csv``;
       the project's file keeps release run 25's figures
   * - Own checks
     - scan shift passes (4 and 28 chains), reset X passes, Vt mix passes
       (SLVT 16.0% of 59,678 cells at the top, 17.7% of 17,159 at the
       bank); the clock-layer report fails (301 faults at the top: 154 on
       balance delay-buffer nets, 122 on leaf nets, 5 on the bank pins'
       nets; 6 at the bank). Flat timing fails: setup -293.5 ps at SS aged
       (-239.7) and -224.3 ps fresh (-177.3); hold -8.7 ps at FF aged over
       25 endpoints (-3.8 over 21) and -6.9 ps fresh over 2 (passed),
       -4.4 ps in ``shift_aged`` at FF; 411 data pins over the slew limit
       at SS (1,940) and 139 at FF (886); ``core_clk`` skew 102.1 ps at SS
       aged (106.0), from ``u_fill_buffer/beat_data[172]`` (329.8 ps) to
       ``u_bank3``'s registers (431.8 ps), 98.3 ps fresh, 86.8 ps at FF;
       ``core_clk`` insertion 431.8 ps (422.4); ``fabric_clk`` 296.0 ps
       and skew 40.6 ps
   * - Picture
     - runs/top_27_routed.png, the routed GDS of run 27, drawn by
       ``scripts/layout_picture.py``

What the runs leave
-------------------

- Slew on the data pins: the repair on the global routes took run 25's
  1,940 pins over the limit at SS to 411 in the flat timing of run 27, and
  the 10% margin is the cause of run 13's setup loss found above. The
  pins left over are long nets whose routes changed after the repair, in
  the incremental route.
- Setup is worse than run 25 at every stage after placement: -91.4 ps
  after the tree's repairs (-68.0), -259.9 ps on the global routes before
  the repair round, and -297.7 ps after it, though its setup repair had
  reached -224.1 ps before the legalisation and the incremental route. The
  worst path on run 27's global routes is run 25's (``u_response``'s
  ``lookup_entry`` through ``u_miss_queue``, ``u_response`` and
  ``u_scheduler`` to ``u_write_crossbar/stage_address``): its launch
  register is clocked at 369.1 ps and its capture register at 300.7 ps,
  and two of its nets take 71 and 73 ps of wire. What the incremental route
  and the legalisation after the repair cost is not yet read net by net.
- Clock-gate enables: with ``ICGx4`` on copies of four registers or more,
  three ``u_miss_queue`` result-gate enables are among the 15 worst
  endpoints on run 27's global routes (-266 to -269 ps).
- Routing: the corner keep-outs did not clear the crossing's corners (101
  markers there, 90 in run 25), and 220 markers appeared at the middle of
  ``u_box0``'s east edge, on the boxes' down data. The routes through the
  gap between the box columns are what crowds it; the next placement
  should lower the core's use of that gap rather than keep cells off the
  corners.
- The flat ``core_clk`` skew fell from 106.0 to 102.1 ps. The banks were
  tapped one tree level higher, as intended, but the whole tree came out
  later (earliest register 329.8 ps against 316.4 ps), so the banks' latest
  registers still set the skew (431.8 ps).
- Hold got worse at FF (-8.7 ps aged over 25 endpoints, -6.9 ps fresh over
  2), with no hold repair after the tree's.
