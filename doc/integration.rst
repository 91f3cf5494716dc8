Integration notes
=================

``llc_stack_slice`` is placed 16 times on the base die, each copy beside its
on-die LLC slice. Its south edge faces the LLC slice, its north edge the
memory fabric, and the west and east edges the mesh link of the neighbouring
core pair, which passes straight through. The four bond-field boxes in the
middle of the block connect to the upper die. Port behaviour is specified in
:doc:`interface`, and the port budgets in :doc:`constraints`.

Pins and sides
--------------

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 50

   * - Interface
     - Edge
     - Layers
     - Placement
   * - request, response, hit data, fill
     - south
     - M5, M7
     - within the width of the centre column, next to their port registers
   * - ``core_clk``, ``fabric_clk``, resets, scan
     - south
     - M5, M7
     - near the middle of the centre column
   * - victim
     - north
     - M5, M7
     - within the width of the centre column
   * - ``mesh_in[575:0]``
     - west
     - M4, M6
     - three groups of 192, at the heights of the north margin, the middle
       channel and the south margin
   * - ``mesh_out[575:0]``
     - east
     - M4, M6
     - the same three heights as ``mesh_in``

The exact positions are in the slice LEF. The mesh groups sit at the same
heights on both edges, so neighbouring slices on one row line up without
jogs. Every output comes from a flop, and every input goes into a flop
through no more than its own port's handshake. The exception is
``victim_ready``, which enables the victim output registers in the cycle it
arrives (:doc:`interface`, victim port). Each port is timed with a
``BUFx4_ASAP7_75t_L`` driver and a 5 fF load. The block uses M1 to M7 for
signals. M8 and M9 over it carry power only, and chip-level signal routing
over the block is not planned.

Clocks
------

Both clocks enter on the south edge. ``core_clk`` (1.000 ns) runs on M7 from
its pin to the box cluster and branches to the banks and the top's registers.
``fabric_clk`` (1.250 ns) is asynchronous to ``core_clk``. It runs on M7 up
the centre column and clocks only the 576 pass-through flops and their reset
synchroniser.

Insertion from the ``core_clk`` pin is at most 595 ps with the aged derate,
and skew is at most 100 ps across the block, measured flat. The chip clock
tree balances the block's port registers against the LLC slice's with the
latency in the slice's Liberty model. Both clocks must run during scan shift,
at 100 MHz.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low and may be asserted
asynchronously. Each is synchronised inside the block by two flops of its own
clock, so each must stay low for at least two edges of its running clock. The
two resets are independent, and either may be asserted alone or in any order.

After ``core_rst_n`` is released the banks clear their tags for 256 cycles,
and ``req_ready`` and ``fill_ready`` stay low until that is done. The LLC
slice must treat every unanswered request as lost and the stacked data as
gone. After ``fabric_rst_n`` is released, ``mesh_out`` stays at zero for two
``fabric_clk`` edges, so the mesh link's owners must reset their side at the
same time or discard those words. During scan shift every flop, the
synchronisers included, takes its scan input, so neither reset has any effect
there.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Chains (``scan_in``, ``scan_out`` bits)
     - Clock
     - Content
   * - 0 to 15
     - ``core_clk``
     - four per bank, bank k on bits 4k to 4k+3
   * - 16 to 25
     - ``core_clk``
     - top logic
   * - 26 and 27
     - ``fabric_clk``
     - pass-through flops

No chain is longer than 1,200 flops. The lengths of the built netlist are in
the scan run record in runs/. ``scan_en`` drives the scan muxes and the test
enable of every clock gate, and it must be low in functional operation. The
scan ports are timed at 4.0 ns input and output delay in the shift modes.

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

Power grid
----------

The block has one supply pair (VDD, VSS) and no power gating. The M8/M9 mesh
covers the whole block and is fed at flip-chip bumps on M9, VDD and VSS each
on a 40 um grid. The chip bump map must place bumps at those points, or the
IR analysis must be run again with the chip's map.

The static drop limit of 3% per rail is shared: 2.0% from the bumps to every
cell and bank pin at the top, and 1.0% inside a bank from its pins. Drop in
the package and the chip grid above the bumps is not part of this budget. IR
analysis uses 2.5 mW per ``fakeram_256x128``, 3 mW per ``fakeram7_64x256``,
5 mW per ``bond_box``, and cell power from the workload run's activity.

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

Hand-off views
--------------

The Makefile builds the views below for ``tag_bank`` and for
``llc_stack_slice`` from the routed databases.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - layout, with the bank GDS merged into the slice. The fakeram and
       ``bond_box`` cells are empty, because the kit and the sheet give only
       abstracts for them.
   * - LEF
     - abstract with signal pins, obstructions on the signal layers (M1 to
       M6 for the bank, M1 to M7 for the slice) and supply pins on M6 (bank)
       or M9 (slice)
   * - Liberty
     - timing model from the routed database, at SS for setup and FF for
       hold
   * - netlist
     - routed Verilog netlist, with scan
   * - SPEF
     - extracted parasitics per corner
   * - SDC
     - constraints for ``func_aged``, ``func_fresh``, ``shift_aged`` and
       ``shift_fresh``

The box views, the long-life derate and transition script, and the clock
layer report are handed over with them.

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
of the stand-alone bank with unbalanced port delays, not of the slice. The
comparison at the top (``make check-bank-abstract``) has not been run.

Open items
----------

- The box views rest on our reading of the interface sheet. The fast-corner
  scaling and the 10 ps hold need confirmation from the upper die.
- The bump grid is an assumption of this block. It has not been checked
  against a chip bump map.
- The README and the records in runs/ say which checks have closed.
