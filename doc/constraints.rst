Constraints
===========

Both levels are constrained in the same way. Each has one SDC body in
``constraints/LEVEL/LEVEL.sdc`` and a two-line file for each mode, which sets
``aged`` and ``shift`` and then reads the body. The body reads the shared
long-life part, ``constraints/longlife.sdc``. The clocks, uncertainties and
derates of each mode are listed in :doc:`plan` (section "Clocks and modes").

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 45

   * - Mode file
     - ``aged``
     - ``shift``
     - Periods
   * - ``func_aged.sdc``
     - 1
     - 0
     - ``core_clk`` 1,000 ps, ``fabric_clk`` 1,250 ps
   * - ``func_fresh.sdc``
     - 0
     - 0
     - as ``func_aged``
   * - ``shift_aged.sdc``
     - 1
     - 1
     - both clocks 10,000 ps
   * - ``shift_fresh.sdc``
     - 0
     - 1
     - both clocks 10,000 ps

Times are in ps and loads in fF, the units of the ASAP7 Liberty. Every body
is written in this order, because the port delays are measured from the mean
clock arrival at the registers and that needs the rest in place first:
clocks, case analysis, the long-life part, drivers and loads, then port
delays, then exceptions. Port delays use ``at_mean_arrival`` from the
sign-off helper (``/opt/signoff/sdc.tcl``). Before the clock tree it gives the
plain clock. When the flow sets ``::clock_tree_built`` to 1 and reads the SDC
again after clock tree synthesis, the clocks become propagated and each delay
is taken against the register nearest the mean arrival.

When the flow writes timing views of a level, it sets
``::writing_timing_model`` to 1. The clock ports then get no driving cell,
because ``write_timing_model`` would add that cell's delay to every arc.

Long-life part
--------------

``longlife.sdc`` sets a maximum transition of 100 ps on the design and 60 ps
on clock paths, 5% OCV early and late on cell and net delays, and the late
cell derate of 1.05 x 1.06 = 1.113 when ``aged`` is 1. Each body names its
typical-only masters in ``typical_only`` (``fakeram_256x128`` in the bank,
``fakeram7_64x256`` at the top), and these get 10% each way, with 1.10 x
1.06 = 1.166 late in the aged modes. The ``bond_box`` views are written for
three corners, so the box carries the normal 5%.

The same limit reaches the libraries through ``scripts/longlife_liberty.tcl``,
which writes a copy of each kit Liberty file given to it into a build folder
(``tclsh scripts/longlife_liberty.tcl build/longlife LIB...``). It lowers
``default_max_transition`` and every ``max_transition`` of a data pin to
100 ps. Clock pins keep the kit's value, since the 60 ps clock limit comes
from the SDC. The kit's files are never changed.

Top ports
---------

Every top port is driven by ``BUFx4_ASAP7_75t_L`` and loaded with 5 fF. The
budget is the part of the cycle taken outside the block, counted from the
mean clock arrival. Minimum delays are 0.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Clock
     - Functional
     - Shift
   * - ``req_valid``, ``req_data``, ``req_ready``
     - ``core_clk``
     - 400
     - 4,000
   * - ``rsp_*``, ``hit_*``
     - ``core_clk``
     - 400
     - 4,000
   * - ``fill_valid``, ``fill_entry``, ``fill_state``, ``fill_last``,
       ``fill_data``, ``fill_ready``
     - ``core_clk``
     - 400
     - 4,000
   * - ``victim_ready``, ``victim_valid``, ``victim_address``,
       ``victim_last``, ``victim_data``
     - ``core_clk``
     - 500
     - 4,000
   * - ``scan_in[25:0]``, ``scan_out[25:0]``
     - ``core_clk``
     - 400
     - 4,000
   * - ``mesh_in``, ``mesh_out``
     - ``fabric_clk``
     - 650
     - 4,000
   * - ``scan_in[27:26]``, ``scan_out[27:26]``
     - ``fabric_clk``
     - 400
     - 4,000

``core_rst_n`` and ``fabric_rst_n`` have no budget. They are asynchronous
and bounded as described under "Exceptions".

The two clocks are not grouped. No path runs between them in any mode, so a
clock group would match nothing. Should one appear, the crossing check will
report it as unbounded.

Bank port budgets
-----------------

The bank is hardened once and placed in the four quadrants, with its pins on
the interface strip that faces the centre column. Its budgets follow from
what the top puts on each side of a bank pin. We size the top's share at SS
with the aged derate from these figures:

- flop clock-to-output, ``DFFHQNx1`` into a small load: about 70 ps
- repeated wire on M4 or M5, ``BUFx4`` every 100 um: about 85 ps per 100 um
  (58 ps for the buffer into 18 fF, 28 ps for the wire)
- the longest top route between a bank pin and the router or response
  registers at the south edge of the centre column: about 250 um, for the
  north banks

The budgets then come out as follows.

- Router outputs to the bank input register (``op_*`` except ``op_ready``,
  ``core_reset``). The router register drives the four banks directly, so the
  top takes 70 + 2.5 x 85 = about 280 ps. With room for detours and the
  fan-out to four banks we give the top 400 ps, which leaves 1,000 - 400 - 30
  = 570 ps inside the bank from pin to input register.
- Configuration (``way_disable``, ``inject_*``). These come from the
  router's configuration registers and are quasi-static, since the mask only
  changes while the banks are idle. They still get the plain 400 ps input
  budget, which is easily met, so no multicycle exception is needed.
- ``op_ready``. It is a function of bank registers and feeds the router's
  issue logic, which takes about 350 ps at SS after 210 ps of wire and needs
  about 20 ps of setup. The top takes 650 ps, which leaves 320 ps inside the
  bank for its registers, a few gates and the output buffer.
- Results (``res_*``, ``clear_done``, the error counters). They leave the
  bank's result register in the interface strip and go to the response
  unit's result register in the centre column. The
  route takes 210 ps and the top's result select and queue write about
  200 ps, so the top takes 500 ps and the bank keeps 470 ps, far more than a
  register and an output buffer need.
- Scan. ``scan_in`` and ``scan_out`` get 400 ps in the functional modes
  (``scan_en`` at 0) and 4,000 ps in the shift modes, as at the top.

Bank inputs are driven by ``BUFx4_ASAP7_75t_L``, the top's repeater. Bank
outputs are loaded with 10 fF, which is the first 50 um of top wire
(0.17 fF/um) and the next repeater's input. In the shift modes every bank port
has 4,000 ps. These budgets are stated under ``[[timing.port]]`` in
``signoff/tag_bank.toml``.

.. list-table::
   :header-rows: 1
   :widths: 45 15 20 20

   * - Ports
     - Direction
     - Functional
     - Shift
   * - ``op_valid``, ``op_kind``, ``op_id``, ``op_entry``, ``op_tag``,
       ``op_set``, ``op_sector``, ``op_state``, ``op_way``, ``core_reset``
     - in
     - 400
     - 4,000
   * - ``way_disable``, ``inject_valid``, ``inject_sram``, ``inject_bits``
     - in
     - 400
     - 4,000
   * - ``op_ready``
     - out
     - 650
     - 4,000
   * - ``res_*``, ``clear_done``, ``corrected_count``,
       ``uncorrectable_count``
     - out
     - 500
     - 4,000
   * - ``scan_in``, ``scan_out``
     - in, out
     - 400
     - 4,000

Exceptions
----------

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Exception
     - Level, modes
     - Reason
   * - ``set_case_analysis`` on ``scan_en``, 0 or 1
     - both, all
     - ``scan_en`` is a mode pin. It is 0 in functional operation and 1
       through a shift, so each mode times it at its one value.
   * - ``set_max_delay -ignore_clock_latency 1000`` from ``core_rst_n`` and
       ``fabric_rst_n``
     - top, all
     - Both resets are asynchronous and reach only the first stage of their
       two-flop ``reset_sync``. They are bounded at 1.0 ns, the
       specification's longest bound on an asynchronous input.
   * - ``set_false_path -hold`` from ``core_rst_n`` and ``fabric_rst_n``
     - top, all
     - The same pins have no hold relation to either clock.

The crossing check in the functional modes takes both resets as
synchronisers. In the shift modes every synchroniser flop takes its scan
input, so the resets reach no register there. The sign-off configuration has
no crossing entry for the shift modes, because signoff searches no crossing
there.

Bond box abstract
-----------------

The box pins are on the platform's routing tracks in every orientation only
if the box is placed on the right grid. Pin centres lie 16 nm above a
multiple of 48 nm from the box origin, which a mirror about the 32 um box
keeps, and the M4 and M5 tracks lie 12 nm above a multiple of 48 nm from the
die origin. Every box must therefore be placed with the x and y of its
lower-left corner 44 nm above a multiple of 96 nm (for example 96.044 um),
whatever its orientation. The M7 supply stripes are centred on multiples of
32 nm from the box origin and then lie 4 nm off the M7 tracks. The top's
vias from M8 land on the 0.544 um stripes wherever the straps cross them.

The abstract obstructs M1 to M3 over the whole outline, and the top's M2 and
M3 tracks do not repeat with the box grid. A track whose centre lies 27 to
32 nm outside a box edge can take a wire (half width 9 nm and spacing 18 nm)
but not a ``VIA23``, because the via's pad reaches 14 nm along the track and
then stands closer than 18 nm to the box. Run 13 left its one router marker
on such an M2 track, 29 nm below ``u_box0``. The top floorplan therefore
steps the box cluster south and west on the 96 nm grid until no M2 track
next to a box row edge and no M3 track next to a box column edge lies in
that band. The vias from M3 upwards have pads of their own that reach
further along a track, and they are not stepped for. Run 13 left no marker
at them.

``scripts/check_bond_box_views.tcl`` holds the views to these rules. It
compares the pins of the abstract, the three Liberty files and the RTL stub,
places every signal pin in the four orientations on that grid against the
platform's tracks, and checks that the slow view gives the sheet's 400 ps and
that the typical and fast views are quicker in turn. It fails on a pin moved
by 4 nm, on a pin whose direction is flipped and on a slow view with 380 ps
of setup.
