Run 17: ``make signoff`` of both levels from an empty build folder
==================================================================

Run 17 is the third attempt at the top's closure (after :doc:`top_13_routed`
and :doc:`top_16_routed`) and the first ``make signoff`` of both levels from
an empty build folder. It carries the changes that run 16's reports and four
probes on run 16's databases justify, each below with its reason.

How the run was made
--------------------

- A clean clone of 7b6afd8 with ``build/`` linked to an empty folder built
  the bank to its views, and the top's synthesis, at 11 threads
  (``make tag_bank-final tag_bank-views llc_stack_slice-synth
  FLOW_THREADS=11``, 00:10 to 00:58).
- The same clone was then moved to 540abd9, which changes no input of the
  bank or of the top's synthesis, and ``make signoff FLOW_THREADS=11`` ran
  from 00:58. Make found the bank's stages and the top's synthesis current
  by the hash of their inputs' content and ran them again from the top's
  floorplan on ("inputs changed" for the top's floorplan, scan, grid and
  placement; none for the bank).
- The bank's ``signoff`` run went in the background at four cores as soon
  as ``make signoff`` started; the top's waited for it (``mk/signoff.mk``).

So every figure here comes from one build folder that started empty, and
from the files of 540abd9; the bank's stages ran before the top's settings
of that commit were written, on inputs that commit leaves unchanged.

Changes and their reasons
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Reason (run 16)
     - Probe on run 16's databases (four threads)
   * - Gate copies held to ``CLOCK_GATE_CLUSTER_SIZE`` in count as well as
       diameter (``clock_gates.tcl``)
     - k-means gave one copy of ``u_miss_queue``'s entry 11 result gate 28
       registers, 84 ps of slew at its clock pins
     - 583 copies (run 16: 453); the placement's repair ends at -15.2 ps
       (16c: -15.9 ps) in 17 minutes
   * - A delay buffer that takes more than ``CLOCK_DELAY_WEAK_LOADS`` (6)
       loads is ``BUFx4`` (``clock_balance.tcl``)
     - a ``BUFx2`` balance buffer drove a whole leaf net of 20 registers
     - with the copies above, after the tree -128.8 ps (run 16: -148.2 ps);
       694 delay buffers for ``core_clk`` (run 16: 439)
   * - Setup repair after the tree, bounded to 20 iterations
       (``CTS_SETUP_REPAIR``, ``CTS_SETUP_ITERATIONS``)
     - run 16 was routed without it; the 300-iteration bound had not ended
       its first pass in 20 minutes
     - -128.8 to -89.3 ps, TNS -15.3 ns
   * - Hold repair after the tree (``CTS_HOLD_REPAIR``), to 5 ps
     - hold -49.5 ps flat at FF on routed run 16 with no repair
     - 3,334 endpoints, 4,813 hold buffers, hold -77.9 to -0.3 ps, setup
       -85.5 ps afterwards; the whole tree stage took 27.5 minutes
   * - Soft placement blockages of 8 um along the box rows' SRAM-facing
       edges and in the column beside each box row (``BOX_KEEPOUT``,
       ``top_floorplan.tcl``)
     - 152 of the 207 router markers in signoff's trace lay at x 180 to
       200 um, y 60 to 80 and 100 to 120 um: the strip between the south box
       row and the fill SRAM and the column between the box columns, which
       global placement had filled at the full density
     - after global placement those 10 um tiles hold 0 to 3 um\ :sup:`2` of
       cells (run 16: 27 to 61); placed slack before repair -245.0 ps (run
       16: -283.9 ps)

Not taken into run 17:

- A repair round on the global routes (``GRT_REPAIR_ROUNDS`` 1, slew only,
  margin 40): on run 16's tree database, pin access and the global route
  took 20 minutes at three threads, and ``repair_design`` on the global
  routes had not finished after a further 14 minutes, when it was stopped.
  The data-slew misses of run 16 therefore stay with the tree stage's
  repair.
- The ECO stage at the top (``ECO_REPAIR``): its time on a routed top is
  not measured, and the run had to end within the session.
- The ``fabric_clk`` tree: its first-level net reaches leaf buffers up to
  214 ps of slew and ``u_fabric_reset``'s second stage 288 ps in the tree
  stage's own report, in run 16 and in the probe alike. The tree stage's
  script is shared with the bank, so changing it would have rebuilt the
  bank; it is the first item for the next run.

Bank
----

The bank's whole ``signoff`` run in that build gives SIGNOFF PASS (28
passed): setup +10.5 ps at SS in ``func_aged``, hold +12.6 ps at FF, clock
skew 60.8 ps, clock slew up to 32.9 ps, IR drop 0.59%, 17,159 placed cells,
25.3 mW. Bank run 15 and its rebuild at four threads gave +14.3 and +11.2
ps; at 11 threads the router and the repairs take other choices.

Top, up to global routing
-------------------------

.. list-table::
   :header-rows: 1

   * - Stage (11 threads)
     - Time
     - Setup, SS ``func_aged`` (ps)
     - Hold (ps)
     - Notes
   * - global placement
     - 12 min
     - -270.8 (before repair)
     -
     - mesh band 5,982 cells
   * - repair, with 606 gate copies
     - 12 min
     - -1.1 (TNS -1.1)
     - -12.8
     - ideal clocks
   * - tree and balance (the stage, with both repairs below)
     - 25 min
     - -161.3
     - -80.7
     - 350 delay buffers for ``core_clk``, none for ``fabric_clk``
   * - setup repair, 20 iterations
     -
     - -154.3 (TNS -14.9 ns)
     -
     - worst: ``u_router/g_bank[3].u_op_gate/u_icg_copy6/ENA``
   * - hold repair
     -
     - -156.9 (TNS -14.9 ns)
     - +1.5
     - 2,900 endpoints, 4,501 hold buffers
   * - global route
     - 26 min
     - -319.1 (TNS -157.5 ns)
     - -28.5
     - 1,299 overflows (M2 430, M4 305, M6 234)

The overflows moved: 142 of the 649 congested cells in the report lie along
the south edge east of the fill SRAM (x 220 to 240 um, y 0 to 20 um) and
242 in the gap between the box rows (x 180 to 200 um, y 100 to 140 um),
where the keep-outs of the box columns end; the strip under the south box
row, run 16's worst, has none.

At the tree stage, 885 of the 9,555 clock pins had more than the 60 ps
clock slew limit on placement parasitics at SS, 215 of them in the miss
queue and 195 in the read crossbar: registers behind gate copies with up to
16 loads on ``ICGx4``, and the two ``u_fabric_reset`` stages (133 ps).

Detailed routing, stopped
-------------------------

Detailed routing at 11 threads, on global routes with 1,299 overflows:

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
     - 7
   * - markers, run 17
     - 34,953
     - 12,351
     - 10,189
     - 4,941
     - 4,029
     - 3,399
     - 3,227
     - 3,044
   * - minutes, run 17
     - 24
     - 28
     - 16
     - 23
     - 13
     - 12
     - 9
     - 12
   * - markers, run 16
     - 27,489
     - 6,505
     - 4,932
     - 886
     - 529
     - 452
     - 313
     - 302

With about 5% fewer markers an iteration from iteration 5 on, the four
iterations left would have ended near 2,500 markers, above the 2,000 that
the stage keeps a database with (``ROUTE_MAX_VIOLATIONS``), and the stage
would have stopped without one. Routing was stopped after iteration 7, at
2 h 20 min. So run 17 has no routed top, and ``make signoff`` went on to
the top's ``signoff`` run without a final database: the groups that need
none (function, constraints) ran, and every layout group failed on the
missing files.

The release build's sign-off runs
---------------------------------

``make signoff`` ended after 3 h 51 min with the top unrouted:

- ``tag_bank``: SIGNOFF PASS (figures above).
- ``llc_stack_slice``: SIGNOFF FAIL. With no final database, only the
  groups that read the RTL and the synthesised netlist could judge: size,
  design, bench (16 of 16), coverage (lines 100%, branches 99.75%) and
  mutants (96.7% of all, 100% of control) pass, with 36,749 synthesised
  cells; every layout group ends in an error on the missing files.
- ``make own-checks``: the bank's scan shift (4 chains), both reset
  simulations (21 control signals known in every cycle on the RTL and the
  netlist) and the bank's Vt mix (SLVT 17.7% of 17,159 cells) pass; the
  bank's clock-layer report has 6 faults on 4 nets (the root net's jogs of
  0.03 to 0.10 um on M2 to M4, and ``clknet_3_7``, ``clknet_3_6`` and
  ``clknet_3_3`` with 2.91, 11.30 and 0.53 um on M4); every check of the
  top fails on its missing database.

The bank's hand-off views, the box views and the long-life scripts were
built in the same build (``make tag_bank-handoff``, 6 minutes at three
threads). On them, ``make check-handoff-sdc`` read all eight bank SDC files
at SS and FF without an error (the top's eight failed on its missing
netlist), and ``make check-bank-abstract-alone`` found the bank's views
within 40 ps of the flat bank in ``func_aged`` and ``func_fresh`` at SS and
FF (widest +29.8 ps at ``op_valid``, ``func_aged`` SS), while its fault
case, a view with 100 ps more on two arcs, failed on both pins as it must
(``make check-bank-abstract-faults``).

Delaying gated branches ahead of their gates (probes, not in run 17)
--------------------------------------------------------------------

In the probe of run 17's settings the worst path after the tree's repair
ended at the router's op-gate copies: the miss queue's ownership compare
through the router's select, captured at the copy's clock pin at 224 ps,
while the launching register was clocked at 370 ps behind its own gate and
the registers' median was 347 ps (-85.5 ps). The balance step counts gates
as nodes of the tree and delays an early gated branch behind its gate,
which leaves the gate early.

``CLOCK_BALANCE_GATES`` (kept apart for the next run, not in run 17) puts
the delay ahead of the gate instead, on the tree stage of the same probe
database at three threads:

.. list-table::
   :header-rows: 1

   * - Balance
     - Delay buffers
     - After the tree (ps)
     - After 20 setup iterations (ps, TNS ns)
     - Worst endpoint then
   * - behind the gate (run 17)
     - 694
     - -128.8
     - -89.3 (-14.7)
     - router op-gate copy enable
   * - ahead of the gate, one buffer for all early gates on a leaf net
     - 1,241
     - -134.5
     - stopped
     - the floor rose each round (median 351 to 405 ps)
   * - ahead of the gate, one buffer a gate, first round's floor held
     - 423
     - -128.8
     - -100.5 (-20.7)
     - ``u_miss_queue/state[4][0]``

The op-gate enables no longer lead, but the whole is worse, so the change
is not taken as it stands.

Hand-off views and derates
--------------------------

A probe wrote the bank's SS view of run 16's bank twice in one session, with
the ``func_aged`` derates and after ``unset_timing_derate``: the two files
differ only in the library name. ``write_timing_model`` takes no derate, as
doc/integration.rst states, so a doubled derate is not the cause of the six
bank pins that the bank-view comparison fails in ``func_aged`` at SS.

Probes after the stop (keep-outs off, stronger gates)
-----------------------------------------------------

Two probes on run 17's synthesis and bank views, at four and five
threads, started after routing was stopped:

.. list-table::
   :header-rows: 1

   * - Probe
     - Repair (ps)
     - After the tree (ps)
     - After both repairs (ps)
     - Global routes
   * - 18: run 17's settings, ``BOX_KEEPOUT`` 0
     - -16.6
     - -134.9
     - -98.1 (TNS -26.0 ns), hold +2.4, 4,611 hold buffers
     - 1,304 overflows (M2 470, M4 298, M6 237, M7 200); setup -254.8 ps
   * - 19: as 18, with ``ICGx8DC_ASAP7_75t_L`` for the strong gate copies
     - -16.6 (the same placement and copies as 18)
     - -183.5 (1,501 delay buffers)
     - hold repair not finished when the session's runs ended
     - not run

Probe 18 shows that the keep-outs are not what raised run 17's overflow:
without them the global routes pass 1,304 overflows, as many as run 17's
1,299. 360 of probe 18's 632 congested cells in the report lie at x 220 to
240 um, y 0 to 20 um, south of the fill SRAM's pin edge, and the tree
stage's hold repair put 1,393 of its 4,185 ``hold*`` buffers into the 40
um tile at x 200 to 240 um, y 0 to 40 um. The worst hold endpoints after
the tree are the fill buffer's ``beat_data`` registers (-77.9 to -85.1 ps
in run 17 and each probe of this record that reached hold repair), which
capture the ``fill_data`` input ports on the south edge. The path at FF on
run 17's tree: the port's minimum input delay of 0 counts from its
reference register's clock pin (a scheduler register, 168.2 ps), while the
``beat_data`` registers sit behind copies of ``u_fill_buffer``'s beat gate
and are clocked at 222.0 ps, and the hold repair put up to six buffers on
each ``fill_data`` bit beside its pin. So the new congestion comes from
hold buffers at the ``fill_data`` ports, and its cause is the gated port
registers clocked about 54 ps after the reference register (the
port-register skew limit is 50 ps), not the floorplan.

Probe 19: with the copies twice as strong, the gated branches arrive
earlier, the balance step adds 1,501 delay buffers, and setup after the
tree is 48.6 ps worse than probe 18's. A stronger gate alone is no fix for
the clock slew.

What the next run needs
-----------------------

- One ``make signoff`` started at the very beginning of a session: the
  bank and the top's synthesis took 48 minutes, the top to global routes
  1 h 15 min, and detailed routing more than two hours on a congested
  placement; the top's ``signoff`` run takes about 90 minutes more.
- Congestion at the cause, judged at global routing, before the release
  run: the hold of the ``fill_data`` ports (about 1,400 hold buffers in one
  40 um tile), by clocking their gated capture registers within the
  port-register skew of the reference register, judged by the hold-buffer
  count and the overflow; the keep-outs, which made no difference there,
  can go.
- The gate-enable paths: the router's op-gate enables come from the miss
  queue's ownership compare through the router's select (about 750 ps of
  logic) and are checked against the gate copy's early clock. Registering
  the select a cycle ahead, as was done for the miss queue's request gate,
  takes the compare off that path; it is an RTL change with this reason.
- Clock slew at 60 ps: smaller gate clusters, or stronger copies with the
  balance step's delay budget adjusted, judged at the tree stage.
- The ``fabric_clk`` tree's first level and the two ``u_fabric_reset``
  stages.
