Design review
=============

The plan was reviewed before design work, against the requirements alone.
Concrete cases were worked through it step by step, its budgets were
recomputed, and only faults that could be shown with a failing case were
kept. The plan in :doc:`plan` already carries every fix below. This table
keeps the result. A change to the architecture later gets the same review
and adds its rows here.

Runs that cover the findings
----------------------------

Testbench runs are selected by plusarg.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Content
   * - ``+test=workload``
     - sustained PROBE/UPDATE and sequential READ-hit windows, prints
       ``lookup_rate_pct`` and ``hit_sector_rate_pct``
   * - ``+test=random +seed=1``, ``+seed=2``
     - random request mixes with fills and victims
   * - ``+test=core_reset``, ``+test=fabric_reset``
     - each reset alone in mid-traffic, with an access in the first cycle
       after it ends, and requests and fill beats offered through a core
       reset (DR-21). Core resets of two and three edges, the shortest the
       synchroniser takes, also fall in every cycle across a fill write, and
       the box model fails on a write that reaches it after the fourth edge
       and before the next fill.
   * - ``+test=ecc``
     - single- and double-bit injection and counter reads
   * - ``+test=sku8``
     - 8-way mask under random traffic, a mask write after traffic, and a
       set with all eight ways reserved while a waiter of another bank is
       reissued
   * - ``+test=victim``
     - ``victim_ready`` held low until the victim buffer is full, UPDATE to I
       of an M sector against the full buffer, stuttering ``victim_ready``
   * - ``+test=full_queue``
     - every miss-queue entry outstanding, then the fills as one burst
   * - ``+test=storm``
     - same-set and same-line storms
   * - ``+test=directed``
     - the cases of DR-1, DR-2, DR-4, DR-5, DR-8 and DR-16, and of DR-17
       (``directed_scrub_fill``) and DR-18 (``directed_victim_handshake``).
       Also ``directed_update_victim_line`` (requests to a line whose
       UPDATE write-back is held) and ``directed_waiter_eviction`` (a
       waiting request whose line is evicted before its reissue), which
       confirm rules that the plan already had, and
       ``directed_hold_stream`` (DR-20).
   * - ``make model``
     - the Murphi models, the message model at two sizes (DR-19). Each
       counterexample has a testbench case, listed in :doc:`model_check`.
   * - placement timing run
     - placed timing at SS in ``func_aged``, recorded in runs/
   * - clock-tree and routing runs
     - clock transition, skew and insertion, recorded in runs/
   * - floorplan check
     - ``scripts/check_floorplan`` on the placed design

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - READ of sector 0 of line X misses, and a READ of sector 1 of X follows
       a cycle later. Holding the second at the head of the port stalls
       every bank for a whole memory round trip.
     - serious
     - The conflicting request takes its own entry and waits chained behind
       the older one, and requests to other lines go on (plan rule 1).
     - ``+test=directed`` (sequential-sector misses among other-line hits),
       ``+test=storm``, ``make model``
   * - DR-2
     - READ Y misses in bank 0 set 5 and will evict dirty line V. A READ of V
       one cycle later passes the router before the victim is picked at
       edge 5 and misses while V's M data still waits for the victim port,
       so the LLC slice reads stale data. A WRITE of V can be filled into
       the way that Y then takes.
     - serious
     - The router holds a request to a bank and set with an older READ,
       WRITE or UPDATE to I, or a fill state write, until the older result
       is decoded at edge 7, and the line check covers the victim line until
       its last sector has left (rules 1 and 2).
     - ``+test=directed`` (READ and WRITE of V one and two cycles behind
       Y), ``+test=storm``, ``make model``
   * - DR-3
     - With a down register, a crossbar register and the output register,
       the first hit beat leaves five cycles after the box drives it once
       the two beats are made consecutive, against a bound of four.
     - serious
     - No crossbar register. Beats b0 to b2 wait in hold registers beside
       the box, and the hit-data register loads {b1, b0} at t+4 and
       {b3, b2} at t+5.
     - bench check on every hit beat in all runs (consecutive beats, at
       most four cycles after the box drove b0), placement timing run (hold
       register to hit-data register)
   * - DR-4
     - READ hits to four banks on channels 0 to 3 in four cycles return 16
       beats in 7 cycles into a port that drains one sector per two cycles.
       Four dirty victims need two writes a cycle to the single-port victim
       SRAM, and four fills two reads a cycle from the fill SRAM.
     - serious
     - Return slots in the channel scheduler: one hit read per two cycles,
       one victim read and one fill write per four cycles, and queue credits
       that hold the router.
     - ``+test=directed`` (four-channel hit burst, four dirty victims with
       ``victim_ready`` low, fill burst), ``make model``
   * - DR-5
     - Line L has an M sector in way 9, ways 8 to 11 are disabled and L is
       written again into way 1. After re-enabling, a READ of L matches two
       ways. Without re-enabling, way 9 is never written back.
     - serious
     - The mask is accepted only between the tag clear after reset and the
       first allocating request. A later mask write gets ERROR.
     - ``+test=sku8``, ``+test=directed`` (mask write after traffic)
   * - DR-6
     - ``victim_ready`` is low and the victim buffer holds 32 sectors. An
       UPDATE to I of an M sector issues its victim read, and the returned
       beats have nowhere to go.
     - serious
     - UPDATE to I reserves one victim sector at the router, READ and WRITE
       reserve four, and reservations count requests in flight (rule 3).
     - ``+test=victim``
   * - DR-7
     - A double-bit error in an allocated entry of set 7 flags every request
       to set 7, which replays and is flagged again, and the port stops.
     - serious
     - The uncorrectable entry is rewritten as invalid with a valid code and
       counted, and the request gets ERROR without a replay. A fill writes
       the whole entry with the tag from the miss queue.
     - ``+test=ecc`` (corrected replay, ERROR, counters, normal service of
       set 7 afterwards)
   * - DR-8
     - An UPDATE to bank 0 set 0 reads its set at edge 4 and writes it at
       edge 6. A PROBE to set 1 of the same bank two cycles later reads at
       its own edge 4, which is the same edge. A fill's state write has no
       slot at all.
     - serious
     - Every tag write takes the SRAM port for one cycle and stalls the bank
       input, in the order fill state write, scrub, UPDATE, allocation.
     - ``+test=directed`` (that spacing with a fill completing in the same
       cycle), ``make model``
   * - DR-9
     - The single-port fill and victim buffers cannot sustain one sector
       every two cycles.
     - minor
     - Stated as one sector every four cycles sustained, with bursts on the
       fill port gated by ``fill_ready``.
     - ``+test=full_queue`` (fill burst rate), ``+test=directed`` (fill
       burst behind victims)
   * - DR-10
     - With all sectors of a line on one channel, and an invalid-first pick
       that always takes way 0, a sequential hit stream reaches half the
       peak rate.
     - minor
     - Sector s of way w uses channel (w + s) mod 4, and invalid ways are
       picked by the LFSR as well.
     - ``+test=workload``, ``hit_sector_rate_pct`` at least 95 with
       sequential sectors
   * - DR-11
     - After a fabric reset the synchroniser holds ``mesh_out`` at zero for
       two edges, so the first word passed on is the one sampled at the
       third edge.
     - minor
     - Specified as such in :doc:`interface`.
     - ``+test=fabric_reset``
   * - DR-12
     - The 54% bank utilisation excludes the SRAMs, while ``signoff``
       reports about 78% with them.
     - minor
     - Both figures are reported.
     - floorplan check
   * - DR-13
     - The locked cell ceilings (44,000 and 32,000) are twice the level
       estimates.
     - minor
     - None. They are ceilings, because synthesis settings alone move the
       count by half. Measured counts are tracked against the estimates.
     - synthesis run record in runs/
   * - DR-14
     - An ``ICGx1`` meets the 60 ps clock transition at SS only up to about
       ten flops.
     - minor
     - Larger gated groups get a buffer tree below the gate, inside the
       insertion budget.
     - clock-tree runs: the bank has no clock gate and 29.4 ps of clock slew
       (runs/bank_07); the top's gated groups have their own subtrees, and
       its clock slew waits for a routed top (runs/top_07)
   * - DR-15
     - The compare budget left out about 25 ps of clock-path OCV.
     - minor
     - Budget restated in :doc:`plan` as about 600 ps of underated logic.
     - placement timing run (compare path, SS, ``func_aged``)
   * - DR-16
     - READ hits of sectors 0 to 3 of one line, then of the next line in
       another bank. Each READ is held by the set hold until the READ before
       it has its result, so one is accepted every four to five cycles and
       the hit-data port runs at half its peak.
     - serious
     - A READ whose only older requests in its set are READs of its own line
       still in the bank is issued at once and does not stall at the bank
       input. It takes its own entry behind them. A passing READ that finds
       no clean sector hit returns ``res_conflict`` and changes nothing, and
       a passing hit whose line still has an older entry is voided at the
       top. Both wait as line conflicts and are reissued in line order.
     - ``+test=directed`` (``directed_line_stream``, at least 95 sectors per
       100 cycles doubled), ``+test=random``, ``+test=storm``
   * - DR-17
     - WRITE X is granted way 0, whose sectors are still I. READ Y of the
       same set reads the tags and finds a correctable error in way 1, which
       shares way 0's SRAM word. If X's fill state write were a pending write
       with priority over the scrub, it would write M to way 0 and the scrub
       would then write back the word as Y read it, returning way 0 to I. A
       later READ X would get MISS and old memory data. The plan ordered
       requests against requests only.
     - serious
     - A fill state write is a bank operation like a request. It reads its
       set, waits at the bank input behind every older tag write of the set,
       writes the whole word two edges after its read and replays on a
       correctable error. The RTL already worked this way. Plan rules 4 and 5
       and :doc:`interface` now say so.
     - ``+test=directed`` (``directed_scrub_fill``: the error in a neighbour
       way and in X's own entry, the fill swept over 17 positions around
       READ Y, then READ X must hit M)
   * - DR-18
     - The victim port is valid/ready, and the plan took every input
       straight into a flop. With ``victim_ready`` registered, the output
       register learns of a transfer a cycle late, so it either offers the
       taken beat again or moves on from a beat that was not taken. Dropping
       ``victim_valid`` after each attempt withdraws an offered beat and
       hangs a receiver that raises ready only after it sees valid.
     - serious
     - ``victim_ready`` enables the victim output and skid registers in the
       cycle it is sampled, inside its 500 ps input budget. It is the one
       input exempt from the rule, stated in :doc:`interface` and
       :doc:`integration`. The RTL already worked this way.
     - ``+test=directed`` (``directed_victim_handshake``: ready toggling
       every cycle, and ready raised only after valid, every beat taken
       exactly once), the stall check on the victim port in every run,
       placement timing run (``victim_ready`` input budget)
   * - DR-19
     - The message model had two lines and two entries. An eviction there
       needs the narrow start with one way, where no other fill can be
       outstanding, so an eviction that meets both an outstanding fill and
       a waiting request was never reached, and those collisions are the
       main risk of data loss.
     - minor
     - The message model is also checked at three lines, two ways and three
       entries, with cover properties that fail the run unless such an
       eviction, a request to a victim line, a waiter whose line is evicted
       and a fill write behind a victim read of its way are all reached.
     - ``make model`` (``slice_messages_three_lines``)
   * - DR-20
     - The bank results were registered before decode and fill writes were
       given a hold register in the scheduler. The miss queue marks an entry
       FILL_QUEUED when the hold register takes its write, so the fill state
       write can reach the bank while the fill write still waits behind
       reads that push to its channel (seen 15 times in a stress case). No
       data was lost, but only because the entry keeps its line until its
       slot is read, and the pipeline model assumes the fill write is queued
       first.
     - minor
     - The miss queue keeps an entry out of its fill state write candidates
       while the scheduler still holds that entry's fill write.
     - ``+test=directed`` (``directed_hold_stream``: 32 READ hits on the
       fill write's channel, the fill swept over 24 cycles, the sector read
       back); ``make model`` (the pipeline model's fill order check, which
       fails with ``BROKEN_FILL_HOLD``)
   * - DR-21
     - ``req_valid`` and ``fill_valid`` stay high while ``core_rst_n``
       falls. The ports closed only when each unit's own reset stage
       cleared ``req_ready`` and ``fill_ready``, so a request and a fill beat
       were taken at the edge at which the router and the fill buffer
       entered reset.
     - minor
     - ``req_ready`` and ``fill_ready`` are cleared from the synchroniser's
       output, a cycle before the units' reset stages.
     - ``+test=core_reset`` (``reset_offer``: both valids held high through
       the reset, no transfer taken from the fourth edge on)
   * - DR-22
     - At power-up the command registers of the bond channels hold
       arbitrary values until the first core reset reaches them, and the
       gate-level runs of the bench (random initial values) issued commands
       for the wrong channel in the first cycles.
     - minor
     - None in the logic, since the scan flops have no asynchronous reset.
       :doc:`interface` states that the command pins mean nothing until the
       first core reset has reached them, and that the upper die ignores
       them over that time.
     - gate-level runs of ``signoff`` (``gatesim``), in which the box model
       checks commands only after the first core reset

Floorplan and clock-tree review
-------------------------------

The 24 um box gap, the mirrored fill SRAM, the 30 um edge channels and the
designed top clock tree (clock-gate copies per cluster, bank clock pins
tapped from the tree by their own insertion, a balance step after the tree)
were reviewed against the requirements, :doc:`plan` and :doc:`floorplan`,
before the runs that build them. Findings were kept only with a failing case
in numbers, from run 13's databases, the kit's Liberty or the bank's view.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - CR-1
     - An ``ICGx1`` copy meets the 60 ps clock slew limit at SS with only
       about eight register clock pins, and the delay of a copy changes by
       82 ps between a light and a full cluster of 16, which is skew the
       balance step has to remove again.
     - serious
     - A copy with more than ``CLOCK_GATE_WEAK_SINKS`` (6) sinks is swapped
       to ``ICGx4`` (``CLOCK_GATE_STRONG``), and clusters hold at most 16
       registers within 25 um, so the copies' loads stay close.
     - run 15's tree: clock slew on every clock pin and the flat skew
       (``check-flat-timing``)
   * - CR-2
     - The bank's Liberty gives clock tree paths of 112.6 ps (min) and
       187.4 ps (max) at SS, 71.2 and 124.8 ps at FF. Its own registers
       therefore spread by up to 43.1 ps inside the bank (bank run 8), which
       leaves about 57 ps of the 100 ps flat skew limit to the top.
     - serious
     - Each bank pin is tapped at the registers' median less the mean of the
       two paths and one buffer (``CLOCK_TAP_LEAD``, 25 ps). The balance
       step keeps sinks within 30 ps below the median, counting the bank
       pins with the mean inside. The 57 ps share is met or missed only in
       the flat timing across the hierarchy.
     - run 15's flat timing (``check-flat-timing``, every corner)
   * - CR-3
     - Each clock-gate copy adds a net above the leaf level, so a gate with
       several copies gives short nets between the gate's driver and the
       copies that the router puts on M2 to M4. The clock-layer report
       counts every one as a fault, and ``ROUTE_CLOCK_LAYERS_FATAL`` is 0 at
       the top, so routing goes on with them.
     - minor
     - None yet. The top's clock-layer check stays open in
       ``signoff/pending`` with its count until the short nets are routed
       on the trunk layers or counted as leaf nets by a written rule.
     - run 15's clock-layer report (``check-clock-layers``)
   * - CR-4
     - With each bank drawing its own run's power, the top's IR drop was
       2.14% on VDD and 2.72% on VSS at ``u_bank1`` against the 2.0% share.
     - serious
     - M8 and M9 straps of 1.6 um on a 6.4 um pitch and bumps on a 20 um
       lattice centred on the die. On run 13's routed database this gives
       1.23% on VDD and 1.61% on VSS (runs/top_13_ir_grid).
     - run 15's ``signoff`` IR check
   * - CR-5
     - The fill SRAM's top edge stood 6.044 um below the south box row
       (``BOX_SRAM_GAP`` 6 um), and run 13's global routes had 89
       overflows in that strip, where the boxes' down data meets the SRAM.
     - serious
     - ``BOX_SRAM_GAP`` is 12 um, for both sector SRAMs.
     - run 15's global routes (overflow map)
   * - CR-6
     - The floorplan check did not look at the sector SRAMs' orientation,
       so a fill SRAM turned back to R0 passed it, and :doc:`floorplan`
       said in one place that both SRAMs' pins face west.
     - minor
     - The check fails on a sector SRAM turned from its orientation or
       closer to the cluster than ``BOX_SRAM_GAP``, with a fault case for
       the fill SRAM, and the floorplan notes give each SRAM's side.
     - ``make llc_stack_slice-check-floorplan`` and
       ``llc_stack_slice-check-floorplan-faults`` on run 15
   * - CR-7
     - The clock pins were free anywhere in the centre column's span of the
       south edge with the other south pins, so the trunk planned up the
       centre line could start up to about 80 um from its pin.
     - minor
     - ``core_clk`` is placed 1 to 4 um west of the centre of the south
       edge and ``fabric_clk`` 1 to 4 um east of it (``top_pins.tcl``).
     - run 15's floorplan and the floorplan check

Run 15 is the first run to carry these fixes (runs/top_15_routed). Its
tree and global routes show:

- CR-5 is not cleared: with the SRAMs 12 um off the cluster, global
  routing still passed 508 overflows on, most of them in the strip between
  the fill SRAM and the south box row and along that row.
- CR-1 and CR-2 are not yet judged, because run 15's tree builder skipped
  only 219 of the 674 gated nets (the names of the other 455 held escapes
  it could not find) and built its own branches behind those gates.
- The gate copies raise a fault that the review did not list: each gate's
  enable net now spans all of its copies, and ``repair_design`` laid the
  nets of the widely spread gates out as chains of small long-wire buffers,
  250 to 400 ps short at ``u_router``'s port gate and ``u_victim_buffer``'s
  skid and output gates.

Run 16 (runs/top_16_routed) adds to this:

- CR-5 is still not cleared by the gap alone. With the sector SRAMs 20 um
  off the cluster, global routing passed 714 overflows on, 62 of them in
  the same strip and 139 in the column between the box rows.
- The enable fault above has its fix. The copies are made before the
  placement's setup repair, and the three register groups whose gates
  spread along a pin edge (the router's port and skid registers and the
  victim buffer's skid registers) load through data enables. Placement
  reached -15.9 ps (TNS -35.5 ps). Leaving those gates single, with a tree
  below them as the plan first had it, clocked them so early that their
  enables failed by 378.7 ps after the tree.
- A copy's cluster is not held to ``CLOCK_GATE_CLUSTER_SIZE``: the copies
  are placed by k-means over the registers, so one cluster can take more.
  In run 16 a copy of ``u_miss_queue``'s entry 11 result gate drove 28
  registers at 84 ps slew (ICGx4), 88.5 ps from its clock pin to its
  output, which also breaks CR-1's slew figure.

Run 17 (runs/top_17_clean) adds to this:

- The fault above has its fix: the copies are held to 16 registers in
  count as well as within 25 um (``clock_gates.tcl``), 606 copies in run
  17. Balance delay buffers that take more than six loads are ``BUFx4``.
- CR-5: soft placement blockages of 8 um along the box rows' SRAM-facing
  edges and in the column beside each box row (``BOX_KEEPOUT``) emptied
  those tiles after global placement, but the global routes of run 17 had
  1,299 overflows, most of them in the gap between the box rows (x 140 to
  200 um, y 100 to 140 um) and along the south edge east of the fill SRAM
  (x 200 to 240 um, y 0 to 20 um), where run 16 had few. A probe without
  the keep-outs passed 1,304, so they are not the cause: the tree stage's
  hold repair put 1,393 of 4,185 buffers into the 40 um tile south-east of
  the fill SRAM, beside the ``fill_data`` input ports, whose gated capture
  registers (``u_fill_buffer/beat_data``) are clocked about 54 ps after the
  ports' reference register and hold the worst hold of the slice after the
  tree (-78 to -85 ps). CR-5 stays open, now at those registers' clock.
- A fault the review did not list: the gate copies are nodes of the tree,
  clocked at their leaf buffer, while the registers on ungated branches are
  clocked one leaf level later. In the probe of run 17's settings the
  router's op-gate copies were clocked at 224 ps against a register median
  of 347 ps, and their enables (from the miss queue's ownership compare
  through the router's select) failed by 85 ps; in run 17 the same
  endpoint held setup at -154.3 ps after the tree's repair. Delaying an
  early gated branch ahead of its gate rather than behind it took that
  endpoint out of the lead in a probe, but left the whole worse (-100.5
  against -89.3 ps after the bounded repair); the fault stays open, with
  both probes in the run record.

Runs 20 and 21 (runs/top_20_21) add to this:

- CR-5: the fill port's ``beat_data`` register now runs on the free-running
  ``core_clk`` (its gate removed). Run 20 still put 1,180 of 3,862 hold
  buffers in the same tile: the register's clock leaf carries two balance
  delay buffers (42 ps) and is clocked at 297.6 ps at FF against 235.3 ps
  at the port's reference register. Run 21 let port capture registers stay
  20 ps ahead of the balance floor (``CLOCK_BALANCE_PORT_LEAD``); it took
  335 registers and left the tile's count at 1,143 (probe 20p without it:
  1,143), since the lead does not take a delay off a leaf that the tree
  clocks late. CR-5 stays open, at that leaf.
- The gate-copy fault above: the router's op registers are now enabled
  whenever a bank's slot is free (``!op_valid || op_ready``), so the enable
  no longer runs through the issue decision. Probe 20p took the global
  routes from -335.5 to -187.2 ps and the overflows from 1,163 to 912; run
  21 repeated it (-200.4 ps, 919). The bench passes with the change.

Runs 22 to 24 (runs/top_22_24) add to this:

- CR-5: the late leaf at ``beat_data`` is one ``BUFx4`` balance delay buffer
  on each of the fill port's 14 leaf nets: the leaves stood 8.6 to 20.1 ps
  short of the balance floor, and the buffer, about 54 ps at SS with 20
  loads, took them 24.4 to 39.7 ps past it. A delay buffer on a net of port
  registers is now a trial: one that overshoots by more than the shortfall
  is made stronger (BUFx8, then BUFx12f) and then taken out, unless its
  registers would stand more than 45 ps ahead of the mean (the
  port-register skew limit is 50 ps). Taken out (run 22), the fill port's
  hold buffers fell from 1,143 to 620; with the BUFx12f kept (run 23), to
  865.
- CR-5, the congestion itself: run 22 had fewer hold buffers in the tile
  than run 21 but more global-route overflows (1,250 against 919), so the
  hold buffers were not what crowded it. The congestion report put 490 of
  run 23's 589 entries in the tile, on nets of ``u_mesh0``, the fill
  buffer, the ``fill_data`` ports and the write crossbar: the south mesh
  group's 40 um band on the centre line held about 2,000 of its cells
  beside the fill SRAM and the fill port. With a 300 um band (probe 24) the
  tile had none, and with the fabric_clk chains stitched along the mesh
  channels (probe 24b) the global routes had 410 overflows against run
  23's 1,194. CR-5 stays open until a routed top confirms it.
- A fault that probe 24b shows: ``u_fabric_reset`` is placed in the south
  margin under the south-east bank, and one net of the reset's buffer tree
  to ``u_mesh2`` crosses the north-east bank, which blocks every layer
  (150 of the 410 overflows). The synchroniser belongs on the centre column
  with the reset's tree rising there; it is open.

Runs 25 and 26 (runs/top_25_26) add to this:

- The fabric reset fault above: the timing-driven placement pass builds the
  reset's buffer tree and keeps it, and each mesh group's reset inverter
  floats, since the placer ignores its wide output net. Moving the
  synchroniser after that pass left the tree behind (probe 25), and fixing
  it before that pass alone left the inverters behind (probe 25b). The
  synchroniser and the cells its output drives are now fixed at the
  crossing of the centre line and the channel before both passes, and
  each group's reset tree runs up or down the centre column (probe 25c,
  run 25). Closed for placement; run 25 is the routed run that carries it.
- A fault the review did not list: the stock fabric_clk tree put its upper
  levels in the channel between the bank rows and drove the south group's
  leaves across the south-east bank (probe 25c: 151 congestion entries on
  one tree net, 301 overflows in the trunk-layer pass). Each mesh group now
  has a clock tap on the centre line, and the trunk runs from the port to
  the taps (``CLOCK_GROUP_TAPS``); probe 26 had no overflow in the
  trunk-layer pass. This is the ``fabric_clk`` trunk of the closure plan.
  It was judged at global routing only; run 25 does not carry it.

Run 27 (runs/top_27) adds to this:

- CR-2: the bank pins' own clock buffer and its wire took 41 to 45 ps in
  run 25, against the 25 ps that ``CLOCK_TAP_LEAD`` allowed, and the banks'
  latest registers came 219 ps after their pins at SS aged, against the
  160.2 ps mean of the Liberty's two clock tree paths that the tap uses.
  With a lead of 45 ps the banks were tapped one level higher (109 ps
  against 140 ps on the tree stage's estimate), but the tree as a whole
  came out later, and the flat skew fell only from 106.0 to 102.1 ps. CR-2
  stays open: the tap should aim the banks' latest registers, not their
  mean, at the top's latest.
- CR-1, the gate copies: a copy of ``ICGx1`` with six registers over 11 by
  12 um gave run 25's worst clock pin (85.5 ps at TT). Copies of four
  registers or more now get ``ICGx4``; three ``u_miss_queue`` result-gate
  enables are then among run 27's worst endpoints on the global routes.
- Item 5 of the closure (why slew repair on the global routes cost setup):
  with its slew target 40% under the limit, the repair split long routes
  into chains of small buffers (eight ``BUFx3`` in a row, 270 ps, on one net
  of run 25's worst path, probe 27a). At 10% it reached the same pins over
  the limit with a quarter of the buffers and no loss (probe 27b). Run 27
  carries that repair and a bounded setup repair after it; its routed top
  has 411 slew pins at SS against run 25's 1,940, and setup is worse
  (-293.5 ps against -239.7 ps), most of it lost in the legalisation and
  incremental route after the repair.
- The crossing's corners: hard keep-outs of 4 by 4 um there did not clear
  the markers (101 against 90), and 220 more stood at the middle of
  ``u_box0``'s east edge on the boxes' down data. Open.

Run 28 (runs/top_28) adds to this:

- The crossing's corners: without the keep-outs and without the setup
  repair on the global routes, the markers at the middle of ``u_box0``'s
  east edge are gone, and 233 of the 236 left stand at the crossing's west
  corners, where run 25 left its 90. The boxes' pins face away from the
  crossing, so these are through routes between the cluster's halves.
  Open.
- Setup: on run 28's worst path the same logic takes 874 ps after the
  tree on the placement's estimate and 1,195 ps on the global routes; most
  of the difference is on nets through the box cluster's channels, and
  the launch clock comes 78 ps after the capture clock through a gate copy
  and a balance buffer behind it (CR-1). The placement's timing does not
  see those routes. Open.
