Top run 12: the boxes 24 um apart
=================================

Runs 10 and 11 left global routing about 23,000 over capacity in the gaps of
the box cluster (:doc:`top_10_mesh_channel`). Most of it lay on cells of no
capacity: with the boxes owning M1 to M7, the router took wires straight
across them because the 12 um gap between the box rows could not carry the
middle mesh group together with the read crossbar, the response unit and the
bond channels, which cross between the west and east halves of the column.
The gap between the two box columns carried the north-south traffic between
the boxes and the fill and victim SRAMs in the same way.

The boxes now stand 24 um apart in both directions (``BOX_GAP``), and the
cluster is centred on the channel between the bank rows, which stays
11.904 um high as the requirements ask. The die is that of run 9
(391.296 x 244.608 um). Two other outlines were tried on their placements
alongside.

Each placement was routed globally with ten congestion iterations at the
flow's adjustment of 0.25, with the overflow allowed, so that the figures
compare. Run 11's placement was routed again the same way.

.. list-table::
   :header-rows: 1

   * - Placement
     - Box gap
     - Box to SRAM
     - Die (um)
     - Overflow
   * - run 11
     - 12 um
     - 6 um
     - 391.296 x 244.608
     - 12,313
   * - run 12
     - 24 um
     - 6 um
     - 391.296 x 244.608
     - 388
   * - trial, wider margins (36 um)
     - 24 um
     - 6 um
     - 410.304 x 256.512
     - 740
   * - trial, SRAMs further out
     - 24 um
     - 12 um
     - 391.296 x 244.608
     - 677

In run 12 what is left (H 334, V 54) lies in the 6 um gap between the fill
SRAM and the south boxes, where the boxes' down data leaves their south
edges next to the SRAM's pin edge (``top_12_congestion.png``). The nets
there are ``box_down_data`` and those of the response unit and the router.
Moving the SRAMs 6 um further out moved the overflow onto the SRAM's pin
edge and raised it, and the larger die spread the column's logic and raised
it too, so run 12's outline is kept.

Of the nets listed in that gap, ``box_down_data`` gives 525 entries, 68 of
its nets from ``u_box0`` and 73 from ``u_box1``. The down-data registers of
``u_chan0`` and ``u_chan1`` (128 each) were placed at y 76 to 85 um, along
the south boxes' lower edge and mostly in the gap between the two boxes
(x 184 to 197 um for the nets listed), next to their loads in the read
crossbar. The boxes' down data leaves their south edges and runs sideways
through the 6 um gap above the fill SRAM to reach them. The north boxes'
registers sit the same way above the cluster (y 160 to 169 um), where the
victim SRAM leaves more room and little overflowed. The plan puts these
registers beside each box's pin edges.

A trial drew each channel's cells (2,784 in all) after global placement
into a 17 um strip beside its box's input edge, over the box's height, and
legalised them there. Routed globally the same way, that placement
overflowed by 557 (H 425, V 132) against run 12's 388. The gap above the
fill SRAM still held the largest share (174 of the horizontal overflow),
now with the response unit's and the router's nets and the channels'
``down_data`` outputs on their way to the read crossbar, and new overflow
appeared along the west strips. Setup after placement, before repair, read
-339.5 ps against -295.8 ps. Moving the registers only moved the crossing
traffic, so the trial was not kept. The traffic that meets at the fill
SRAM's upper west corner (down data, response, router) is the next thing
to place.

Setup after placement and repair, with ideal clocks, is -17.9 ps
(TNS -2,515 ps), against -43.1 ps in run 9.

Not run on the trials: repair, the clock tree and routing.

Clock tree and global routing
-----------------------------

The tree was built and balanced as in run 9 (1,027 delay buffers on
``core_clk``, one on ``fabric_clk``). With placement parasitics, setup was
-257.9 ps (TNS -82,292 ps) and hold -106.5 ps. Hold repair after the tree
found 5,733 endpoints and had reported no progress after an hour, so it was
stopped, and the routed pass leaves hold to sign-off's list
(``CTS_HOLD_REPAIR`` and ``GRT_HOLD_REPAIR`` off). The top then holds 58,996
cells (8,711 um\ :sup:`2`).

The worst setup path runs from the response unit's lookup register through
the miss queue and the response unit to a clock gate of the scheduler's
queue entries (-280 ps). Its data path takes 954 ps, and the gate's clock
arrives at 274 ps while the launching register, behind its own gate and a
balance buffer, is clocked at 519 ps. ``core_clk`` sinks span 179 to 480 ps,
the latest being the fill SRAM, which is hung on the register tree after
it is built, and ``fabric_clk`` sinks span 111 to 279 ps across the middle
mesh group's 300 um band.

Global routing with the stock 50 congestion iterations ran for over 40
minutes on the tree's database, dropping the tree's non-default rules a few
nets at a time between rounds, and was stopped. The rules are now taken off
before routing (``GRT_DROP_CLOCK_NDR``, 252 nets) and the router stops after
ten iterations (``GRT_CONGESTION_ITERATIONS``), passing what is left to the
detailed router. It then took 4.5 minutes and left an overflow of 1,221
(``20 / 11`` at most on one cell, horizontal and vertical), and setup read
-418.4 ps and hold -172.9 ps on the global routes.

Detailed routing
----------------

Detailed routing started from that database with fillers in place, at
twelve threads, and is stopped after 30 iterations (``ROUTE_ITERATIONS``).
It used up to 35.5 GB.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers
     - Minutes
   * - 0
     - 24,912
     - 12.8
   * - 1
     - 5,728
     - 14.0
   * - 2
     - 3,807
     - 7.4
   * - 3
     - 487
     - 5.5
   * - 4 to 7
     - 388, 303, 298, 291
     - 9.8
   * - 8 to 11
     - 286, 242, 241, 228
     - 18.5
   * - 12, 13
     - 228, 228
     - 22.9, 25.6

Iterations 12 and 13 each spent about 20 minutes on a single worker at 70
to 90% and removed no marker. The run was stopped at the start of
iteration 14, before routing ended, so run 12 has no routed
database, GDS, extraction or sign-off run of the top. Its markers were not
located, because the router writes its report only at the end. The two
places that global routing left over capacity, the fill SRAM's pin edge and
the 6 um gap under the south boxes, are the first suspects.

Not run: the end of detailed routing, the fix-up, finish, GDS, views and the
top's ``signoff`` run.
