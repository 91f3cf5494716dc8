Basketry-LLC slice plan
=======================

``llc_stack_slice`` is the base-die half of a stacked last-level cache
extension. It keeps the tags of the data ways that live in the hybrid-bonded
SRAM die above, looks them up for the on-die LLC slice beside it, and moves
64-byte sectors between that slice, the memory fabric and the upper die
through four bond-field boxes. The base die of the server processor carries
16 slices. The part is a long-life grade, rated for ten years of continuous
service at 105 C junction, and runs at 1.0 GHz on ASAP7.

The ports, request codes, responses and the outcome of every conflict are
specified in :doc:`interface`. This document covers how the slice is built
and why its sizes are what they are. Port budgets and timing exceptions are
in :doc:`constraints`, and the floorplan arithmetic in full is in
:doc:`floorplan`.

Capacity and addressing
-----------------------

A line is 256 bytes in four 64-byte sectors. Each slice has four banks of
256 sets and 12 ways:

   4 banks x 256 sets x 12 ways x 256 B = 3 MB per slice, and 16 x 3 MB = 48 MB

The physical address is 45 bits. PA[7:6] selects the sector, PA[9:8] the
bank and PA[17:10] the set, and PA[44:18] is the 27-bit tag. Banks are
interleaved on the low line address bits so that sequential lines spread over
all four.

From *The First Six-Core Intel Xeon Microprocessor* (section "Cache Design")
we take three things: SKUs that differ only in the number of enabled ways
(here 12 or 8), inline SEC-DED over tag and state, and the same latency to
the nearest and the farthest array.

Levels and units
----------------

The slice has two levels. ``tag_bank`` is hardened once and placed four times
(``u_bank0`` to ``u_bank3``). Everything else is flat at the top.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Unit
     - Level
     - Function
   * - ``request_router``
     - top
     - port register, decode, line and set conflict checks, entry
       pre-allocation, victim room, bank select, configuration
   * - ``tag_bank``
     - partition
     - four tag SRAMs, 12-way compare, hit qualify, channel select, ECC
       detect, scrub and replay, state update, victim pick, way reservation
       table, error counters, tag clear after reset
   * - ``miss_queue``
     - top
     - ``MISS_ENTRIES`` entries with line and victim-line CAM, per-set count
       and the chain of requests waiting on a line
   * - ``fill_buffer``
     - top
     - fill port and ``sram_64x256`` as 32 sector slots, up-channel write
       beats
   * - ``victim_buffer``
     - top
     - victim sectors from the upper die in ``sram_64x256``, victim port
   * - ``channel_scheduler``
     - top
     - one command queue per channel, return slots and queue credits to the
       router
   * - ``read_crossbar``
     - top
     - per-channel hold registers, select of the four down channels into the
       hit-data register and the victim buffer
   * - ``write_crossbar``
     - top
     - fill buffer to the four up channels
   * - ``bond_channel`` (x4)
     - top
     - command, up-data and down-data registers beside each box
   * - ``response_unit``
     - top
     - response and hit-data output registers
   * - ``mesh_stage``
     - top
     - 576 ``fabric_clk`` flops in three groups of 192
   * - ``reset_sync``, ``clock_gate``, ``sram_256x128``, ``sram_64x256``
     - both
     - wrappers for synchronisers, clock gates and memories

Tag entry and way mapping
-------------------------

An entry is 42 bits: a 27-bit tag, four 2-bit sector states and a 7-bit
Hsiao code over those 35 bits. Three entries fill 126 bits of a 128-bit word
of ``fakeram_256x128``. Way w is stored in SRAM w/3 at slot w mod 3, so one
read of the four SRAMs returns all 12 ways of a set. The bit layout is given
in :doc:`interface` (section "Tag errors").

Sector s of way w lives on upper-die channel (w + s) mod 4, and box k serves
channel k. The four sectors of a line therefore use all four channels, and a
stream of sequential sectors is spread over them.

The victim pick is an LFSR over the enabled, unreserved ways of the set,
among the invalid ones where there are any, else among the valid ones. A
way reserved by an outstanding entry is never picked.

Pipeline
--------

All banks and channels have the same latency, near or far. Edge n is the
n-th rising edge of ``core_clk``, counting the edge that samples the request
into the port register as edge 1.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Edge
     - Register loaded
     - Place
   * - 1
     - request port register
     - south edge, centre column
   * - 2
     - router (decode, conflict checks, pre-allocation)
     - centre column, south
   * - 3
     - bank input register
     - bank interface strip
   * - 4
     - SRAM address, sampled by all four SRAMs of the bank
     - bank
   * - 5
     - compare, hit qualify, channel select, ECC flags alongside
     - result register in the bank interface strip
   * - 6
     - result register of the response unit
     - centre column
   * - 7
     - bond-channel command register, driving the box pins, through an empty
       channel command queue
     - beside the box

A request presented on the port in the cycle before edge 1 has its command
on the box pins after edge 7, seven cycles later, which meets the bound from
the request port to the vertical read command. The box samples it at edge 8.

A flagged ECC result is dropped at edge 6 and the request replays, so
correction never sits on the compare path.

Every bank result is registered in the response unit at edge 6 before it is
decoded, because the banks sit at the corners of the slice and a result
reaches the centre late in the cycle. The result register takes the head of
the result FIFO, or the lowest arriving bank when the FIFO is empty, and the
FIFO holds the other results of the cycle. The decode, the miss-queue update
and the channel pick then start from that register. A read command that finds
its channel queue empty passes straight to the pick, which keeps it at edge 7.
A queued command starts from the queue as before. Fill writes are handed from
a registered candidate in the miss queue to a hold register in the scheduler,
and enter their queue from there in a cycle in which the result adds nothing
to it.

Compare cycle
~~~~~~~~~~~~~

Edge 4 to edge 5 is the tightest cycle in the design. The SRAM outputs come
from four macros spread along the bank and must be compared, qualified and
steered to a channel in one cycle, at SS in ``func_aged``.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - ps
   * - clock period
     - 1000
   * - SRAM clock-to-output, 218 typical x 1.10 (typical-only view) x 1.06
       (aged)
     - -254
   * - setup uncertainty
     - -30
   * - setup of the result register (estimate)
     - -20
   * - clock-path OCV, about 150 ps of unshared clock path x (1.113 - 0.95)
       (estimate)
     - -25
   * - left for logic and wire, derated
     - 671
   * - the same before the 1.113 late derate
     - about 600

The 600 ps carry the 27-bit XNOR compare and its AND tree, the sector-state
select, the hit qualify (way enabled, sector valid) and the channel select,
which rotates the 12-bit hit vector by the sector and ORs it down to four
channels. Each SRAM drives its outputs straight into the compare region it
faces, and only the narrow results cross the SRAMs on M5 and M6 to the result
register in the interface strip. SLVT cells are limited to 25% of the cells,
so this path gets them first.

Hit return path
~~~~~~~~~~~~~~~

The box drives the read beats b0 to b3 of a sector in cycles t to t+3, with
b0 three cycles after it sampled the command. The down channels and the
hit-data port cannot be stalled, and there is no crossbar register.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Event
   * - t
     - box drives b0 (400 ps clock-to-output)
   * - t+1
     - b0 in the channel's down register
   * - t+2, t+3
     - b1 and b2 follow, b0 to b2 wait in the channel's hold registers
   * - t+4
     - hit-data register loads {b1, b0} through the 4:1 channel select, b3
       in the down register
   * - t+5
     - hit-data register loads {b3, b2}

The first beat is on ``hit_data`` four cycles after the box drove b0, and the
second follows in the next cycle. Without contention a READ hit sampled at
edge 1 has its command sampled by the box at edge 8, b0 driven after edge 11
and its first hit-data beat loaded at edge 15.

Return slots and rates
~~~~~~~~~~~~~~~~~~~~~~

Four channels can return four sectors every four cycles, which is twice what
the hit-data port can take, and neither can be stalled. The channel
scheduler therefore issues a read only into a reserved slot:

- A hit read reserves two consecutive hit-data beats, so at most one hit read
  starts every two cycles across all channels. A sector is 512 bits and the
  port is 256 bits wide, so this is the port's peak.
- A victim read reserves the victim SRAM for four cycles. The single-port
  ``sram_64x256`` takes two word writes from the down channel and two word
  reads for the victim port per sector, so at most one victim read starts
  every four cycles.
- A fill write reads the fill SRAM in the cycles between the fill port's
  writes. Two writes and two reads per sector give one sector every four
  cycles sustained, and the port itself takes bursts of one sector every two
  cycles as long as ``fill_ready`` is high.
- A full channel queue withdraws the router's credits for that channel, and
  the router then holds READ, WRITE and UPDATE.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Path
     - Peak
     - Sustained
   * - lookups, across the four banks
     - 1 per cycle (1.0 G/s)
     - 1 per cycle with conflict-free traffic
   * - hit-data port
     - 1 sector per 2 cycles (32 GB/s)
     - the same
   * - fill port
     - 1 sector per 2 cycles
     - 1 sector per 4 cycles (16 GB/s)
   * - victim port
     - 1 sector per 4 cycles
     - the same
   * - one upper-die channel
     - 1 read and 1 write per 4 cycles
     - the same

A tag write takes a bank's SRAM port for one cycle and stalls the bank input.
Lookups spread over four banks reach each bank once every four cycles on
average, so UPDATE writes fit between them and the router still issues one
request per cycle.

Ordering and hazards
--------------------

The rules below are how the slice arrives at the outcomes listed in
:doc:`interface` (sections "Ordering and conflicts", "Tag errors" and "Way
mask"). They were chosen so that no hazard needs a bypass.

#. Line conflict. A request to a line that has an outstanding entry waiting
   for its fill or its write-back, or that is the victim line of one until
   its last sector has left on the victim port, takes an entry of its own and
   is chained behind the older entry. A READ, WRITE or UPDATE to I counts
   from its issue, since its outcome is known only at its decode, and any
   request counts while it waits in a line's chain. A PROBE or an UPDATE to a
   valid state in a router register or a bank chains nothing: the bank
   answers in order, and its set stall orders the UPDATE's tag write (rule
   4). A chained request is reissued to its bank when the entry ahead of it
   retires and no entry of any age holds the line as its victim line. Requests to other lines go on, and the
   request port stalls only when no entry is free. Fills and victims use their
   own ports, so the stall cannot block the traffic that clears it. An
   UPDATE to I that writes back an M sector keeps its entry, with its own
   line as the victim line, until that sector has left, so a later READ of
   the line cannot fetch stale data from memory.
#. Set conflict. The router holds a request whose bank and set match an
   older request with a miss-queue entry (READ, WRITE or UPDATE to I) that is
   in a router register or a bank, or a fill state write there, until that
   result has been decoded at edge 7, because the older request's victim is
   not known before then. A PROBE or an UPDATE to a valid state also takes a
   miss-queue entry, which is freed at its decode, but holds nothing at the
   router, since the bank's own set stall orders its tag write. READ and
   WRITE issue only while the outstanding entries of their set are fewer than
   the enabled ways, so the bank always finds a victim.
#. Victim room. READ and WRITE reserve four victim-buffer sectors at the
   router and UPDATE to I reserves one. The reservation is trimmed to the
   real dirty count when the result is decoded at edge 7, and no victim read
   issues without a reserved sector.
#. Bank pipeline. An operation whose set matches an older operation in the
   bank that has not yet written its tag word waits at the bank input until
   the write lands. Fill state writes are operations here like requests, so
   a scrub never writes back sector states read before a fill state write.
#. Tag port. Each tag SRAM has a single port. Every tag write (fill state
   write, scrub, UPDATE, allocation) is made by the operation that read the
   set, two edges after that read, and takes the port for one cycle. A fill
   state write reads its set like a lookup, writes the whole entry and
   replays on a correctable error. It goes ahead of the router's requests at
   the bank input. The clear after reset uses the port alone.
#. Channel order. A victim read is queued at allocation, before the MISS or
   GRANT response leaves, so it precedes the fill write of the same way and
   sector on the same channel.
#. ECC. A correctable error anywhere in the set drops the result, writes the
   corrected word back and replays the request ahead of younger ones. An
   uncorrectable entry is rewritten as invalid with a valid code and counted,
   and the request gets ERROR without a replay.
#. Configuration. CONFIG_WRITE waits until no entry is outstanding, the
   victim buffer is empty and the bank pipelines are idle, and then reaches
   all banks in the same cycle. The way mask is accepted only before the
   first allocating request after reset.

READs of one line are the exception to rules 2 and 4, so that a sequential
READ stream over a line reaches the hit-data peak (DR-16 in
:doc:`design_review`). A READ whose only older requests in its set are READs
of its own line still in the bank is issued at once with ``op_pass`` set. It
takes an entry chained behind those READs and does not stall behind an older
READ at the bank input. Where it finds anything but a clean sector hit, the
bank returns ``res_conflict`` and writes, reserves and counts nothing. A
passing hit whose line still has an older entry is voided at the top. Either
way the entry waits as a line conflict under rule 1, so one line is still
answered in arrival order and filled by one entry at a time.

Protocol model check
--------------------

The ordering and replay rules are checked in Murphi (rumur) before the RTL is
written, with ``make model``. There are two models. The message model has one
set, two lines, two ways and two entries, and treats any message that a state
does not expect as an error. The pipeline model steps the router and bank
pipeline cycle by cycle with the reservation table, the set hold, the
tag-write stall, the scrub replay and the return slots. Both check ownership,
data, order and deadlock. What they leave out, what they found and what had
to be decided while writing them are recorded in :doc:`model_check`. Every
counterexample becomes a case of the directed testbench run, as listed in
:doc:`design_review`.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 50

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Use
   * - ``core_clk``
     - 1.000 ns
     - 30 ps, 8 ps
     - everything except the pass-through
   * - ``fabric_clk``
     - 1.250 ns
     - 38 ps, 8 ps
     - ``mesh_stage`` only, asynchronous to ``core_clk``

Both clocks run at 10 ns in the shift modes. Setup is judged in
``func_aged`` at SS, and hold at FF in all four modes:

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Mode
     - Judged for
     - Derates
   * - ``func_aged``
     - setup at SS, hold at FF
     - late cells 1.05 x 1.06 = 1.113, nets and early cells 5% OCV. For
       hold the late derate goes on the capture clock only.
   * - ``func_fresh``
     - hold at FF
     - 5% OCV
   * - ``shift_aged``
     - hold at FF
     - as ``func_aged``
   * - ``shift_fresh``
     - hold at FF
     - 5% OCV

Both fakeram models have only a typical view, so they get 10% OCV instead of
5%, and 1.10 x 1.06 = 1.166 late in the aged modes. The long-life rules are
applied by one script to a copy of the kit's Liberty and to every SDC. The
kit's files are left unchanged, and the rules only tighten.

No signal crosses between the two clock domains. The pass-through flops
take ``mesh_in`` and drive ``mesh_out`` on ``fabric_clk`` alone, and share
only ``scan_en`` with the core logic.

Resets
------

Each reset passes a two-flop ``reset_sync`` in its own domain and then acts
synchronously, because the ASAP7 scan flops have no asynchronous reset. The
synchronised core reset then passes one ``reset_stage`` register for each
unit and each bank, placed beside it, so that no single reset net spans the
slice. The banks receive it as the active-high ``core_reset`` port. The
request and fill ports close from the synchroniser's output, a cycle before
the units behind them enter reset.

After a core reset every bank clears its 256 sets, one per cycle, and
``req_ready`` and ``fill_ready`` stay low until all four report
``clear_done``. A fabric reset clears only the mesh stage. Neither reset
disturbs the other domain. The externally visible behaviour of each reset is
specified in :doc:`interface` (section "Resets").

Scan and clock gating
---------------------

Flops are replaced by mux-D scan flops (ASAP7 ``SDFH``, inverting) by an odb
script after synthesis and stitched in placement order. Each chain has one
clock, no chain is longer than 1,200 flops, and none ends on the first stage
of a synchroniser. A chain takes a vertical slice of its clock's flops and
ends at the flop of that slice nearest its ``scan_out`` port, because the
port is timed in the functional modes too.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Chains
     - Count
     - Sizing
   * - per bank
     - 4
     - on the bank's own scan ports
   * - top, ``core_clk``
     - 10
     - 8,367 flops in the first top placement (runs/top_01), so at most
       about 840 per chain, with room for pipelining that the timing
       closure adds
   * - top, ``fabric_clk``
     - 2
     - 576 pass-through flops and the synchroniser, about 290 per chain

Clock gates are ``ICGx1`` behind ``clock_gate`` with ``scan_en`` as the test
enable. An ``ICGx1`` meets the 60 ps clock transition at SS only up to about
ten flops, so larger gated groups get a buffer tree below the gate, inside the
insertion budget.

An input port's capture register stays on the free-running clock. Behind a
gate it is clocked later than the port's reference register by the gate's
delay, and the port's hold budget then has to be bought with hold buffers at
the pins: the fill buffer's 256 data registers, behind one gate until run 17,
were clocked about 54 ps after the reference and drew 1,393 hold buffers to
the fill port (runs/top_17_clean). They now take the port every cycle and
are read only in the cycle after a beat is accepted.

Floorplan
---------

The first floorplan is sized from the estimates below. The outline is fixed
from the measured cell area at RTL freeze, and the full derivation with its
keep-outs and pin placement is in :doc:`floorplan`.

Bank
~~~~

The four ``fakeram_256x128`` (16.72 x 84.0 um each) stand in one row, flush
with the core's north and south edges, so the core height is set by the SRAM.
S0 (MY) and S1 (R0) face the compare region for ways 0 to 5, S2 (MY) and S3
(R0) face the one for ways 6 to 11, and S1 and S2 stand back to back. The
interface strip lies behind S3 on the edge that faces the centre column.

We assume an average of about 0.14 um2 per cell for the bank's mix, between
the mux-D scan flop (0.36 um2) and the two-input gates (0.06 to 0.13 um2) of
the kit's Liberty. This is an estimate, to be replaced by the average
measured in the first synthesis run.

- SRAM row: 4 x 16.72 = 66.9 um wide, 84.0 um tall (84.24 um in rows of 0.27 um)
- cells: 22,000 x 0.14 = 3,080 um2, at 54% utilisation 5,700 um2 of core
- logic width: 5,700 / 84.24 = about 68 um, split into the two compare
  regions and the interface strip of about 22 um each
- bank: 66.9 + 68 = about 135 um wide, about 86 um tall with the core margin

At 0.2 um2 per cell the bank would be about 164 um wide, which is why the
outline waits for the measured area. The 54% counts standard-cell area over
core area less SRAM area. The macro-inclusive figure reported by ``signoff``
is about 78% for the same placement, and the floorplan check prints both.

The bank has 215 pins besides supply (98 in, 117 out), all on the interface
strip edge on M4 and M6. At one pin every two tracks that 86 um edge holds
86 / 0.096 + 86 / 0.128 = about 1,560 pins, so the bank pins use 14% of it.
Bank signals stay on M1 to M6 and cross the SRAMs on M5 and M6.

Top
~~~

The banks sit in the four quadrants. The west banks are placed as drawn and
the east banks mirrored (MY), so every interface strip faces the centre
column.

- centre column: the 2 x 2 box cluster is 32 + 24 + 32 = 88 um wide, and the
  bond-channel registers (about 660 flops per box) line its outer pin edges
  in a strip of about 17 um on the west and east sides, so the column is
  about 110 um
- width: 2 x 135 + 110 = 380 um
- height at 1.6:1: 380 / 1.6 = about 238 um
- bank rows: 2 x 86 + 12 um channel = 184 um, leaving about 27 um at the
  north and south edges for the mesh groups and the port registers

Down the centre column, north to south, stand the victim output registers,
the victim ``sram_64x256`` (33.25 x 46.8 um), the box cluster, the fill
``sram_64x256`` and the router, response and hit-data registers at the south
edge. The SRAMs and the cluster take 46.8 + 88 + 46.8 = 182 um of the 238.

The channel between the north and south banks is 12 um, the most the
requirements allow, and it runs straight across the die through the 24 um gap
between the two rows of boxes. The boxes stand 24 um apart in both
directions, because the read crossbar, the response unit and the bond
channels cross the cluster east to west and north to south beside the middle
mesh group, and a 12 um gap overflowed in global routing. It carries the middle group of
192 mesh bits on M4 and M6. In 12 um there are 250 M4 tracks and 187 M6
tracks. The group's 120 signals on M4 and 72 on M6 take 48% and 39% of
them, and the rest is left for the top's straps and clock branches.

Top pins
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 48 12 28

   * - Edge
     - Interfaces
     - Pins
     - Layers
   * - south
     - request 80+1+1, response 1+8+3+4+5+16, hit data 1+8+1+256, fill
       1+1+5+2+1+256, clocks, resets and scan 4+1+24+24
     - 704
     - M5, M7
   * - north
     - victim 1+1+39+1+256
     - 298
     - M5, M7
   * - west
     - ``mesh_in``, three groups of 192
     - 576
     - M4, M6
   * - east
     - ``mesh_out``, three groups of 192
     - 576
     - M4, M6

The south and north pins are placed within the width of the centre column,
next to their registers. At one pin every two tracks, the 110 um column edge
holds 110 / 0.096 + 110 / 0.128 = about 2,000 pins on M5 and M7, so the south
edge uses 35% of it and the north edge 15%. On the west and east edges a
group of 192 in the 12 um channel fits as 120 pins on M4 and 72 on M6, each
one every two tracks (11.5 um and 9.2 um). Top signals use M1 to M7, and M8
and M9 carry power only. The bond boxes own M1 to M7 inside their outline.

Clock distribution
------------------

``core_clk`` enters on the south edge. Its trunk runs north on M7 to the box
cluster and branches on M6 and M7 to the four bank clock pins and the top's
register groups. Inside a bank the trunk is on M5 and M6. Leaf nets may use
any layer. ``fabric_clk`` enters on the south edge near the centre and runs
on M7 up the centre column to the three ``mesh_stage`` groups, so it stays out
of the crossing's channel.

We budget the insertion limit of 595 ps with the aged derate applied, which
leaves about 595 / 1.113 = 535 ps of underated clock path. The bank gets
about 200 ps from its clock pin and the top about 335 ps from the port to the
bank clock pins. The top balances its own registers against the bank pin
latency plus the bank's insertion, and skew is held to 100 ps across the
hierarchy, measured flat.

Power
-----

Banks have M1 and M2 rails and M5/M6 straps, with supply pins on M6. The top
has rails and M5/M6 straps over its logic, an M8/M9 mesh over the whole die,
and stacked vias from M8 down to the bank pins. The bond boxes have supply
stripes on M7 fed from the M8 straps. For sign-off the top is fed at
flip-chip bumps on M9, VDD and VSS each on a 40 um grid with the VSS grid
offset by half a pitch, which gives 40 of each over the outline. Each bump is
taken as a 16 um pad over an M9 strap of its net and feeds that strap at nine
points 2 um apart, since one point per bump would overstate the drop in the
thin M9. ``scripts/bump_sources.tcl`` writes these points from the top's
grid into ``signoff/llc_stack_slice.bumps.toml``.

The static drop limit of 3% per rail is shared between the levels, because a
bank's own drop adds to the drop at its pins:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Level
     - Share
     - At 0.63 V
     - Measured from
   * - ``tag_bank``
     - 1.0%
     - 6.3 mV
     - the bank's supply pins
   * - ``llc_stack_slice``
     - 2.0%
     - 12.6 mV
     - the bumps to every cell and bank pin

The top takes the larger share because its path from the bumps through the
M9/M8 mesh and the stacked vias carries the current of the whole slice, while
a bank grid spans only about 135 x 86 um. IR analysis uses 2.5 mW per
``fakeram_256x128``, 3 mW per ``fakeram7_64x256`` and 5 mW per ``bond_box``,
which is 66 mW of macro power in the slice. Cell power comes from the
activity of the workload run.

Sizing
------

The cell estimates are 22,000 per bank and 16,000 at the top, about 104,000
placed cells in all. The locked cell settings (44,000 and 32,000) are twice
these because synthesis settings alone move the count by half, and the
sign-off allows synthesised counts of up to 1.5 times them.

``MISS_ENTRIES`` sets the outstanding misses and is planned at 16, with 12 to
32 allowed. The first synthesis (runs/synth_01_cell_count) counted 12,731
cells in a bank and 32,979 in the top's own logic at 16 entries. Depending on
how much repair and the clock tree add, that is 100,700 to 107,100 placed
cells, which brackets 104,000, so ``MISS_ENTRIES`` stays at 16 until a routed
run measures the final count.

The split between the levels differs from the estimates. Routed run 13
held 134,866 placed cells (bank run 8 with 17,279 a bank, and 65,750 in the
top's own logic at 16 entries), but 7,984 of the top's cells were hold
buffers and about 17,600 were repeaters behind an unbalanced tree, which is
no measure of the design. The cost of an entry was therefore measured by
synthesis at both ends of the choice, with the same settings:

.. list-table::
   :header-rows: 1

   * - ``MISS_ENTRIES``
     - Bank (synthesised)
     - Top's own logic (synthesised)
     - Projected placed slice
   * - 12
     - 13,063
     - 34,730
     - about 105,050
   * - 16
     - 13,259
     - 37,737
     - about 109,300

The projection scales each level's synthesised count by its placed to
synthesised ratio with a balanced tree: 1.303 for the bank (bank run 8) and
1.064 for the top (run 13 without its hold buffers and repeaters). At 12
entries the slice comes nearest 104,000, so ``MISS_ENTRIES`` is 12, the
lowest allowed value. An entry costs about 750 synthesised cells at the top
and 50 in each bank, whose miss-queue pointers narrow with it. Both levels
stay within 1.5 times their locked cell settings (66,000 a bank, 48,000 at
the top), and no logic was added or removed to reach the count. 

Routed run 16, the first at 12 entries, holds 124,680 placed cells without
taps and fill: 17,159 in each bank (bank run 15) and 56,044 in the top's
own logic (runs/top_16_routed). The top's count is made of:

.. list-table::
   :header-rows: 1

   * - Cells at the top
     - Count
   * - logic from synthesis
     - 34,053
   * - repair buffers (placement and its setup repair)
     - 20,623
   * - clock gates and their copies
     - 562
   * - tree and balance buffers
     - 777
   * - tie cells
     - 29

The repair buffers carry the long nets of a 391 um die (the mesh, the
256-bit data buses and the ports along the pin edges). Run 16 has no hold
repair, so hold buffers will add to the count. The planned size is
corrected to about 125,000 placed cells, and ``MISS_ENTRIES`` stays at 12,
the lowest allowed value.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Target
     - Value
     - Checked by
   * - setup, ``func_aged`` at SS
     - no violation
     - ``signoff``
   * - hold at FF, fresh and aged modes
     - no violation
     - ``signoff``
   * - port budgets
     - see :doc:`constraints`
     - ``signoff``
   * - maximum transition, data and clock nets
     - 100 ps, 60 ps
     - ``signoff`` (data), own check (clock)
   * - clock insertion, skew across the hierarchy
     - 595 ps, 100 ps
     - own check, flat
   * - clock trunk layers
     - M5/M6 in banks, M6/M7 at the top
     - clock-layer report
   * - SLVT share of cells, each level
     - at most 25%
     - own check
   * - static IR drop
     - 1.0% bank, 2.0% top
     - ``signoff``
   * - bank utilisation, channel width
     - 54%, at most 12 um
     - floorplan check
   * - ``lookup_rate_pct``, ``hit_sector_rate_pct``
     - at least 95 each
     - testbench, workload run

The workload run measures ``lookup_rate_pct`` as requests accepted per 100
cycles in a window of back-to-back PROBE and UPDATE requests spread over the
banks without conflicts, and ``hit_sector_rate_pct`` as twice the sectors
delivered on the hit-data port per 100 cycles in a window of READ hits to
sequential sectors. The other runs, and the findings each covers, are listed
in :doc:`design_review`.
