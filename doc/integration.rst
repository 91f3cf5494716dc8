Integration notes
=================

``llc_stack_slice`` is placed 16 times on the base die, each copy beside its
on-die LLC slice. Its south edge faces the LLC slice, its north edge the
memory fabric, and the west and east edges the mesh link of the neighbouring
core pair, which passes straight through. The four bond-field boxes in the
middle of the block connect to the upper die. The die is 391.296 x
244.608 um. Port behaviour is specified in :doc:`interface`, and the port
budgets are derived in :doc:`constraints`.

The slice is not signed off (README). Figures below name the run that gave
them. Where the latest database has not been measured, the figure is the
latest measured one, marked with its run.

Pins
----

Every signal pin of the slice lies on one of its four edges. Positions are
measured along the edge from the die's lower-left corner, from the slice's
placed database of run 15, where the pins take their final places. The
exact shapes are in the slice's LEF.

.. list-table:: Slice pins
   :header-rows: 1
   :widths: 34 10 12 22 22

   * - Pins
     - Edge
     - Layers
     - Span (um)
     - Interface
   * - ``req_valid``, ``req_ready``, ``req_data[79:0]``
     - south
     - M5, M7
     - 116.1 to 227.7
     - request
   * - ``rsp_*``
     - south
     - M5, M7
     - 226.3 to 244.9
     - response
   * - ``hit_valid``, ``hit_id``, ``hit_last``, ``hit_data[255:0]``
     - south
     - M5, M7
     - 164.5 to 229.1
     - hit data
   * - ``fill_*``
     - south
     - M5, M7
     - 193.1 to 229.6
     - fill
   * - ``core_clk``, ``fabric_clk``
     - south
     - M5
     - 191.7, 196.7
     - clocks
   * - ``core_rst_n``, ``fabric_rst_n``, ``scan_en``
     - south
     - M5
     - 116.0, 125.1, 116.6
     - resets, test
   * - ``scan_in[27:0]``, ``scan_out[27:0]``
     - south
     - M5
     - 114.5 to 276.8
     - scan
   * - ``victim_*``
     - north
     - M5, M7
     - 141.8 to 241.9
     - victim
   * - ``mesh_in[191:0]``, ``[383:192]``, ``[575:384]``
     - west
     - M4, M6
     - 11.6 to 29.9, 116.4 to 128.2, 214.7 to 225.6
     - mesh, three groups
   * - ``mesh_out[191:0]``, ``[383:192]``, ``[575:384]``
     - east
     - M4, M6
     - 19.1 to 29.9, 116.4 to 128.2, 214.7 to 233.1
     - mesh, three groups

South and north pins stay within the centre column, between the banks' pin
edges. The mesh groups lie in the south margin, the channel between the
bank rows and the north margin. VDD and VSS are M9 straps over the whole
block, and signals use M1 to M7 only. M8 and M9 carry power, and chip-level
signal routing over the block is not planned.

The bank's pins all lie on its east edge in the bank's own frame (R0), on the
interface strip that faces the centre column. The mirrored banks
(``u_bank1``, ``u_bank3``, MY) show them on their west edge. Spans are from
the bank's LEF of run 15, bottom to top, on a 112.266 x 86.400 um outline.

.. list-table:: Bank pins (east edge in R0)
   :header-rows: 1
   :widths: 50 15 35

   * - Pins
     - Layers
     - Span (um)
   * - ``op_*``, ``core_reset``
     - M4, M6
     - 5.96 to 44.56
   * - ``res_*``, ``clear_done``, ``corrected_count``,
       ``uncorrectable_count``
     - M4, M6
     - 2.60 to 62.74
   * - ``way_disable``, ``inject_*``
     - M4, M6
     - 3.47 to 84.24
   * - ``core_clk``
     - M6
     - 8.40
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - M4
     - 2.03 to 3.28
   * - VDD, VSS
     - M6
     - straps across the bank

Port budgets
------------

Each budget is the part of the cycle taken outside the slice, counted from
the mean ``core_clk`` (or ``fabric_clk``) arrival at the slice's registers.
Every port is driven by ``BUFx4_ASAP7_75t_L`` and loaded with 5 fF, and
every minimum delay is 0. The slice's own share is the period less the
budget and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 30 12 13 15 30

   * - Ports
     - Clock
     - Budget (ps)
     - Slice's share (ps)
     - The parent must
   * - ``req_valid``, ``req_data``, ``fill_valid``, ``fill_entry``,
       ``fill_state``, ``fill_last``, ``fill_data``
     - ``core_clk``
     - 400
     - 570
     - launch from a register and deliver within 400 ps
   * - ``req_ready``, ``fill_ready``, ``rsp_*``, ``hit_*``
     - ``core_clk``
     - 400
     - 570
     - capture in a register within 400 ps, setup included
   * - ``victim_ready``
     - ``core_clk``
     - 500
     - 470
     - deliver within 500 ps; it enables the victim output registers in the
       cycle it arrives
   * - ``victim_valid``, ``victim_address``, ``victim_last``,
       ``victim_data``
     - ``core_clk``
     - 500
     - 470
     - capture within 500 ps
   * - ``mesh_in``, ``mesh_out``
     - ``fabric_clk``
     - 650
     - 562
     - keep its half of the link within 650 ps of the 1,250 ps cycle
   * - ``scan_in[25:0]``, ``scan_out[25:0]``
     - ``core_clk``
     - 400, 4,000 in shift
     - 570
     - as for the data ports; shift runs at 100 MHz
   * - ``scan_in[27:26]``, ``scan_out[27:26]``
     - ``fabric_clk``
     - 400, 4,000 in shift
     - 812
     - as above, on ``fabric_clk``
   * - ``core_rst_n``, ``fabric_rst_n``
     - none
     - 1,000 from the pin
     -
     - hold each reset low for at least two edges of its running clock

Because the minimum delays are 0, the parent's registers on these ports must
be clocked at the slice's mean register arrival (next section). A parent
register clocked early takes the difference from the hold margin of the
slice's inputs and from the setup margin of its outputs, and one clocked
late takes it from the setup of the inputs and the hold of the outputs. In
the shift modes every
port has 4,000 ps of the 10 ns cycle. ``scan_en`` is a mode pin, held at 0 in
functional operation and at 1 through a shift.

Clocks
------

Both clocks enter on the south edge. ``core_clk`` (1.000 ns) runs on M7 from
its pin to the box cluster and branches to the banks and the top's
registers. ``fabric_clk`` (1.250 ns) is asynchronous to ``core_clk``, runs
on M7 up the centre column and clocks only the 576 pass-through flops and
their reset synchroniser. No path runs between the two clocks.

Insertion from the clock pins, flat across both levels on extracted
parasitics at SS in ``func_aged`` (release run 25, ``make own-checks``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Earliest flop (ps)
     - Latest flop (ps)
     - Skew (ps)
     - Limits (ps)
   * - ``core_clk``
     - 316.4 (``u_core_reset/first_stage``)
     - 422.4 (behind ``u_bank1``)
     - 106.0
     - insertion 595, skew 100
   * - ``fabric_clk``
     - 228.4 (``u_mesh1``)
     - 274.3 (``u_mesh0``)
     - 45.9
     - insertion 595, skew 100

The ``core_clk`` skew is over its limit in run 25 (one early register, the
core reset's first synchroniser stage) and stands in ``signoff/pending``.
At FF the figures are 278.7 ps and 86.9 ps for ``core_clk`` and 193.5 ps
and 41.9 ps for ``fabric_clk``. In the head, each mesh group has a clock
tap of its own on the centre line (``CLOCK_GROUP_TAPS``), which run 25
does not carry. Inside a bank, the bank's own tree takes 113 ps to its
SRAM clock pins and 195 ps to its latest flop at SS, and 71 ps and 130 ps at
FF (the bank's views of run 15, clock tree arcs of ``core_clk``).

The port budgets count from the mean arrival at the slice's registers, so
the chip tree must clock the parent's port registers at that mean, and
balance them against the slice's insertion as its Liberty model gives it
(the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of its clock
pins). The slice's views are written with no driving cell on the clock
ports, so the chip's own clock buffer at the pin is not counted twice.
Both clocks must run during scan shift, at 100 MHz.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low and may be asserted
asynchronously. Each passes a two-flop ``reset_sync`` of its own clock and
then acts synchronously, so each must stay low for at least two edges of its
running clock. The resets are independent, and either may be asserted alone
or in any order. The bank's ``core_reset`` is internal to the slice: it is
synchronous, active high and comes from the top's synchroniser through one
register stage.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Sequence at the ports
   * - ``core_rst_n`` falls
     - counting the first ``core_clk`` edge after the fall as edge 1,
       ``req_ready`` and ``fill_ready`` are low after edge 3; all core state
       is cleared at edge 4, and ``rsp_valid``, ``hit_valid`` and
       ``victim_valid`` are low after it
   * - ``core_rst_n`` rises
     - after the synchroniser each bank clears its 256 sets in 256 cycles;
       ``req_ready`` and ``fill_ready`` rise when all four banks are done
   * - first requests after it
     - a way-disable mask is accepted only between the end of the clear and
       the first READ or WRITE, so an SKU change needs a core reset
   * - ``fabric_rst_n`` low
     - the fall passes the two-flop synchroniser, so the ``mesh_in`` words
       sampled at the first two ``fabric_clk`` edges after it are still
       passed on; from the third ``fabric_clk`` edge after the fall (the
       clock must run) until two edges after the release, ``mesh_out`` is 0;
       the first ``mesh_in`` word passed on after the release is the one
       sampled at the third edge; with ``fabric_clk`` stopped the stage keeps
       its last word

The LLC slice must treat every request unanswered at a core reset as lost,
and the stacked data as gone. The mesh link's owners must reset their side
at the same time as ``fabric_rst_n`` or discard the words it holds at zero.
The upper die must ignore ``cmd_valid`` until four ``core_clk`` edges after
the first ``core_rst_n`` fall, because the command registers hold arbitrary
values until then. During scan shift every flop, the synchronisers
included, takes its scan input, so neither reset has any effect there.

Power
-----

The block has one supply pair (VDD, VSS) and no power gating. Power is taken
at TT over the testbench's sustained workload run (``+test=workload``,
3,178.5 ns). The bank's figure is that of ``u_bank0`` in that run, and every
bank is counted at it.
Each bank's figure contains its four SRAMs at the given 2.5 mW each, and
the top's contains 31.7 mW counted for its own macros at their given
powers, so every figure here is an estimate.

.. list-table::
   :header-rows: 1

   * - Level
     - Power (mW)
     - Run
   * - ``tag_bank``, each
     - 25.37
     - the bank's sign-off run on the routed bank of run 8
   * - top logic of ``llc_stack_slice``
     - 52.7
     - routed run 13
   * - slice, four banks and the top
     - 154.2
     - routed run 13, each bank at its own 25.37 mW

Bumps and feed points
^^^^^^^^^^^^^^^^^^^^^

The M8/M9 mesh covers the whole block and is fed at flip-chip bumps on M9,
VDD and VSS each on a 40 um grid. The chip bump map must place bumps at
those points, or the IR analysis must be run again with the chip's map.

The static drop limit of 3% per rail is shared: 2.0% from the bumps to every
cell and bank pin at the top, and 1.0% inside a bank from its pins. Drop in
the package and the chip grid above the bumps is not part of this budget.
IR analysis uses 2.5 mW per ``fakeram_256x128``, 3 mW per
``fakeram7_64x256``, 5 mW per ``bond_box``, and cell power from the workload
run's activity. The bank drops 0.73% from its pins (bank run 8).

The feed points are in ``signoff/llc_stack_slice.bumps.toml``, generated by
``scripts/bump_sources.tcl`` from the top's power grid (``make
bump-sources``). Bump sites lie on a 20 um lattice centred on the die, VDD
where both indices are even and VSS where both are odd, which gives 60 VDD
bumps (10 columns by 6 rows) and 54 VSS bumps (9 by 6). The first VDD bump
is centred at (15.648, 13.304) um and the first VSS bump at (35.648,
33.304) um. Each bump is a 16 um
pad and feeds every M9 strap of its net that lies wholly under it, at points
2 um apart along the pad. With these points and each bank drawing its own
run's 25.37 mW, routed run 13 with the present grid put in its place drops
1.23% on VDD and 1.61% on VSS from the bumps, within the 2.0% share, an
estimate resting on the given macro powers (runs/top_13_ir_grid).

Bond-field boxes
----------------

``u_box0`` to ``u_box3`` are instances of the black box ``bond_box``, each
32 x 32 um, in a 2 x 2 cluster with 24 um between boxes in the middle of the
centre column. Box k serves upper-die channel k. The box pins are listed in
:doc:`interface` (section "Upper-die channels").

The box views are written by ``scripts/bond_box_views.tcl`` from the upper
die's interface sheet and handed over in ``build/handoff/bond_box/``:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Content
   * - ``bond_box.lef``
     - abstract: pins, obstructions on M1 to M7, VDD and VSS stripes on M7
   * - ``bond_box_slow.lib``, ``bond_box_typical.lib``, ``bond_box_fast.lib``
     - timing at SS, TT and FF
   * - ``bond_box.sv``, ``bond_box_pkg.sv``
     - behavioural model of one channel, and the package of read records it
       leaves for the testbench

The interface sheet fixes these, and the views take them as given:

- 400 ps of each ``core_clk`` cycle at the box pins: every input needs
  400 ps of setup and every output comes 400 ps after the clock edge
- read beat 0 three cycles after the read command is sampled, four beats
  without a stall, and a write's four beats from the cycle of its command
- at most one read and one write every four cycles on a channel
- the pin list and widths

The generator adds what the sheet leaves open. Each of these is our choice
and needs the upper die's confirmation:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Assumed
   * - corner of the sheet's 400 ps
     - SS 0.63 V 100 C
   * - corner scaling
     - TT and FF take 0.70 and 0.525 of the SS figures, the kit's ratios of
       flop clock-to-output, for setup and for the output delay alike
   * - hold at the inputs
     - 10 ps at every corner
   * - output delay against load
     - the sheet's figure plus 1 ps per fF, and a slew of 10 ps plus 2 ps
       per fF, both scaled by corner, up to a maximum capacitance of 40 fF
   * - pin capacitance
     - 1.2 fF on every data input, 2.0 fF on ``clk``
   * - maximum transition
     - 100 ps on every pin, the long-life data limit
   * - layout
     - the box owns M1 to M7 inside its outline; inputs face west on M4 and
       outputs south on M5; the four instances are placed R0, MY, MX and
       R180 so that every box shows its pins away from the cluster centre
   * - supply
     - M7 stripes across the box, fed from the M8 straps above; 5 mW a box
       for IR analysis

A ``core_clk`` cycle leaves 1,000 - 400 - 30 = 570 ps, less the flop's own
delay, for the wire between a box pin and its bond-channel register, and
those registers line the box's pin edges. When the sheet changes, the views
are written again and both levels are timed again.

Mesh pass-through
-----------------

The 576-bit mesh link crosses from ``mesh_in`` on the west edge to
``mesh_out`` on the east edge through one stage of ``fabric_clk`` flops. The
stage belongs to the link's timing, and the block only places it. The flops
stand near the vertical centre line in three groups of 192, in the north
margin, the middle channel between the banks and the south margin, so each
half of the path is about 190 um long.

The link's owners assume 650 ps of the 1,250 ps cycle outside the block on
each side. That leaves 1,250 - 650 - 38 = 562 ps inside for each half, which
covers the buffered wire, the flop's setup or clock-to-output, and the
``fabric_clk`` insertion on the output half.

Scan
----

The slice has 28 scan chains on ``scan_in[27:0]`` and ``scan_out[27:0]``,
all on the south edge. ``scan_en`` drives the scan muxes and the test enable
of every clock gate, and it must be low in functional operation. Shift runs
at 100 MHz on both clocks, with 4,000 ps budgets on every scan port. Every
flop is an inverting ``SDFH``, so a chain inverts once per flop. Lengths are
from the placed database of run 15, where the chains are stitched.

.. list-table::
   :header-rows: 1
   :widths: 20 15 20 45

   * - Chains
     - Clock
     - Flops each
     - Content
   * - 0 to 15
     - ``core_clk``
     - 331, 331, 331, 329
     - four per bank, bank k on bits 4k to 4k+3, through the bank's own
       ``scan_in[3:0]`` and ``scan_out[3:0]``
   * - 16 to 25
     - ``core_clk``
     - 827 (chain 25: 823)
     - top logic
   * - 26 and 27
     - ``fabric_clk``
     - 289
     - pass-through flops

No chain is longer than 1,200 flops, and none ends on a synchroniser's first
stage. ``make check-scan`` shifts every chain of the final netlists.

Hand-off views
--------------

``make handoff`` builds the views of both levels from their final databases
into ``build/handoff/``. Each timing view and each mode's constraints are
written in an openroad session of its own, so that each view keeps its own
corner's delays.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File (``build/handoff/LEVEL/``)
     - Content
   * - ``LEVEL.gds``
     - layout. The slice's holds the bank's layout, checked shape for shape
       against the bank's GDS and merged in where the flow left it empty.
       The flow's stream reads the bank's GDS over the kit's, which draws
       every kit cell used by both levels twice. The hand-off copy erases
       those exact repeats (20,504 in 184 cells on a stand-in streamed the
       same way), which leaves the drawn layout unchanged. The fakeram and
       ``bond_box`` cells are empty, because the kit and the sheet give only
       abstracts for them.
   * - ``LEVEL.lef``
     - abstract: signal pins, obstructions on each layer the level uses
       and VDD and VSS pins (in the bank's LEF of run 15: obstructions on M1
       to M6, supply pins on the M6 straps; the slice's is not yet written)
   * - ``LEVEL_slow_aged.lib``
     - SS, for the aged modes, with the end-of-life factor 1.06 in its
       delays
   * - ``LEVEL_slow_fresh.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - SS, TT and FF without the factor
   * - ``LEVEL.v``
     - routed netlist, with scan, without taps and fillers
   * - ``LEVEL_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - extracted parasitics per corner. The kit has one set of extraction
       rules, so the three hold the same values.
   * - ``LEVEL_func_aged.sdc``, ``_func_fresh.sdc``, ``_shift_aged.sdc``,
       ``_shift_fresh.sdc``
     - each mode's constraints as the tool wrote them, in ps and fF
   * - ``LEVEL_clock_layers.rpt``
     - every clock net above the leaf level with its length on each layer,
       and the verdict

The timing views are models of the functional modes. Each arc holds one
delay, with the clock tree's insertion inside it, and no on-chip variation.
The parent applies its own derates to them as to any cell, except that the
SS aged view already carries the end-of-life factor (section "Long-life
scripts").

The constraints read in plain OpenSTA without any helper: each port delay
names its clock and, as a reference pin, the clock pin of the register
nearest the mean clock arrival, so the budget counts from that register's
arrival at every corner as the committed constraints intend. ``make
check-handoff-sdc`` reads every file with its level's netlist and views at
SS and FF, and fails on an error, on an unknown object or command, and on a
port without a referenced minimum and maximum delay. It passes on the four
bank files of run 15, and on a ``func_aged`` file written from the slice's
placed database of run 15 as a trial (4,314 port delays on 2,157 ports). On
the bank, the ``func_aged`` file gives the same worst setup and hold slack
at SS as the committed constraints (+12.7 ps and +38.9 ps on the routed bank
of run 15), and ``shift_fresh`` lies 2.1 ps apart, because its reference
register is chosen with the parasitics in place.

The released views are built by ``make handoff`` from release run 25
(runs/top_25_26), in the same build as its ``make signoff``: for both
levels the GDS (the bank merged into the top's), LEF, the four Liberty
views, SPEF, netlist, the four SDC files and the clock-layer report. In
``make check-handoff`` all 16 hand-off SDC files of both levels read in
plain ``sta`` without an error at SS and FF. Routed run 16 with bank run 15
(runs/top_16_routed) gave the first such set. The release build of run 17 wrote
the bank's hand-off views, the box views and the long-life scripts
(``make tag_bank-handoff``); its top was not routed (runs/top_17_clean).
There, the eight bank SDC files read in plain ``sta`` without an error, and
the bank's views agree with the flat bank within 40 ps in ``func_aged`` and
``func_fresh`` at SS and FF (widest +29.8 ps at ``op_valid`` in
``func_aged`` at SS).

Long-life scripts
-----------------

The long-life rules are applied by script, to a copy of the kit's Liberty
and to the constraints, and they only tighten what the kit gives. The
scripts are handed over in ``build/handoff/longlife/``, and each works on
its own.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Script
     - What it changes
   * - ``longlife_liberty.tcl``
     - writes a copy of each Liberty file given (gzip or plain) with
       ``default_max_transition`` and the ``max_transition`` of every data
       pin lowered to 100 ps. Clock pins keep the kit's value. Nothing else
       in the file changes, and the kit's files are only read.
   * - ``longlife.sdc``
     - the SDC part: 100 ps maximum transition on the design and 60 ps on
       clock paths, 5% early and late derates on cell and net delays, the
       end-of-life factor 1.06 on late cell delays (1.05 x 1.06 = 1.113)
       where ``aged`` is 1, and 10% each way on every master named in
       ``typical_only`` (1.10 x 1.06 = 1.166 late where aged)
   * - ``aged_liberty.tcl``
     - writes a copy of each Liberty file with the values of every
       ``cell_rise`` and ``cell_fall`` table times a factor. The SS aged
       views are written on copies aged by 1.06, because
       ``write_timing_model`` takes no derate from the constraints.

To apply them:

- Liberty: ``tclsh longlife_liberty.tcl OUT_DIR LIB...``, and time with the
  copies in ``OUT_DIR`` in place of the kit's files, at every corner.
- Constraints: set ``aged`` (1 for the aged modes, 0 for the fresh ones)
  and ``typical_only`` (the masters that have one timing view for every
  corner, here ``fakeram_256x128`` and ``fakeram7_64x256``), then source
  ``longlife.sdc`` after the clocks are created. Read alone, it takes
  ``aged`` as 1 and names no typical-only master.
- Our views: the SS aged views of ``tag_bank`` and ``llc_stack_slice``
  already carry the factor 1.06 in their delays. In the aged modes the
  parent gives these cells 1.05 late in place of 1.113, for example
  ``set_timing_derate -cell_delay -late 1.05 [get_lib_cells
  */llc_stack_slice]``. Every other view takes the derates as they stand.

Setup is judged at SS in the aged modes. Hold is judged at FF twice: in the
fresh modes, and in the aged modes, where the late factor lands on the
capture clock only.

Bank views against the routed bank
----------------------------------

The top is timed on the bank's Liberty and LEF, so those views must agree
with the routed bank. ``make check-bank-abstract`` times the top twice in
``func_aged`` and ``func_fresh``, once flat with the bank's netlist and SPEF
in every ``u_bank`` instance and once on the bank's hand-off views, setup at
SS and hold at FF. It compares the worst slack of each clock group over the
endpoints outside the banks, and the worst slack through every signal pin of
every bank. They must agree within 40 ps.

The figure follows from what a timing model cannot hold. Each arc of the
view has one delay and no on-chip variation. On a bank input the flat
session puts 5% late on the path from the pin to the first register and 5%
early on that register's clock, which the view's setup arc does not see.
The bank gives that path at most 570 ps and its clock tree has about 200 ps
of insertion, so the view can be optimistic by up to
0.05 x (570 + 200) = 38.5 ps. On a bank output the view gives the late
clock-to-output delay for the early side too, which at FF is 10% of about
220 ps from the clock pin to ``op_ready``, and more where the clock tree's
own branches differ. We round the larger bound up to 40 ps. An arc that is wrong by more than that is caught (the bad-input case
adds 100 ps to two arcs and fails on both pins).

The top was not built when this was written, so the check has run only on
the bank alone (``make check-bank-abstract-alone``): one bank whose pins are
wired to ports of the same name, under the bank's own constraints with the
port delays counted from the clock port. On the routed bank of run 15:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - ``core_clk`` worst slack, flat / views (ps)
     - Widest pin difference (ps)
     - Pin
   * - ``func_aged``, SS setup
     - -97.2 / -116.5
     - +30.0
     - ``op_valid``
   * - ``func_fresh``, SS setup
     - -75.2 / -92.9
     - -23.3
     - ``res_victim_tag[15]``
   * - ``func_aged``, FF hold
     - +142.0 / +157.0
     - +25.8
     - ``op_ready``
   * - ``func_fresh``, FF hold
     - +142.0 / +157.0
     - +25.8
     - ``op_ready``

A positive difference means the views are optimistic. The slacks are those
of the stand-alone bank with unbalanced port delays, not of the slice.

At the top, the comparison ran on routed run 16 with the hand-off views of
bank run 15 (runs/top_16_routed). Each path group's worst slack is the same
flat and on the views at every corner and mode compared (for example
``core_clk`` -271.4 ps in ``func_aged`` at SS). The bank pins mostly agree
within 40 ps, but six of 859 fail in ``func_aged`` at SS:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Pins compared
     - Widest difference (ps)
     - Pin
   * - ``func_aged``, SS
     - 859
     - -50.9 (6 pins beyond 40)
     - ``u_bank0/corrected_count[15]``
   * - ``func_aged``, FF
     - 858
     - +32.9
     - ``u_bank1/res_victim_dirty[3]``
   * - ``func_fresh``, SS
     - 859
     - +31.0
     - ``u_bank2/inject_bits[8]``
   * - ``func_fresh``, FF
     - 858
     - +28.8
     - ``u_bank0/res_victim_tag[2]``

The four ``corrected_count[15]`` outputs are pessimistic on the aged view by
46 to 51 ps, and two ``inject_bits`` inputs of ``u_bank2`` optimistic by
about 41 ps. The inputs' cause is given below for run 29; the outputs'
is not yet found.

On release run 25, with its own bank views, the comparison fails in the
same way:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Pins compared
     - Widest difference (ps)
     - Pin
   * - ``func_aged``, SS
     - 859
     - -49.1 (10 pins beyond 40)
     - ``u_bank0/corrected_count[14]``
   * - ``func_aged``, FF
     - 858
     - +37.9
     - ``u_bank1/res_victim_dirty[3]``
   * - ``func_fresh``, SS
     - 859
     - -40.1 (2 pins beyond 40)
     - ``u_bank0/uncorrectable_count[13]``
   * - ``func_fresh``, FF
     - 858
     - +32.9
     - ``u_bank2/res_kind[1]``

Nine of the ten aged pins are ``corrected_count`` and
``uncorrectable_count`` outputs, pessimistic by 48.8 to 49.1 ps;
``u_bank3/inject_bits[11]`` is optimistic by 40.7 ps.

On head run 29, with its own bank views, one pin fails: ``u_bank1/inject_bits[7]``
in ``func_aged`` at SS, +41.2 ps (flat 584.3 ps, views 625.5 ps), with
+31.8 ps on the same pin in ``func_fresh`` at SS and +25.4 ps at FF
(``u_bank2/op_ready``). The optimistic inputs have one cause, read in
``report_checks`` through the pin in both sessions and on the bank alone
(``make check-bank-abstract-alone`` in run 29's build, which passes, widest
+29.8 ps):

- The view's setup and hold arcs are scalar: ``write_timing_model`` gives
  each check one value, taken at the input slew of the bank's own
  constraints (``BUFx4`` driving cell, 12.6 ps at ``inject_bits[7]``). At
  the top, one ``INVx4`` in ``u_router`` drives ``inject_bits[7]`` of all
  four banks, and the edge reaches ``u_bank1`` at 84.4 ps. The bank's first
  cell on that pin, a hold buffer, takes 49.4 ps there (``func_aged``,
  rising edge), against 28.8 ps on the bank alone (``func_fresh``, falling
  edge), which the scalar arc cannot follow.
- The rest is the on-chip variation that the view does not carry (5% on
  the 169 ps from the pin to ``inject_pattern[7]`` and on the 140 ps of the
  bank's clock tree), and in ``func_aged`` the end-of-life factor that the
  aged view also puts on the bank's capture clock (Known limitations).

The same pin differs by +17.7 ps in ``func_aged`` and +9.5 ps in
``func_fresh`` on the bank alone, where its slew is 12.6 ps, so the top's
slew adds about 22 ps. The comparison stays failed; neither the views nor
the top's drive of ``inject_bits`` was changed for it. The pessimistic
``corrected_count`` and ``uncorrectable_count`` outputs of run 25 were not
traced.

Known limitations
-----------------

- The slice is not signed off. Its setup, hold, slew, clock skew and IR
  misses stand in ``signoff/pending`` with their figures (README).
- The timing views carry no on-chip variation inside a level, and give the
  late clock-to-output delay for the early side as well. Inside release
  run 25 they agree with flat timing within 40 ps but for ten bank pins in
  ``func_aged`` at SS (up to 49.1 ps) and two in ``func_fresh`` at SS
  (40.1 ps); on the bank alone they were up to
  30.0 ps optimistic on an input's setup and 25.8 ps on an output's hold
  at FF.
- The views that the flow writes for the top's own runs and sign-off
  (``build/tag_bank/tag_bank_slow.lib`` and the others, from
  ``flow/scripts/views.tcl``) are not the hand-off views. They are written
  in ``func_aged``, but carry no aging, since ``write_timing_model`` takes
  no derate. Timed that way in ``func_aged``, the bank alone was 43.8 ps
  optimistic on ``op_valid`` against flat (run 15), beyond the 40 ps that
  the hand-off views meet. Only the flat timing check sees paths into the
  banks with their aging.
- The views' setup and hold arcs are scalar, taken at the input slew of
  the bank's own constraints (about 13 ps). An input that the parent drives
  with a slower edge reaches the bank's first cell later than the view
  says: 22 ps at ``u_bank1/inject_bits[7]`` in run 29, at 84 ps of slew.
- The SS aged views age the whole bank, its clock tree included, where the
  constraints age only the late side. An input's setup arc is then
  optimistic by 6% of the early capture clock, 7 to 12 ps in a bank.
- The timing views are written with an ideal edge at the clock pin. A
  slower edge at the parent delays the level's own tree, which the views do
  not follow.
- The timing views list VDD and VSS as input pins without timing. The
  netlists leave them unconnected.
- The mesh groups do not sit at exactly the same heights on the two edges
  (group 0: ``mesh_in`` from 11.6 um, ``mesh_out`` from 19.1 um; group 2:
  ``mesh_out`` up to 233.1 um, ``mesh_in`` up to 225.6 um). Neighbouring
  slices on one row need short jogs between them.
- The box views rest on our reading of the interface sheet. The corner
  scaling, the 10 ps hold and the pin capacitances need confirmation from
  the upper die.
- The bump grid is an assumption of this block. It has not been checked
  against a chip bump map.
- The clock-layer report of the routed bank has 6 faults on 4 of its 15
  nets above the leaf level (run 25; runs/bank_16_clock_layers). The
  slice's report of run 25 has 269 faults, 154 on leaf-buffer nets and 125
  on nets of the balance step's delay buffers without wire on M6 or M7.

