Floorplan
=========

Both levels are sized from measured cell area. The figures below come from
the first synthesis of the current RTL (ORFS synthesis at the slow corner,
LVT, RVT and SLVT allowed) and will be redone at RTL freeze, when the outlines
are fixed.

Tag bank
--------

The bank is one row of four ``fakeram_256x128`` macros (16.72 x 84.0 um, all
pins on one long edge on M4). The row fills the core from its south to its
north edge, so the standard cells live in three full-height regions between
and beside the macros:

.. list-table::
   :header-rows: 1

   * - Region, west to east
     - Contents
     - Width (um)
   * - S0, mirrored (MY)
     - ways 0 to 2, pins facing east
     - 16.72
   * - compare region A
     - compare, ECC check and hit qualify of ways 0 to 5
     - ``COMPARE_WIDTH``
   * - S1 (R0) and S2 (MY), back to back
     - ways 3 to 8, pins facing A and B
     - 33.44
   * - compare region B
     - ways 6 to 11
     - ``COMPARE_WIDTH``
   * - S3 (R0)
     - ways 9 to 11, pins facing B
     - 16.72
   * - interface strip
     - port registers, result register, reservation table, counters
     - the rest

Routing crosses the macros on M5 and M6, since the macros block M1 to M4.
The interface strip lies on the east edge, and every bank pin is on that
edge on M4 or M6. The top mirrors the east banks, so the strip always faces
the centre column.

Sizing
~~~~~~

The core is 312 rows high (84.24 um), one macro height rounded up to whole
rows. Its width follows from the utilisation target of 54%, counted as
standard-cell area over the core area less the macro area, after global
placement and electrical repair. That count includes the port buffers and
the ``scan_en`` buffer tree, which the scan-swapped netlist does not have.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - standard cells after repair (14,815 cells, 1,374 flops, taps included)
     - 1,982 um\ :sup:`2`
   * - macros (4 x 16.72 x 84.0)
     - 5,618 um\ :sup:`2`
   * - core width (2,039 sites of 0.054 um)
     - 110.106 um
   * - core area less macros
     - 3,657 um\ :sup:`2`
   * - utilisation, standard cells over core less macros
     - 54.2%
   * - utilisation with the macros included
     - 81.9%
   * - die, with a 1.08 um margin all round
     - 112.266 x 86.400 um

The 43.2 um left beside the macros is split into two compare regions of
12.96 um and an interface strip of 17.3 um. Every macro has a 1 um keep-out,
where rows are cut. The SRAM row starts 1.104 um above the die's lower edge,
the first multiple of 0.048 um in the core, so that the SRAMs' M4 pins lie on
the M4 tracks.

Pins
~~~~

The bank has 215 signal pins, all on the 84 um east edge. M4 offers 1,750
tracks there and M6 1,312. With pins at least two tracks apart and 2 um kept
clear at each corner, the pin placer finds 1,501 slots, so the pins take 14%
of them. Every input and output has its own buffer next to the pin.

Power
~~~~~

M1 and M2 carry the rails (0.54 um pitch). M5 straps (0.12 um wide) run north
to south over the whole bank on a 5.4 um pitch and meet the macros' M4
supply bars. Their offset of 1.6 um keeps every strap at least 0.5 um from the
end of a supply bar, because a strap that overlaps a bar end by a few tens of
nm gets no via. M6 straps (0.288 um wide, 5.4 um pitch) run east to west and
are the bank's supply pins. The bank's share of the static drop is 1.0%.

Top level
---------

The top places the four banks, the two ``fakeram7_64x256`` sector SRAMs and
the four ``bond_box`` black boxes, and fills the channels between them with
its own logic (about 9,100 flops after the scan swap). The
outline is set by the banks, the three channels that the mesh crossing needs
and the aspect ratio, not by the top's cell area.

Outline
~~~~~~~

Each mesh group of 192 bits enters and leaves in a channel of its own: the
south margin, the channel between the bank rows, and the north margin. On the
west and east edges such a channel needs 10.5 um for 192 pins at one pin
every two tracks on M4 and M6 (192 / (1 / 0.096 + 1 / 0.128)). The channel
between the bank rows is 11.904 um high, the largest multiple of 0.192 um not
above the 12 um limit. The M4 and M6 tracks repeat together every 0.192 um,
so with the bank rows on that step the bank pins stay on track.

The margins set the die's height, and the aspect ratio then sets its width
and with it the centre column. With 11.904 um margins (run 8) the column was
104.7 um wide, and global routing overflowed around the box cluster, which
left 28 um beside it for the traffic between the north and south halves of
the column (runs/top_08_routed). The margins are therefore 29.952 um, which
brings the die close to the plan's first outline of about 380 x 238 um.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Run 8
     - Run 9
   * - die height, 2 x 86.4 + 11.904 + 2 x margin
     - 208.512 um
     - 244.608 um
   * - die width, 1.6 x the height on the 0.192 um step
     - 333.504 um
     - 391.296 um
   * - core, with a 2.16 um margin all round
     - 329.184 x 204.192 um
     - 386.964 x 240.030 um
   * - two banks side by side (2 x 112.266)
     - 224.532 um
     - 224.532 um
   * - centre column between the bank pin edges
     - 104.652 um
     - 162.432 um
   * - macro area (4 banks, 4 boxes, 2 SRAMs)
     - 46,007 um\ :sup:`2`
     - 46,007 um\ :sup:`2`
   * - core area less macros
     - 21,210 um\ :sup:`2`
     - 46,876 um\ :sup:`2`

The top's 9,028 um\ :sup:`2` of standard cells after the clock tree and
hold repair of run 8 (17,600 of the cells are repeaters on long wires and
7,412 hold buffers) fill 43% of that run's free core and would fill 19% of
run 9's. Cell area was never the limit: routing past the box cluster was.
The bank outline moves the column width, and a bank that grows by more
than about 14 um takes that much from the column.

Placement
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Object
     - Place
     - Orientation
   * - ``u_bank0``, ``u_bank1``
     - south row, west and east, lower edge at the south margin (29.952 um)
     - R0, MY
   * - ``u_bank2``, ``u_bank3``
     - north row, west and east, 11.904 um above the south row
     - R0, MY
   * - ``u_box0``, ``u_box1``
     - south row of the cluster, 23.968 um apart, the cluster centred on the
       channel between the bank rows
     - R0, MY
   * - ``u_box2``, ``u_box3``
     - north row, 23.968 um above the south row
     - MX, R180
   * - fill SRAM
     - centre column, 20 um below the cluster (6 um to run 14, 12 um in
       run 15)
     - MY from run 13, pins to the east (R0 to run 12; in run 12 its
       west pins met the boxes' down data at the south-west box's corner,
       runs/top_12_routed)
   * - victim SRAM
     - centre column, 20 um above the cluster (6 um to run 14, 12 um in
       run 15)
     - R0
   * - ``u_mesh0``, ``u_mesh2``
     - band of 300 um across the south and north margins (40 um on the
       vertical centre line up to run 23, which crowded the fill port's
       tile; runs/top_22_24); their scan chains run along the channels
     - none
   * - ``u_mesh1``
     - the channel between the bank rows, in a band of 300 um across the
       die, so that few of its cells stand between the box rows
     - none
   * - ``u_fabric_reset`` (synchroniser)
     - fixed where the centre line meets the channel between the bank rows
       during the timing-driven placement pass, then legalised; the reset's
       buffer tree to the three mesh groups grows from there (runs/top_25)
     - none

Bank k goes east when bit 0 of k is set and north when bit 1 is set, and the
boxes follow the same rule. The west banks keep their interface strip on the
east edge, and the mirrored east banks have it on the west edge, so every bank
faces the centre column. The boxes are turned so that their input edge (M4)
and output edge (M5) face out of the cluster, towards the bond-channel
registers. Each box has its lower-left corner 0.044 um above a multiple of
0.096 um (:doc:`constraints`, "Bond box abstract"). A box is 32 um wide, which
is not a whole number of 0.096 um steps, so the boxes of a row or column stand
23.968 um apart, the largest such gap within ``BOX_GAP`` (24 um). The cluster
is centred on the 11.904 um channel between the bank rows, so that channel
runs straight across the die between the box rows, and is then moved south
and west by whole 96 nm steps until no M2 or M3 track beside a box edge can
take a wire but not a via (:doc:`constraints`, "Bond box abstract"). On the
current die that is one step each way, to (151.532, 78.188) um. With the
plan's first gap of 12 um, global routing overflowed in the gaps of the cluster
(runs/top_12_box_gap). The boxes are placed in the database directly, because
``place_macro`` moves mirrored instances by 16 nm to its own grid. The SRAMs
have their lower edge on a multiple of 0.048 um, so their M4 pins are on
track. The victim SRAM's pins face west and the fill SRAM's face east
(``FILL_SRAM_ORIENTATION``). With the SRAMs 6 um off the cluster, the fill
SRAM's top edge stood 6.044 um below the south box row, and run 13's global
routes had 89 overflows in that strip, so the gap was 12 um in run 15. Run
15's global routes still overflowed there, under the south-west box's
south-east corner, and none south of the SRAM, so the gap is 20 um from run
16, which leaves 11 um below the fill SRAM. The
floorplan check fails on an SRAM turned from its orientation or closer to
the cluster than ``BOX_SRAM_GAP``.

The mesh groups are inclusive regions: their flops must stay inside, other
cells may use the room. The router, response and hit-data registers and the
victim output registers are not fenced, because timing-driven placement puts
them next to their pins.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Span
     - Layers
   * - request, response, hit data, fill, clocks, resets, scan
     - south
     - centre column
     - M5, M7
   * - victim
     - north
     - centre column
     - M5, M7
   * - ``mesh_in[191:0]``, ``[383:192]``, ``[575:384]``
     - west
     - south margin, middle channel, north margin
     - M4, M6
   * - ``mesh_out``, in the same groups
     - east
     - as ``mesh_in``
     - M4, M6

The spans are found from the placed banks. Pins are at least two tracks
apart, with 0.5 um kept clear at each end of a span.

Power
~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Where
   * - M1, M2
     - 0.018
     - 0.54
     - rails of the top's rows
   * - M5
     - 0.12
     - 5.4
     - over the top's logic and the sector SRAMs
   * - M6
     - 0.288
     - 5.4
     - over the top's logic
   * - M7
     - 0.544
     - 10.8
     - whole die except the boxes
   * - M8, M9
     - 1.6
     - 6.4
     - whole die, the grid's pins on M9

pdngen drops the M1 to M6 shapes over the banks and boxes, which block those
layers. The M7 straps cross the banks' M6 supply pins, the M8 straps cross the
boxes' M7 supply stripes, and the M5 straps cross the sector SRAMs' M4 bars,
each joined in a grid of its own. The vias between M6 and M7 use a cut pitch
of 0.078 um and those between M8 and M9 one of 0.114 um, because the default
arrays break the kit's cut spacing.

The M8/M9 mesh carries all of the banks' current from the bumps, so its pitch
is set by the static drop. Both layers have 0.401 ohm per square in the kit
and a maximum width of 2 um, so the mesh can only be made denser. With 1.6 um
straps every 6.4 um, each net covers a quarter of each layer, and the mesh
of one net has 0.401 x 6.4 / 1.6 = 1.6 ohm per square on each layer. At the
first pitch of 20 um this was 5.0 ohm per square, and the banks, which draw
25.37 mW each, dropped up to 2.72% from the bumps against the 2.0% share
(runs/top_13_ir_grid). Nothing changes on M7 or below, so no placement
site or signal track is lost.

Clock trees
-----------

Both levels build their trees with ``clock_tree_synthesis`` (BUFx12f root
and trunk, BUFx8 leaves, clusters of 20 within 30 um) and then change three
things by script (``flow/scripts/cts.tcl``):

- SRAM clock pins are taken off the clock before the tree and hung on a
  BUFx12f of their own two levels above the leaf of the nearest register.
- A buffer stands at each clock port, since the wire from the port to the
  root buffer broke the 60 ps clock slew limit.
- At the top, the tree is balanced after it is built
  (``flow/scripts/clock_balance.tcl``).

The top's tree needs the last step because the tree builder, given the
banks' inner delay, put the banks, the bond boxes and the 120 clock gates
on a macro tree and answered their delay with up to 14 delay buffers ahead
of the whole register tree. The top's registers then arrived between 404
and 557 ps at SS, and the banks' registers about 190 ps ahead of them. The
tree is now built without the blocks' inner delay
(``-no_insertion_delay``) and balanced in two steps:

- A clock gate whose registers arrive more than 45 ps after the median is
  moved one buffer up the tree.
- Every sink more than 30 ps ahead of the median, or more than 80 ps ahead
  of the latest register, gets a BUFx2 in front of it, one a round, until
  none is. A bank's clock pin counts with the mean of the minimum and
  maximum clock tree paths of its Liberty view (150 ps at SS), so that its
  registers meet the top's.

On placement parasitics at SS this gives the top's registers 329 to 402 ps
(median 358 ps) on ``core_clk`` and puts the bank pins near 232 ps, so the
banks' registers sit at about 345 to 420 ps (runs/top_08_routed). The
remaining 20 ps of the 100 ps skew target are left for routing. Hold is
repaired after the tree with a 5 ps margin, and the kit's delay cells
(HB1xp67 to HB4xp67), which the platform bars, are freed for it.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` holds a placed database and the flow's
settings to the targets above (``make LEVEL-check-floorplan``). At both
levels it checks the signal layers (M1 to M6 in the bank, M1 to M7 at the
top), the 1 um macro keep-outs, and the scan chains: each runs from
``scan_in[k]`` to ``scan_out[k]`` on one clock, holds at most 1,200 flops,
and does not end on the first stage of a synchroniser, and no scan flop is
left off a chain.

.. list-table::
   :header-rows: 1

   * - Level
     - Further checks
   * - ``tag_bank``
     - utilisation within 3 points of 54%, the four SRAMs in order with
       orientations MY, R0, MY, R0, flush with the core's north and south
       edges, S1 and S2 back to back, every pin on the east edge on M4 or M6
   * - ``llc_stack_slice``
     - each bank in its quadrant, west banks R0 and east banks MY, the
       channel between the bank rows above 0 and at most 12 um, box
       orientations R0, MY, MX, R180 on the 0.096 um grid and clear of that
       channel, both SRAMs in the centre column on their side of the cluster,
       pin edges, spans and layers as in the pin table

``make LEVEL-check-floorplan-faults`` damages a copy of the placed database
with ``tests/cases/floorplan_faults.tcl`` and sets the signal layers one too
high. The check must then fail, and must name each fault: a macro in the
wrong orientation, a pin on the wrong edge, a cut scan chain and the layer
setting, and at the top also a channel widened to 12.864 um.
