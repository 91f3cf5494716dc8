Top run 13, routed
==================

Commits: run 13's tree and global routes at c7997ef; detailed routing,
ECO pass-through, finish, GDS, the views, the top's whole ``signoff`` run
and the own checks at 388e452 (the flow of c7997ef; the commits between
change the run record, the README, the pending list, a comment and the
views' typical Liberty list in the top's configuration, and the top's
``signoff`` configuration). The bank is bank run 8 throughout.

Run 13's global routes (:doc:`top_12_routed`, last section: fill SRAM
mirrored, hold repair after the tree, SRAM clocks on their own net) were
taken through detailed routing, finish, GDS, the views, a whole ``signoff``
run and the own checks. Nothing before detailed routing changed.

Detailed routing
----------------

Twelve threads, iterations 0 to 11 as in run 12, 40 minutes 42 seconds,
35.5 GB at its peak. The router's markers after each iteration:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7 to 11
   * - Run 12
     - 24,912
     - 5,728
     - 3,807
     - 487
     - 388
     - 303
     - 298
     - 291 to 228
   * - Run 13
     - 24,375
     - 4,682
     - 3,405
     - 252
     - 65
     - 53
     - 53
     - 1

The one marker left is an M3 spacing of 18 x 15 nm on
``box_down_data[500]`` at the south edge of ``u_box0`` (178.09, 78.27 um),
in the corner where the pinch of run 12 was. With the fill SRAM's pins on
its east edge, the pinch that held 206 of run 12's 228 markers routes
clean. After routing, 21 of the top's 863 trunk nets have a piece of
2 to 5 um below M6 (listed by the stage, not fatal at this level).

The marker is the ``VIA23`` where the net leaves M2 for M3 below the box::

    NEW M3 ( 178101 78156 ) ( * 78255 )
    NEW M2 ( 178101 78255 ) ( 183825 * )
    NEW M2 ( 178101 78255 ) VIA23

The M2 track at y 78.255 um lies 29 nm below the box's edge at 78.284 um. A
wire on it keeps the 18 nm spacing to the box's M3 obstruction, but the
via's M3 pad reaches 14 nm up to 78.269 um and leaves 15 nm. The pin itself
(M5, x 177.792 to 177.816 um) is on its track. The box pitch of 96 nm and
the M2 track pattern (270 nm) do not repeat together, so the band from
27 to 32 nm is hit or missed by where the cluster lands. The top floorplan
now steps the cluster by 96 nm until no M2 or M3 track lies in that band
beside any box edge. The next floorplan puts it at (151.532, 78.188) um,
one step south and west (the M3 track 29 nm east of ``u_box1`` went too):

.. list-table::
   :header-rows: 1

   * - Box
     - Run 13: M2 below and above, M3 west and east (nm)
     - Stepped cluster (nm)
   * - ``u_box0`` (R0)
     - 29, 29, 23, 17
     - 5, 17, 35, 5
   * - ``u_box1`` (MY)
     - 29, 29, 11, 29
     - 5, 17, 23, 17
   * - ``u_box2`` (MX)
     - 17, 23, 23, 17
     - 11, 11, 35, 5
   * - ``u_box3`` (R180)
     - 17, 23, 11, 29
     - 11, 11, 23, 17

The floorplan, the power grid and placement (with the scan order below)
were run with this, and the floorplan check passes on the placement. It is
not yet routed. The grid's three warnings of run 13 about vias removed
between M2 and M5 at y 77.212 um, under the south box row, are gone. The
placement's own report gives WNS -270.11 ps and TNS -247,672 ps, against
-256.87 ps and -224,828 ps on run 13's floorplan. The boxes and both
sector SRAMs moved by 96 nm, and the cause of that change was not looked
into.

Scan outputs
------------

Sign-off's worst output setup, -111.6 ps to ``scan_out[19]``, comes from
the chain's long last hop. Each chain snaked up and down 10 um columns of its slice
from west to east, so it ended at the top or the bottom of its east column,
wherever the parity of that column put it. ``scan_out[19]`` was driven from
``u_victim_buffer/victim_address[15]`` at (166.3, 213.7) um through 17
buffers to the south edge. The stitch now ends every chain at the flop of
its slice nearest its port, walks that flop's column last and towards the
port, and takes the columns east of it first. The slices are unchanged.

Placement was run again on run 13's ``2_pdn.odb`` with only this change
(four threads). Distances are from the last flop to the port, Manhattan, on
the placed database, and slacks are ``func_aged`` at SS with ideal clocks
and placement parasitics:

.. list-table::
   :header-rows: 1

   * - Chain
     - Run 13 (um)
     - Now (um)
     - Run 13 slack (ps)
     - Now slack (ps)
   * - 16
     - 157.0
     - 56.1
     - 124.6
     - 344.1
   * - 17
     - 144.5
     - 24.9
     - 156.3
     - 427.9
   * - 18
     - 27.1
     - 26.5
     - 425.3
     - 426.2
   * - 19
     - 213.8
     - 16.0
     - -49.7
     - 442.6
   * - 20
     - 8.7
     - 4.7
     - 450.4
     - 457.4
   * - 21
     - 186.6
     - 16.5
     - 21.8
     - 438.2
   * - 22
     - 27.8
     - 27.8
     - 400.5
     - 400.5
   * - 23
     - 47.6
     - 36.8
     - 363.8
     - 383.0
   * - 24
     - 239.5
     - 56.3
     - -75.7
     - 345.7
   * - 25
     - 144.8
     - 128.0
     - 153.4
     - 192.4
   * - 26
     - 64.4
     - 64.4
     - 543.4
     - 540.3
   * - 27
     - 217.6
     - 66.3
     - 205.8
     - 577.2

The ports stay where the pin placement put them, all between x 160 and
174 um, so chains 24 to 27, whose slices lie east of x 210 um, still end
50 to 130 um from their ports. The floorplan check passes on the new
placement (``check_floorplan: llc_stack_slice passes``, 12 chains traced
from ``scan_in`` to ``scan_out``). The placement's own report gives WNS
-256.88 ps (was -256.87 ps) and TNS -226,512 ps (was -224,828 ps). The
12 scan outputs gained, so the 0.7% of TNS lost lies on other endpoints,
from the repair and legalisation around the changed SI nets or from the
thread count, which was not separated. The bank uses the same stitch. Placed again from its own ``2_pdn.odb``,
its four chains end 45.3, 14.1, 7.8 and 2.7 um from their ports (were
114.5, 16.7, 84.9 and 86.2 um), placement WNS stays at -93.29 ps and TNS
goes from -1,081.9 to -998.0 ps, and its floorplan check and that check's
fault test pass. The tree, routing and sign-off were not run with this
order at either level.

Finish
------

The ECO stage passed the routed database on unchanged (``ECO_REPAIR`` is
off at the top). Finish's own report on the extracted parasitics: setup
-238.0 ps (TNS -114,769 ps), hold -62.3 ps; ``core_clk`` sinks from
180.7 ps to 502.1 ps (``u_box1/clk`` last), ``fabric_clk`` from 118.7 ps to
278.1 ps. The GDS merges the bank's GDS and leaves the SRAMs and bond boxes
as empty cells, and the hand-off views (Liberty at three corners, each in a
session of its own, LEF, netlist, SPEF, the four modes' SDC) were written.

Sign-off
--------

``signoff run signoff/llc_stack_slice.toml``, every check, twelve cores.

The verdict line of the run::

    SIGNOFF FAIL llc_stack_slice (not signed off): 17 passed; failed: gatesim,
    equiv, rtl, power, drc, lvs; open: routing, ir, slack, clocks,
    electrical, levels, record; not applicable: lock, frozen, antenna,
    faults

``gatesim``, ``equiv``, ``rtl``, ``power``, ``drc`` and ``lvs`` failed only
because their pending rows, written for run 12, held nothing: every
gate-level test passes on the final netlist (24 items), the SRAM clock
pins match the RTL, LVS is clean, and the DRC deck found no marker in its
200 windows. Those rows are removed. (``lock`` had nothing to compare in
the working copy the run used; the lock is compared in the project's own
checkout.)

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench, coverage, mutants, size, structure, design, crossings
     - pass
   * - placement, grid, macros, parasitics, corners, sdc, constrained,
       exceptions, goals
     - pass
   * - power
     - 52.7 mW over the workload (3,178.5 ns), 31.7 mW of it the macros'
       given powers, so an estimate. The banks counted only with what
       their Liberty states, since the run's working copy had no report of
       the bank's own run; with that report (below), each bank counts with
       its own run's 25.37 mW, and the slice draws 154.2 mW
   * - ir
     - the run stopped at its first VDD feed point, (10.36, 2.0) um on M9,
       which lies on no wire: the M9 straps start 2.151 um above the die's
       edge, and the bump generator put the lowest point of each VDD column
       at 2.0 um. The generator now keeps only points on a strap's metal
       (530 VDD points, was 540). ``signoff run --only ir,rebuilt`` at
       0ea470e then gives 1.489% (10.4 mV) from the bumps, with the banks
       drawing only what their Liberty states. Run again after the bank's
       own run was repeated in that working copy, so that each bank draws
       its 25.37 mW, it fails: VDD 2.137% (15 mV at ``u_bank0``), VSS
       2.716% (19 mV at ``u_bank1``) against 2.0%; static, on the plan's
       macro powers, an estimate
   * - routing
     - one marker, M3 spacing on ``box_down_data[500]`` at ``u_box0``;
       wire 848 mm, 742,783 vias
   * - slack
     - setup -238.0 ps at SS ``func_aged`` (-171.4 ps ``func_fresh``),
       from ``u_miss_queue`` entry 6's ``entry_victim_own`` register to
       entry 11's request-gate enable, 1,389 of 20,130 endpoints; output
       setup -111.6 ps to ``scan_out[19]``; hold -30.7 ps at SS, -49.8 ps
       at TT, -62.3 ps at FF (248 endpoints), the victim buffer's read
       pointer to its pipe registers; setup passes at TT and FF
   * - clocks
     - clock slew up to 281.0 ps at TT against 60 ps on 642 of 9,257 clock
       pins (run 12: 170.2 ps on 1,810), ``u_victim_buffer/pipe_last``
       worst; port-register skew 50.9 ps against 50 ps on 26 of 1,028
       port registers at SS
   * - electrical
     - 2,076 pins over the slew limit at SS, 1,089 at TT, 880 at FF (worst
       924 ps on the router's ``op`` register inputs: each ``load_op`` net
       is one AO21x1 driving four registers apart); no pin over its
       capacitance limit
   * - levels
     - the run's working copy had no report of the bank's own run for
       this GDS (the bank's report was in the project's own build). The
       bank's whole run was repeated there (SIGNOFF PASS, 27 passed), and
       ``signoff run --only levels`` then passes; its pending row is
       removed
   * - record
     - the top's figures were not in ``runs/signoff.csv``. They were
       written by ``signoff run --only size,placement,routing,power,slack,
       constrained,exceptions --record`` at 0ea470e on the same databases,
       after the bank's own run was repeated in that working copy, so its
       power is 154.2 mW with the banks; the other figures equal the whole
       run's. The record row of the pending list is removed


Own checks
----------

``make own-checks`` (three threads) on routed run 13 and bank run 8:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - passes: bank 4 chains; top 28 chains on the top's final netlist,
       chains 0 to 15 through the banks
   * - reset (Icarus, four-state)
     - passes: 21 control signals known in every cycle on the RTL and the
       synthesised netlists
   * - Vt mix
     - passes: bank SLVT 16.0% of 17,279 cells, top 13.1% of 65,750
   * - clock-layer report
     - fails: bank 4 faults (the port stub); top 695 faults over 874 nets
       above the leaf level (run 12: 1,123 over 1,435): 538 nets with no
       wire on M6 or M7 (leaf-level buffers' inputs, balance buffers and
       gated branches, most a few um long), 157 pieces below M6 away from
       the pins, among them ``clknet_2_1_0_fabric_clk`` with 93 to 108 um
       on each of M2, M3 and M4
   * - flat timing (both netlists, both levels' SPEF, four modes, SS and FF)
     - fails: setup -238.0 ps at SS ``func_aged`` (-171.4 ps
       ``func_fresh``), hold -62.3 ps at FF ``func_aged`` (-56.6 ps
       ``func_fresh``, -19.2 ps ``shift_aged``, -12.5 ps
       ``shift_fresh``); ``core_clk`` skew 143.3 ps at SS (106.0 ps at FF)
       over 14,175 flops, from ``u_victim_buffer`` ``slot_sector`` registers
       (369.6 ps) to the bank's registers behind ``u_bank2`` (512.8 ps);
       insertion 512.8 ps at SS passes (limit 595 ps); ``fabric_clk`` skew
       61.9 ps, insertion 278.1 ps; 2,076 slew misses at SS, 880 at FF

Probes on the global routes
---------------------------

The top's global-route stage repairs nothing (``GRT_REPAIR_ROUNDS`` = 0).
Two probes read run 13's global-route database, estimated the global
routes' parasitics and ran ``repair_design`` with the stage's margins
(slew 40, capacitance 10). Neither database was kept.

The first, at three threads, repaired without legalising: 1,667 pins over
their slew limit before; 3,696 slew violations found with the margin,
6,416 buffers on 3,260 nets and 1,250 cells resized in 27 minutes; 244
pins over after. Setup fell from -240.4 ps to -356.2 ps and hold from
-90.5 ps to -95.7 ps; cell area rose 1.2%.

The second, at eight threads, made the same repair, then legalised and
routed the changed nets again as the stage's repair round does: setup
-352.1 ps (TNS -107,683 ps before, -182,821 ps after), hold -66.9 ps,
502 pins over their slew limit. The slew repair costs setup, so a setup
repair has to follow it. ``repair_timing -setup`` (margin 0, all failing
endpoints) then ran on that database and had not finished its first pass
about 50 minutes later, when it was stopped; the slew repair
itself took 25.7 minutes at eight threads (27 at three).

What run 14 needs
-----------------

- Data slew: repair on the global routes (the probes above) with a setup
  repair after it that finishes in the stage's time (a full
  ``repair_timing -setup`` did not finish one pass in 50 minutes), or an
  ECO on the routed database with an incremental reroute (the bank's trial
  of that reroute crashed, :doc:`bank_07_eco`).
- Skew across the hierarchy: the balance step sees the banks' pin latency
  from their Liberty views and the top's sinks on estimated wires; routed,
  ``u_victim_buffer``'s registers come 143 ps before the banks' registers.
- Hold at FF (-62.3 ps, ``u_victim_buffer`` read pointer to its pipe
  registers): the data takes 81 ps, but the capture clock reaches
  ``pipe_address[1]`` at 324.0 ps against the launch's 187.0 ps. The last
  net of the gated pipe branch, ``clknet_2_3_0_u_victim_buffer/pipe_clk``,
  runs from its buffer at (165.8, 132.0) um to eleven registers in two
  groups near x 172 um and x 221 um, y 170 to 187 um, and adds 93 ps of
  wire delay at 280 ps slew on the last pin. The tree placed that buffer
  40 um south of its registers.
- Setup (-238 ps, a miss-queue entry's register to another entry's clock
  gate enable) and clock slew at the gated branches.
