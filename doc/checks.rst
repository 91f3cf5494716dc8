Own checks
==========

``signoff`` judges the slice level by level. Six targets lie outside what
it measures: every scan chain must shift, no control output may be unknown
after reset, SLVT must stay at or below 25% of the cells of each level, the
clock trunks must stay on their layers, every metal gap must meet the kit's
spacing over the whole die, and clock insertion, skew, clock-network slew
and timing must hold across the hierarchy. We cover each with a short script of our own
under ``scripts/``. Every script prints a ``FAIL`` line for each fault, a
summary line and exits non-zero on any fault. A missing file, tool or report
section, a line it cannot read and a crash are failures too, never a pass.

The checks judge the databases that exist and never rebuild the flow.
``CHECK_STAGE`` names the database of each level
(``build/LEVEL/CHECK_STAGE.odb``). It defaults to ``final``, the database
that the finish stage writes, and ``CHECK_STAGE=3_repair`` checks the placed
design. Results go to ``build/checks/CHECK_STAGE/``. Each tool runs with at
most four threads (``CHECK_THREADS``), and the targets are meant to run one
at a time.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - What it runs
   * - ``make own-checks``
     - the six checks below on both levels, each whatever the others gave,
       with a closing line that names the failed ones
   * - ``make own-checks-faults``
     - the six fault targets
   * - ``make check-scan``, ``check-reset``, ``check-vt``,
       ``check-clock-layers``, ``check-spacing``, ``check-flat-timing``
     - one check, at both levels where it applies
   * - ``make check-NAME-faults``
     - the check on its bad input from ``tests/cases/``. The target passes
       only when the check fails and names the expected faults.

Scan shift
----------

``scripts/scan_chains.tcl`` reads a level's database, writes its netlist
(taps and fillers left out) and traces every chain from ``scan_in[k]`` to
``scan_out[k]``. The trace passes buffers and inverters and counts each
inverter, and it steps from ``SI`` to ``QN`` of each scan flop. At the top,
chains 0 to 15 enter a bank's ``scan_in`` pin and leave at its
``scan_out``, and the bank's own trace gives their length. The result is
the number of flops and of inversions of each chain, as the database holds
them. An ``SDFH`` flop has only ``QN``, so every flop inverts.

Icarus then shifts the netlist with ``scan_en`` high, which also opens
every clock gate. The slice has no other test input. ``core_clk`` runs at
10 ns and ``fabric_clk`` at 13 ns, and each chain is driven and sampled on
its own clock, so a chain that changes clock does not show a clean length.
Every cycle drives a random bit into each chain and samples ``scan_out``.
The testbench tries every lag and keeps the one at which every later output
bit equals the input bit of that many cycles before, inverted or not. The
check passes when each chain shows exactly one such lag, equal to its flop
count, with the inversion that its count of inversions gives. The top links
the bank's netlist, so chains 0 to 15 are shifted through all four banks.

The cell models are generated at build time from the kit's Verilog by
``scripts/sim_models.tcl`` and are never committed:

- The kit ships RVT models only, and the L and SL flavours are renamed
  copies.
- Icarus rejects some of the specify blocks, which hold zero delays only.
  They are dropped, and their delayed inputs become plain assigns.
- Flop and latch outputs get 50 ps, so that a flop behind a deeper branch
  of the zero-delay clock tree still samples the old data.
- ``fakeram_256x128`` is a copy whose write replaces the word, since the
  kit's model ORs it into the old one. ``fakeram7_64x256`` uses
  ``views/fakeram7_64x256.v`` and the bond box stays the black box of
  ``rtl/bond_box.sv``.

Only the shift is simulated, without timing and without a capture cycle.
The top takes about six minutes, the bank fifteen seconds.

.. list-table:: Chains found on the repaired placement (``CHECK_STAGE=3_repair``)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each (database and shift)
     - At ``scan_out``
   * - bank 0 to 2, top 0 to 2, 4 to 6, 8 to 10, 12 to 14
     - ``core_clk``
     - 344
     - true
   * - bank 3, top 3, 7, 11, 15
     - ``core_clk``
     - 342
     - true
   * - top 16 to 24
     - ``core_clk``
     - 868
     - true
   * - top 25
     - ``core_clk``
     - 867
     - inverted
   * - top 26, 27
     - ``fabric_clk``
     - 289
     - inverted

The bank's clock-tree and routed databases (``4_cts``, ``5_route``) shift the
same lengths.

Reset
-----

``scripts/reset_x_tb.sv`` holds ``core_rst_n`` and ``fabric_rst_n`` low from
time zero for eight ``core_clk`` cycles, with both clocks running at their
functional periods (1.0 ns and 1.25 ns), and releases them together a quarter
cycle after an edge. Every input is idle: no request, fill or ``scan_en``,
``victim_ready`` high and ``mesh_in`` zero. From the third ``core_clk`` edge
after the release, when the synchroniser has let go, each control signal
below is sampled on every falling edge for 1,000 cycles, which covers the
256-cycle tag clear. ``scripts/check_reset_x.tcl`` fails on any value other
than 0 or 1, and also when ``req_ready`` never rises, since the reset then
never completed.

.. list-table::
   :header-rows: 1

   * - Signal
     - Where
   * - ``req_ready``, ``rsp_valid``, ``hit_valid``, ``fill_ready``, ``victim_valid``
     - slice outputs
   * - ``clear_done``, ``op_ready``, ``res_valid``
     - each bank's outputs
   * - ``cmd_valid``
     - each bond box input, which must also stay low

Data outputs may be unknown. The count of their unknown bits at the end is
printed and not judged.

The check runs on the RTL (``make check-reset-rtl``) and on the synthesised
netlists of both levels (``check-reset-netlist``, ``build/LEVEL/1_synth.v``
unless ``RESET_TOP_NETLIST`` and ``RESET_BANK_NETLIST`` say otherwise), with
the kit's cell models as above and ``views/fakeram7_64x256.v``. Icarus
(``-g2012``) reads the whole RTL. It warns that it makes some ``always_comb``
blocks sensitive to whole vectors where the RTL selects a constant part,
which costs time and changes no settled value. It cannot read the
behavioural bond-box model (``views/bond_box.sv`` uses unpacked structs), so
the testbench holds an idle box that drives zeros. No command reaches a box
while the inputs are idle, and the check of ``cmd_valid`` keeps that true.

.. list-table:: Reset results
   :header-rows: 1

   * - Design
     - Control signals
     - Data bits unknown at the end
   * - RTL
     - 21 known in every cycle
     - 305 of 1,422
   * - ``1_synth.v`` of both levels
     - 21 known in every cycle
     - 597 of 1,422

Vt mix
------

``scripts/check_vt_mix.tcl`` counts the placed standard cells of one
level's database by flavour (``_L``, ``_R``, ``_SL``) and fails when SLVT is
above 25% of them. Taps, fillers and decaps are left out, and macros are
counted at their own level. Every other cell counts, including tie cells,
flops, clock gates, clock buffers and repair buffers. A cell of no known
flavour and an unplaced cell are faults. The share of cell area is printed
beside the count and not judged.

.. list-table:: Vt mix on the repaired placement
   :header-rows: 1

   * - Level
     - Cells
     - LVT
     - RVT
     - SLVT
   * - ``tag_bank``
     - 14,815
     - 29.1%
     - 52.5%
     - 18.4%
   * - ``llc_stack_slice``
     - 56,854
     - 55.5%
     - 30.2%
     - 14.3%

On the bank's first detailed route, with its clock tree and hold buffers,
SLVT is 17.6% of 15,914 cells (LVT 28.0%, RVT 54.4%), with 41,252 fillers
left out.

Clock-layer report
------------------

``scripts/clock_layer_report.tcl`` reads a routed database and follows each
clock from its port through buffers, inverters and clock gates. A net is
above the leaf level when it is the net of a clock port, or when one of its
loads passes the clock on: a buffer, an inverter, a clock gate's ``CLK`` or
a bank's ``core_clk`` pin, behind which the bank's own tree continues. A
net whose loads are only flop, SRAM or bond-box clock pins is a leaf net
and may use any layer. Note that a net with both kinds of load counts as a
trunk net here. The tree builder hangs buffers with an open output on leaf
nets to balance their load, and such a buffer passes nothing on.

Every wire segment of a trunk net must lie on M5 or M6 in the bank and on M6
or M7 at the top. Vias are not judged, and a segment on another layer is
taken as pin access when it lies within 1.0 um of one of the net's own pins.
The report prints every trunk net with its length per layer, its pin access
and anything off its layers. It fails on a segment off the layers, on a
trunk net without a wire, and on one with no wire on its trunk layers.

On the bank's first detailed route (``CHECK_STAGE=5_route``) the report
finds 15 trunk nets and fails on three of them. Two jog by one track on M4
between M5 tracks (0.10 um each, on ``clknet_0_core_clk`` and
``clknet_3_1__leaf_core_clk``), and ``clknet_3_2__leaf_core_clk`` runs a
1.39 um segment on M4 towards a leaf buffer's pin that reaches beyond 1.0 um
of it. The top has no routed database yet.

``make handoff`` writes the same report of each level's final database into
the hand-off as ``LEVEL_clock_layers.rpt``, with the verdict as its last
line. A report that fails stays in the hand-off as it is; a report without a
verdict (a crash, or a database that cannot be read) stops the build, which
``make check-handoff-report-faults`` shows on a database that does not
exist. On the routed bank of run 15 the report lists 15 nets above the leaf
level and 8 faults on 5 of them, the longest 30.76 um on M3 and 13.03 um on
M2 along ``clknet_3_3__leaf_core_clk``. The top's report has not been made.

.. list-table:: Bank trunk nets on the first detailed route
   :header-rows: 1

   * - Layer
     - Length (um)
     - Counted as
   * - M5
     - 524.24
     - trunk
   * - M6
     - 445.50
     - trunk
   * - M2, M3, M4
     - 1.42, 9.18, 11.55
     - pin access
   * - M4
     - 1.59
     - off the trunk layers (three faults)

Flat timing
-----------

``scripts/flat_timing.tcl`` is one OpenSTA session for one mode at one
corner, and ``make check-flat-timing`` runs the four modes at the slow
corner for setup and at the fast corner for hold, eight sessions in all. It
reads the long-life Liberty of that corner only, the bank's netlist and the
top's, both written from the ``CHECK_STAGE`` databases, and links the top
with ``tag_bank`` as a module, not as its timing view. It then reads the
top's ``build/llc_stack_slice/CHECK_STAGE_CORNER.spef`` and the bank's once
for each of ``u_bank0`` to ``u_bank3`` (``read_spef -path``), and the top's
SDC of the mode with propagated clocks. The top's SDC names only its own
typical-only SRAM, so the session adds the long-life derate of the bank's
``fakeram_256x128`` as the bank's own SDC does. The parasitics are read
before the SDC, whose port delays count from the mean clock arrival, and
again after it, because OpenSTA times a load that is set after the
parasitics wrongly until they are read once more.

It fails on any of these:

- a cell without a timing view (taps and fillers aside), or a bank that is
  not linked as logic
- a driver with loads but no parasitics, or one whose parasitics miss some
  of its loads (a driver without loads, such as an unused SRAM output bit, is
  left out)
- negative setup slack at the slow corner, or negative hold slack at the
  fast one
- any pin over its slew or capacitance limit (100 ps on data and 60 ps on
  clock nets)
- any input pin of the clock network above 60 ps: every pin that a clock
  reaches as a clock, in buffers, inverters, clock gates, flops and
  macros, at both levels. OpenSTA's own count of slew violations leaves the
  pins inside the trees out, although the SDC sets the clock limit, so the
  session takes the slew of each such pin itself
- ``core_clk`` or ``fabric_clk`` insertion above 595 ps, or skew above
  100 ps

Insertion is the latest arrival of the rising edge at any flop's clock pin,
from the clock port through the top's tree and the bank trees, with the
mode's derates, because :doc:`plan` budgets the 595 ps with the aged derate
included. Skew is the latest minus the earliest of those arrivals, over the
flops of both levels. SRAM and bond-box clock pins are printed and not judged. In
shift the clock gates' test enable is held at 1, and OpenSTA then passes no
rising edge through them, so insertion and skew are judged in the
functional sessions only.

The default needs parasitics. ``FLAT_ESTIMATE=1`` runs without them, on pin
loads alone, and every line then begins with ``ESTIMATE``. On the repaired
placement there is no clock tree yet, so the estimate gives figures that
say nothing about the final design (setup WNS -3,946 ps, ``core_clk``
insertion 7,146 ps and skew 2,017 ps in ``func_aged`` at the slow corner).
It shows only that the script runs. No extracted SPEF exists yet, so the
reading of parasitics has been run only on SPEF that ``estimate_parasitics``
wrote from the repaired placement of each level. A session takes about two
and a half minutes with parasitics.

Metal spacing
-------------

``scripts/check_spacing.py`` reads a level's ``final.gds`` with KLayout,
flattens each metal from M1 up to the level's highest routing layer (M6 in
the bank, M7 at the top) and measures every gap between two edges
(Euclidean), whatever their lengths. It fails on any gap below the kit's
smallest spacing of that metal (18 nm on M1 to M3, 24 nm on M4 and M5,
32 nm on M6 and M7), and on a missing file, cell or layer. The sign-off deck
reads sampled windows of a large die, and its M2.S.1 to M2.S.4-5 (and
M3's) sort gaps by the lengths of the edges on each side. A wire with long
sides and a short end falls into none of them, so two wires end to end
10 nm apart pass it. ``make check-spacing-faults`` writes that case on M2
and M3, beside clean pairs on every metal, and the check must report both
gaps. CI runs the fault case. The bank takes about 30 s and the top about
7 minutes at four threads. On run 31 the bank has no gap, and the top has
eight at ``u_box0``'s south-east corner and 864 at the banks' pin edges
(runs/top_31).

Bond-box abstract
-----------------

The four bond boxes are black boxes, so their abstract and timing views are
ours, generated by ``scripts/bond_box_views.tcl``. ``make check-box-views``
holds them to the rules in doc/constraints.rst (``scripts/check_bond_box_views.tcl``)
and then runs the detailed router's pin access on them
(``scripts/check_box_access.tcl``). That script builds a small block with
four boxes in the orientations of the top's cluster (R0, MY, MX, R180) on
the 0.096 um grid, puts every signal pin on a port of its own and runs
``pin_access``. The router stops at the first pin it cannot reach
(DRT-0073), and the script fails on that or on any other error. Both read
only committed files and take a few seconds, so CI runs them with their
fault target.

The obstruction of each pin edge is cut back 72 nm around every pin. The
bars that remain are wider than 24 nm, and the kit's spacing table on M4
and M5 asks 72 nm between such a shape and a wire or via on the pin. With
48 nm no box pin had an access point, which stopped the top's global route
(runs/top_08_routed).

Testbench mutants and coverage
------------------------------

``signoff`` draws the mutants and measures coverage itself (``make check``).
We keep here the mutants that needed a test of their own or that survive,
and the code that no run reaches, each with its reason. Each mutant below
was run on every one of the twelve testbench runs with the testbench of the
commit named, and every run passes without it.

With ``MISS_ENTRIES`` at 12, ``signoff run signoff/llc_stack_slice.toml
--only bench,mutants,coverage`` at commit 93dd5b0 gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 12 of 12 runs pass, ``lookup_rate_pct`` 100, ``hit_sector_rate_pct``
       100, 1,632 to 47,156 cycles a run, 7.4 s of simulation in all
   * - mutants, all
     - 29 of 30 caught (96.7%), none proved equivalent
   * - mutants, control
     - 20 of 20 caught (100%), one set aside by rule and redrawn (the fill
       SRAM's chip enable stuck at 1, which changes only idle RAM pins)
   * - coverage
     - 898 of 898 lines (100%), 396 of 397 branches (99.7%)

The same draw on the testbench of 498a627, also at 12 entries, caught 28 of
30 and 19 of 20. The victim pick and set count mutants in the table below
survived it.

.. list-table:: Mutants killed by a directed test
   :header-rows: 1
   :widths: 30 30 40

   * - Mutant
     - Failing runs and test
     - First message
   * - write crossbar's reset stage stuck at 0 (``reset_stage.sv:8``,
       ``u_write_crossbar_reset.reset_out``)
     - ``core_reset`` alone, in ``short_resets_on_fill_write`` (commit
       3c85ba6)
     - ``bond_box channel 3``: write command after a core reset and before
       any fill
   * - idle box address reload, channel 3's ``read_load`` stuck at 1 in
       the load of ``box_cmd_address`` (``bond_channel.sv:40``)
     - all twelve, in the box model's check of the command pins (commit
       498a627)
     - ``bond_box channel 3``: write flag or address changed without a
       command
   * - ``u_bank3``'s invalid-way pick, way 3 blind to way 6
       (``tag_victim_pick.sv:18``, ``!start_mask[way]`` stuck at 0)
     - ``arrays``, in ``arrays_invalid_pairs`` (commit 93dd5b0)
     - WRITE evicted valid way 7 while way 3 was invalid and free
   * - ``port_counted`` loaded without ``!reissue_try``
       (``request_router.sv:250``)
     - ``sku8``, in ``sku8_full_set_waiter`` (commit 93dd5b0)
     - READ allocated way 0 reserved by entry 1, and was answered while
       every enabled way of its set was reserved
   * - ``chain_ok`` without ``!reissue_try`` (``request_router.sv:258``)
     - ``directed``, in the busy-port pass of ``directed_waiter_eviction``
       (commit 35294cb)
     - a response for an id with no request outstanding: the reissued
       waiter was chained twice and answered twice

The write crossbar keeps its launch pipeline through a core reset when its
reset stage is stuck, so a fill write launched in the last cycles before the
reset reaches the units still goes to the box after the channel registers
have left reset. :doc:`interface` (Resets, Upper-die channels) drops every
fill in flight with the reset and leaves the command registers without a
command, and the box model fails on any write from the fifth edge of a core
reset until the next fill. Only a reset of two or three edges shows it,
because a longer one holds the channel registers in reset until the
pipeline has drained, so the test sweeps such resets across every cycle of a
fill write.

The command register of a channel loads only with a command, and
:doc:`interface` now says that ``cmd_write`` and ``cmd_address`` hold while
``cmd_valid`` is low. The box model checks this from the sixth edge after a
core reset falls, so the reload of the address in every cycle fails in the
first idle cycles of every run.

The victim pick mutant sets two bits of the pick when the random start
lies at way 4, 5 or 6 and ways 3 and 6 are the only candidates, and the way
number of the two (7) is then a valid way. The invalid-pair test reaches
that pair, but its ten rounds drew no such start. It now runs twenty
rounds of every pair, which fails the mutant and takes the ``arrays`` run
from 33,024 to 47,156 cycles, so that run has a 60,000-cycle watchdog.

A woken request that meets its line as another entry's victim line is
chained again behind that entry. The router chains a port request only when
no woken request is tried in the same cycle; without that term a port
request in the port register lets the reissued request take a second entry,
which is answered a second time. The case needs a waiter of a line that a
younger READ evicts, a free entry and a request in the port, all in the
cycle of the reissue, which no run reached until the busy-port pass of
``directed_waiter_eviction`` (bank 1, PROBEs of absent lines in bank 3
offered from the fill of the waiter's line on).

The router judges a set's count only for a request that waited in the port
in the last cycle, because the miss queue registers the count of the set it
was asked about, and during a reissue it is asked about the waiter's set.
Without ``!reissue_try`` a READ to a full set reads the waiter's count after
a reissue and issues. This needs a set with every enabled way reserved
while a waiter of another set is in the miss queue. With twelve ways and
twelve entries a full set takes every entry, so the case exists only in
the 8-way SKU. The ``sku8`` run now reserves all eight ways of bank 2 set
40, reissues a waiter in bank 3 while a READ to the full set waits in the
port, and fails if that READ is answered before a way is released.

Three mutants survive the draw at 35294cb. For the first and the third we
know of no test that can kill them; the second needs a case that the
testbench does not yet build:

.. list-table:: Surviving mutants
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Why no port or register shows it
   * - ``core_clk`` inverted at the ``CLK`` pin of the clock gate of the
       channel scheduler's queue 3, entry 9
       (``clock_gate.sv:9``,
       ``u_scheduler.g_queue[3].g_entry[9].u_entry_gate``)
     - The gate then opens on the falling edge, with the enable latched in
       the high phase, so the entry register takes the same command half a
       cycle early. An entry is written only at its queue's tail and read only
       as the head of a queue that holds commands. The two meet only in a
       full queue, which the credits never let a command enter, and an empty
       queue hands a new command on directly. In zero-delay simulation no
       register samples the entry in that half cycle, and every output comes
       from a register, so every run passes.
   * - The reissue's victim tail of entry 7 with ``!victim_successor``
       inverted (``miss_queue.sv:241``, ``reissue_victim_tail``)
     - A reissued waiter that meets its line as entry 7's victim line then
       finds no tail, is not chained again, and is retried until the line
       has left, so it is answered before the evicting entry retires. The
       waiter-eviction case checks exactly that, but there READ Y, the
       evicting entry, takes entry 0 or 1. A copy of the RTL with the term
       inverted in every entry fails ``directed`` (five errors in bank 2,
       one in bank 1). A case that puts Y in each entry in turn is not
       written.
   * - ``reissue_rechain && reissue_select[entry]`` stuck at 1 in the
       logic of ``holds_line`` (``miss_queue.sv:458``)
     - ``holds_line`` then keeps its value where a result, a fill write or
       a fill state write would set it. Only a READ, WRITE or UPDATE to I
       reaches those branches without retiring, and its ``holds_line`` is
       already set from its issue, so no reachable state changes. The
       proof that ``signoff`` tries from a start of zeros did not decide it
       in its time.

On silicon the half cycle would show as a timing fault on the entry
register, which is for timing sign-off to find.

Coverage misses
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Not reached
     - Reason
   * - ``miss_queue.sv:466``, the ``else`` of ``else if (!result_done)``
     - A result that finishes its entry always retires it in the same
       cycle, and retirement is the first branch of the entry's update, so
       no input reaches this arm.

At 12 entries two cases of the testbench lose their purpose, though no line
or branch goes uncovered for it:

- A set with all twelve ways reserved takes every entry, so no waiter can
  stand beside it. ``sku8_full_set_waiter`` reaches a full set with a
  waiter in the 8-way SKU instead.
- ``arrays_reservation`` first reserves a set with its twelve ways, then
  again with ``MISS_ENTRIES - 12`` entries held in another bank, so that the
  set's entries take the higher entry numbers. At 12 that second call holds
  no other entry and repeats the first.

Bad inputs
----------

.. list-table::
   :header-rows: 1
   :widths: 22 43 35

   * - Target
     - Bad input
     - Expected failure
   * - ``check-scan-faults``
     - ``tests/cases/scan_faults.tcl``: a copy of each level whose chain 1
       (top: 17) has lost its second flop and whose chain 3 (top: 26) has an
       inverter in front of its first flop, judged against the undamaged
       database
     - chain 1 shifts 343 flops where the database holds 344, chain 3 is
       inverted (top: chain 17 one flop short, and chain 26 true)
   * - ``check-reset-faults``
     - ``tests/cases/reset_x_faults.tcl``: the bank's RTL without the reset
       of its tag clear counter
     - ``clear_done`` and ``op_ready`` of every bank, ``req_ready`` and
       ``fill_ready`` unknown, and ``req_ready`` never rises
   * - ``check-vt-faults``
     - ``tests/cases/vt_mix_faults.tcl``: a copy of each level with LVT and
       RVT cells turned SLVT up to 30%, and one cell unplaced
     - SLVT 30.0% above 25%, and the unplaced cell
   * - ``check-clock-layers-faults``
     - ``tests/cases/clock_layer_faults.tcl``: a copy of each level whose
       ``core_clk`` root net is wired again on the trunk layers with one
       10 um segment on M3, and whose other clock nets are wired on the
       trunk layers where they have no wire
     - ``core_clk`` has 10.00 um on M3 away from its pins, the only fault on
       the placed databases
   * - ``check-box-views-faults``
     - the abstract generated with 48 nm between a pin and the obstruction
       bars
     - pin access fails with DRT-0073
   * - ``check-flat-timing-faults``
     - the top's parasitics missing, and ``tests/cases/flat_timing_faults.tcl``:
       a copy of the top with 40 delay cells in front of ``u_bank3``'s clock
       pin, timed as an estimate
     - a missing SPEF, and insertion and skew above their limits with the
       latest flop inside ``u_bank3``

Each fault target passed on the repaired placement of both levels, and the
clock-layer fault also on the bank's detailed route. A shift fault at the
top takes about seven minutes.

Hand-off checks
---------------

Three checks hold the hand-off views to the databases they come from
(``mk/handoff.mk``). Like the own checks, they judge what exists and build
nothing, and each has a bad input that must fail.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Target
     - What it checks
     - Bad input
   * - ``check-handoff-sdc``
     - ``scripts/check_handoff_sdc.tcl`` reads every hand-off SDC with its
       level's netlist and views at SS and FF in plain ``sta``. It fails on
       an error, on an unknown object or command, on a file that sources
       another, and on a port without a minimum and a maximum delay against
       a clock and a register clock pin that this clock reaches.
     - the bank's ``func_aged`` file with a port renamed, a reference pin
       dropped and a call of the sign-off helper
   * - GDS merge (part of ``make handoff``)
     - ``scripts/handoff_gds.py``: the slice's GDS must place ``tag_bank``
       four times with the bank's own layout, shape for shape by layer,
       once exact repeats are erased; an empty bank cell is filled from the
       bank's GDS
     - ``check-handoff-gds-faults``: a stand-in top whose bank cell holds
       one box must fail, and one with an empty bank cell and one streamed
       as the flow does must pass
   * - clock-layer report (part of ``make handoff``)
     - the report must end on its verdict
     - ``check-handoff-report-faults``: a database that does not exist
   * - ``check-bank-abstract``
     - the top timed flat and on the bank's views must agree within 40 ps
       (doc/integration.rst); ``check-bank-abstract-alone`` does the same
       for one bank wired to ports
     - ``check-bank-abstract-faults``: the bank's SS fresh view with 100 ps
       more on two arcs

Each bad input failed as expected on the routed bank of run 15. The top's
cases have not been run.
