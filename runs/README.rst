Runs
====

Each row is one flow run that decided something. Timing is setup in
``func_aged`` at SS and hold at FF. Up to repair it is with ideal clocks and
placement parasitics, after the tree with propagated clocks, and for routed
runs with extracted parasitics. Area is the standard-cell area. Overflow and
DRC are from global and detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um\ :sup:`2`)
   * - :doc:`bank_01_first_floorplan`
     - repair
     - -190
     - -190
     - -7
     - not run
     - not run
     - 1,876
   * - :doc:`bank_02_sized_floorplan`, with pin-edge blockages
     - global placement (legalisation failed)
     - -247
     - -1,375
     - not run
     - not run
     - not run
     - 1,993
   * - :doc:`bank_02_sized_floorplan`, blockages removed
     - repair
     - -182
     - -182
     - -9
     - not run
     - not run
     - 1,932
   * - :doc:`bank_03_scan_enable`, before the fix
     - repair
     - -30
     - -30
     - -8
     - not run
     - not run
     - 1,907
   * - :doc:`bank_03_scan_enable`, ``scan_en`` tree and port buffers
     - repair
     - -44
     - -44
     - +2
     - not run
     - not run
     - 1,955
   * - :doc:`bank_04_widened`
     - repair
     - -90
     - -90
     - +3
     - not run
     - not run
     - 1,990
   * - :doc:`bank_05_registered_ready`
     - repair
     - +23
     - 0
     - +0.1
     - not run
     - not run
     - 1,983
   * - :doc:`bank_06_routed`, first route (extracted, propagated clocks)
     - GDS, views; 14 slew misses
     - +15
     - 0
     - +13
     - 0
     - 0
     - 2,024
   * - :doc:`bank_06_routed`, slew repair at global route
     - GDS, views; 7 slew misses
     - +15
     - 0
     - +10
     - 0
     - 0
     - 2,042
   * - :doc:`bank_07_eco`, rebuilt from the tree; ECO reroute crashed
     - GDS, views, full ``signoff``; 7 slew misses
     - +15
     - 0
     - +10
     - 0
     - 0
     - 2,042
   * - :doc:`bank_08_rebuilt`, register arrays by RTL name, slew margin 40%
     - GDS, views, full ``signoff`` (nothing open)
     - +6
     - 0
     - +12
     - 0
     - 0
     - 2,165
   * - :doc:`bank_15_eco`, run 7's ECO steps again on run 15's routed bank
     - ECO reroute, crashed (exit 139)
     - +12.7
     - 0
     - +12.8
     - 0
     - 587,818 in iteration 0
     - 2,136
   * - :doc:`bank_15_eco`, ECO stage with the routed wires kept
     - ECO, 1 buffer, 1 net rerouted
     - +12.8
     - 0
     - +12.8
     - 0
     - 0
     - 2,136
   * - :doc:`bank_15_eco`, trial: 60 drivers made RVT, margins 30 and 20 ps
     - ECO, 639 cells, 709 nets rerouted
     - +19.0
     - 0
     - +19.5
     - 0
     - 0
     - 2,178
   * - :doc:`bank_15_rebuilt`, 12 entries, clock pin on M6, first build
     - GDS, views, full ``signoff`` (electrical and record fail)
     - +12.7
     - 0
     - +12.8
     - 0
     - 0
     - 2,135
   * - :doc:`bank_15_rebuilt`, SRAM clock buffers BUFx8, ECO stage on
     - GDS, views, full ``signoff`` (SIGNOFF PASS)
     - +14.3
     - 0
     - +11.2
     - 0
     - 0
     - 2,132
   * - :doc:`bank_16_clock_layers`, trunk nets by the report's rule
     - global route (detailed route stopped)
     - +19.4
     - 0
     - +15.1
     - 0
     - not run
     - 2,132
   * - :doc:`top_16_routed`, bank rebuilt in a clean checkout of bf8f36d
     - GDS, views, full ``signoff`` (SIGNOFF PASS)
     - +14.3
     - 0
     - +11.2
     - 0
     - 0
     - 2,132
   * - :doc:`top_17_clean`, bank in the release build (empty folder, 11
       threads)
     - GDS, views, full ``signoff`` (SIGNOFF PASS)
     - +10.5
     - 0
     - +12.6
     - 0
     - 0
     - 2,132
   * - :doc:`top_01_first_placement`, six core scan chains
     - global placement (timing repair stopped)
     - -1,732
     - -2,463,285
     - not run
     - not run
     - not run
     - 7,510
   * - :doc:`top_02_ten_chains`
     - repair
     - -806
     - -1,309,021
     - -11
     - not run
     - not run
     - 8,156
   * - :doc:`top_03_centre_band`
     - repair
     - -659
     - -895,159
     - -9
     - not run
     - not run
     - 8,000
   * - :doc:`top_04_registered_results`
     - repair
     - -201
     - -124,288
     - -6
     - not run
     - not run
     - 7,991
   * - :doc:`top_05_fill_hold`, run 5
     - repair
     - -189
     - -104,336
     - -8
     - not run
     - not run
     - 8,259
   * - :doc:`top_05_fill_hold`, run 6
     - repair
     - -216
     - -66,530
     - -5
     - not run
     - not run
     - 8,116
   * - :doc:`top_06_first_tree`, run 6
     - clock tree (repair stopped), global route (pin access)
     - -402 after the tree
     - not reached
     - -125 after the tree
     - not reached
     - not reached
     - not counted
   * - :doc:`top_07_placed`
     - clock tree, global route stopped at pin access
     - -450 after the tree, no repair
     - -133,890
     - -111
     - not reached
     - not reached
     - 8,520
   * - :doc:`top_08_routed`, box pins cleared, balanced tree
     - global route (overflow 132,864 at adjustment 0.10)
     - -316 after the tree and hold repair
     - -297,907
     - -6
     - 132,864
     - not reached
     - 9,028
   * - :doc:`top_09_widened`, 30 um margins, column 162.4 um
     - global route (overflow 85,037 at adjustment 0.25)
     - -43 after placement, -171 after the tree and hold repair
     - -67,821
     - -3
     - 85,037
     - not reached
     - 9,293
   * - :doc:`top_10_mesh_channel`, run 10: middle mesh group in its channel
     - placement, global route of the placed database
     - -43 after placement
     - -4,469
     - -2
     - 23,167
     - not reached
     - not counted
   * - :doc:`top_10_mesh_channel`, run 11: the group over 300 um
     - placement, global route of the placed database
     - -43 after placement
     - -4,441
     - -2
     - 23,488
     - not reached
     - not counted
   * - :doc:`top_12_box_gap`, run 12: boxes 24 um apart
     - placement, global route of the placed database (ten iterations)
     - -18 after placement
     - -2,515
     - -3
     - 388 (run 11 again at ten iterations: 12,313)
     - not reached
     - 8,262
   * - :doc:`top_12_box_gap`, trials on run 12: margins 36 um; SRAMs 12 um
       from the boxes; channel registers in strips beside their boxes
     - placement, global route of the placed database (ten iterations)
     - not repaired
     - not repaired
     - not repaired
     - 740; 677; 557
     - not reached
     - not counted
   * - :doc:`top_12_box_gap`, run 12: tree without hold repair, routing
     - detailed route, stopped after iteration 13
     - -418 on the global routes
     - -202,679
     - -173
     - 1,221
     - 228 router markers after iterations 11 to 13
     - 8,711
   * - :doc:`top_12_routed`, run 12 routed to GDS, whole ``signoff`` run
     - GDS, views, ``signoff``
     - -346 (extracted)
     - -161,243
     - -130 at SS, -98 at FF (flat)
     - 1,221
     - 228 router markers; 15 DRC markers (200 windows), 13 LVS shorts
     - 8,711
   * - :doc:`top_12_routed`, trials on run 12's placement: soft blockages;
       fill SRAM mirrored
     - placement, global route of the placed database (ten iterations)
     - not repaired
     - not repaired
     - not repaired
     - 462; 248
     - not reached
     - not counted
   * - :doc:`top_12_routed`, run 13: fill SRAM mirrored, hold repair after
       the tree, SRAM clocks on their own net
     - global route (the tree built a second time after the balance fix)
     - -269 on the global routes
     - -141,573
     - -111
     - 466
     - not reached
     - 9,153
   * - :doc:`top_13_routed`, run 13 routed to GDS, whole ``signoff`` run
     - GDS, views, ``signoff``
     - -238 (extracted)
     - -114,769
     - -62 at FF (flat)
     - 466
     - 1 router marker; no DRC marker (200 windows), LVS clean
     - 9,153
   * - :doc:`top_13_routed`, probe: slew repair on run 13's global routes
     - global route, repaired, not kept
     - -352 after legalisation
     - -182,821
     - -67
     - not counted
     - not reached
     - +1.2%
   * - :doc:`top_15_routed`, first placement at 12 entries (before the
       router's tie-off)
     - repair
     - -26 (ideal clocks)
     - -2,138
     - not run
     - not run
     - not run
     - 53,717
   * - :doc:`top_15_routed`, probes of the tree on that placement
     - tree, not kept
     - -814 (delay cells as wire buffers)
     - not counted
     - -97
     - not run
     - not run
     - not counted
   * - :doc:`top_15_routed`, run 15: router tie-off, SRAMs 12 um off the
       cluster
     - repair
     - -11.5 (ideal clocks)
     - -85
     - -4.5
     - not run
     - not run
     - 53,911
   * - :doc:`top_15_routed`, probe of the tree without repairs
     - tree, not kept
     - -407
     - -66,245
     - -97
     - not run
     - not run
     - not counted
   * - :doc:`top_15_routed`, run 15's tree (no repair after it) and global
       routes
     - global route; detailed routing started
     - -640 on the global routes
     - not counted
     - -114
     - 508 passed on
     - not reached
     - not counted
   * - :doc:`top_16_routed`, 16a: gate copies before the placement's
       repair, SRAMs 20 um off the cluster
     - repair
     - -158.0 (ideal clocks)
     - -23,664
     - -5.5
     - not run
     - not run
     - 54,100
   * - :doc:`top_16_routed`, 16b: gates over 120 um left single on the tree
     - tree, stopped in setup repair
     - -378.7
     - -293,984
     - not run
     - not run
     - not run
     - not counted
   * - :doc:`top_16_routed`, 16c: data enables for the router's port and
       skid registers and the victim skid registers
     - repair
     - -15.9 (ideal clocks)
     - -35.5
     - -5.0
     - not run
     - not run
     - 54,283
   * - :doc:`top_16_routed`, 16c's tree (no repair after it) and global
       routes
     - global route
     - -146.9 after the tree, -306.1 on the global routes
     - -56,363, -185,195
     - -87.0, -100.0
     - 714 passed on
     - 
     - 54,400
   * - :doc:`top_17_clean`, release build: gate copies held to 16
       registers, ``BUFx4`` delay buffers, soft keep-outs beside the boxes
     - repair
     - -1.1 (ideal clocks)
     - -1.1
     - -12.8
     - not run
     - not run
     - not counted
   * - :doc:`top_17_clean`, its tree with the bounded setup repair and hold
       repair, and global routes
     - detailed route, stopped after iteration 7
     - -156.9 after the tree, -319.1 on the global routes
     - -14,852, -157,533
     - +1.5, -28.5
     - 1,299 passed on
     - 3,044 after iteration 7
     - 54,915 (after the tree)
   * - :doc:`top_17_clean`, probe 18: run 17's settings without the
       keep-outs
     - global route
     - -16.6 placed, -98.1 after the tree, -254.8 on the global routes
     - -102, -26,024, -123,640
     - +2.4 after the tree
     - 1,304 passed on
     - not run
     - not counted
   * - :doc:`top_17_clean`, probe 19: as probe 18 with ``ICGx8DC`` copies
     - tree (hold repair not finished)
     - -183.5 after the tree
     - not counted
     - not run
     - not run
     - not run
     - not counted
   * - :doc:`top_20_21`, run 20: fill port register on the free-running
       clock, keep-outs off
     - detailed route, stopped after iteration 3
     - -62.7 after the tree, -335.5 on the global routes
     - -24,400, -98,600
     - -0.8, -83.5
     - 1,163 passed on
     - 4,220 after iteration 3
     - not counted
   * - :doc:`top_20_21`, probe 20p: run 20 with the router's op enable
     - global route
     - -91.8 after the tree, -187.2 on the global routes
     - -25,600, -136,500
     - +2.0, -23.1
     - 912 passed on
     - not run
     - not counted
   * - :doc:`top_20_21`, run 21 (release run): op enable and port-register
       lead, empty build folder
     - detailed route, 11 iterations, over its marker limit
     - -40.7 placed, -91.8 after the tree, -200.4 on the global routes
     - -825, not counted, -127,143
     - +2.0, -33.1
     - 919 passed on
     - 2,946 after iteration 11
     - not counted
   * - :doc:`top_22_24`, run 22: run 21's inputs, port-register delay
       buffers taken out where they overshoot
     - global route
     - -40.7 placed, -91.7 after the tree, -194.1 on the global routes
     - not counted, -26,600, -114,600
     - +2.5, -27.7
     - 1,250 passed on
     - not run
     - not counted
   * - :doc:`top_22_24`, run 23 (release run, 2a872af): port-register
       delay trials with stronger cells, marker limit 5,000, empty build
       folder
     - signoff (top routed with 3,199 markers)
     - -40.7 placed, -91.8 after the tree, -200.9 on the global routes,
       -202.6 routed (flow report)
     - -825, -25,400, -121,100, -101,500
     - +3.1, -29.7, -8.5
     - 1,194 passed on
     - 3,199 after iteration 11; signoff drc and lvs fail at the fill port
     - 54,703
   * - :doc:`top_22_24`, probe 24: south and north mesh bands of 300 um
     - global route
     - -40.7 placed, -93.7 after the tree, -237.4 on the global routes
     - -836, -31,300, -193,600
     - +2.9, -27.8
     - 1,130 (903 on six scan nets over the banks)
     - not run
     - not counted
   * - :doc:`top_22_24`, probe 24b: probe 24 with the fabric_clk chains
       along the channels (968425a)
     - global route
     - -40.7 placed, -93.7 after the tree, -246.6 on the global routes
     - -836, -31,300, -210,200
     - +2.9, -46.7
     - 410 (150 on one reset net over a bank)
     - 25,211 after iteration 0; stopped by the memory guard
     - not counted
   * - :doc:`top_25_26`, probe 25: fabric reset synchroniser moved to the
       centre line after the timing-driven pass (173a8df)
     - global route
     - -29.1 after repair, -96.9 after the tree's repairs, -295.5 on the
       global routes
     - -2,204, not counted, -356,500
     - +2.9, -23.8
     - 297
     - not run
     - not counted
   * - :doc:`top_25_26`, probe 25c: synchroniser and the groups' reset
       inverters fixed on the centre line before both passes (96e6707)
     - global route
     - -8.2 after repair, -68.0 after the tree's repairs, -276.4 on the
       global routes
     - -355, -24,500, -180,600
     - +3.1, -30.2
     - 581 (151 entries on one fabric_clk net over a bank)
     - not run
     - not counted
   * - :doc:`top_25_26`, run 25 (release run, 96e6707): probe 25c's
       settings, empty build folder
     - signoff (top routed with 90 markers)
     - -8.2 after repair, -68.0 after the tree's repairs, -207.3 on the
       global routes, -239.7 routed (signoff)
     - -355, -24,500, -156,000, -139,900
     - +3.1, -32.0, -3.8
     - 666 passed on
     - 90 after iteration 11, at the cluster's central crossing; signoff
       drc and lvs open there
     - 54,480
   * - :doc:`top_25_26`, probe 26: one clock tap a mesh group (9ee99c9)
     - global route
     - -68.0 after the tree's repairs, -219.8 on the global routes
     - -24,500, -140,500
     - +3.1, -33.7
     - 517, none in the trunk-layer pass
     - not run
     - not counted
   * - :doc:`top_27`, probe 27a: slew repair at 40% on run 25's global
       routes
     - global route (repair only)
     - -224.1 before, -336.9 after
     - -140,489, -246,507
     - not read at FF
     - not counted
     - not run
     - not counted
   * - :doc:`top_27`, probe 27b: slew repair at 10% on run 25's global
       routes
     - global route (repair only)
     - -224.1 before, -238.9 after
     - -140,489, -156,972
     - not read at FF
     - not counted
     - not run
     - not counted
   * - :doc:`top_27`, probe 27c: setup repair, 20 iterations, on probe
       27a's result
     - global route (repair only)
     - -188.2 before the incremental route, which stopped (GRT-0116)
     - -144,109
     - not read at FF
     - not counted
     - not run
     - not counted
   * - :doc:`top_27`, run 27 (df5e95f): repair on the global routes,
       crossing keep-outs, bank taps, strong gate copies
     - signoff (top routed with 373 markers)
     - -10.5 after repair, -91.4 after the tree's repairs, -297.7 on the
       global routes after their repair, -293.5 routed (flat timing)
     - -128, -47,404, -280,181, -271,754
     - +1.7, -33.6, -8.7
     - 654 passed on
     - 373 after iteration 11: 220 at ``u_box0``'s east edge, 101 at the
       crossing's west corners
     - 54,737
   * - :doc:`top_28`, run 28 (c87aa0b): no crossing keep-outs, slew-only
       repair on the global routes
     - signoff (top routed with 236 markers)
     - -8.2 after repair, -85.3 after the tree's repairs, -258.5 on the
       global routes before their repair and -283.8 after it, -303.1 routed
       (the flow's final report)
     - -345, -37,633, -256,889, -256,336
     - -2.0, -15.1, -6.8
     - 462 passed on
     - 236 after iteration 11, 233 at the crossing's west corners
     - 54,720
   * - :doc:`top_29`, run 29 (046442f): the set-hold change, run 28's flow
       at 14 threads
     - signoff (top routed with 93 markers)
     - -38.1 after repair, -103.6 after the tree's repairs, -373.1 on the
       global routes before their repair and -386.0 after it, -375.3 routed
       (the flow's final report)
     - -5,402, -73,726, -194,959, -169,020
     - +2.5, -11.0, -17.5
     - 320 passed on
     - 93 after iteration 11, 91 at the crossing's west corners
     - 54,507
   * - :doc:`top_31`, run 31 (b81a77a and f55c4e7): bank clock
       repeaters, the marker reroute at the top
     - final report (top routed with 250 markers; the reroute left 261 and
       was not kept); bank ``signoff``
     - +22.0 after repair, -42.5 after the tree's repairs, -183.9 on the
       global routes before their repair and -246.3 after it, -266.7 routed
       (the flow's final report)
     - 0, -15,308, -72,850, -93,234
     - +3.1, -30.0, -5.5
     - 514 passed on
     - 250 after iteration 11, 245 at ``u_box0``'s south-east corner
     - 54,744
   * - :doc:`top_30`, run 30 (35294cb): the line chain and the line
       check's flags, run 28's flow at 14 threads
     - signoff (top routed with 307 markers)
     - +26.8 after repair, -39.8 after the tree's repairs, -281.4 on the
       global routes before their repair and -348.9 after it, -308.6 routed
       (the flow's final report and ``signoff``)
     - 0, -9,749, -150,487, -147,191
     - +2.6, -21.8, -3.2
     - 568 passed on
     - 307 after iteration 11, 306 at ``u_box0``'s south-east corner
     - 54,741
   * - :doc:`top_13_ir_grid`, probe: M8/M9 mesh at 6.4 um on run 13's routed
       database, IR check only
     - ``signoff --only ir``
     - not run
     - not run
     - not run
     - not run
     - not run
     - 9,153
   * - :doc:`handoff_15_bank`, hand-off views and checks on run 15's routed
       bank
     - hand-off of the bank
     - +12.7 (plain ``sta``, extracted)
     - 0
     - +38.9 at SS, FF not run
     - not run
     - not run
     - not counted

The pictures ``tag_bank_placed.png`` and ``llc_stack_slice_placed.png`` are
drawn from the repaired databases of bank run 8 and top run 15 (run 8 in
``top_08_placed.png``) by
``flow/scripts/layout_picture.tcl`` (``make runs/LEVEL_placed.png``). Macros
are blue (banks), grey (SRAMs) and orange (bond boxes), standard cells are
coloured by the top-level instance that holds them, and pins are black.
``signoff.csv`` holds the figures that ``signoff`` compares in its record
check, written by ``signoff run --record``.