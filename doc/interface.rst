Basketry-LLC slice interface
============================

The slice ``llc_stack_slice`` keeps the tags of the stacked data ways for its
neighbouring on-die LLC slice. It takes requests on one valid/ready port,
answers each with exactly one response, returns read hits on the hit-data port,
takes sector data on the fill port and sends dirty sectors to the memory fabric
on the victim port. A 576-bit mesh link of a neighbouring core pair passes
through it on its own clock.

All core ports are sampled and driven on the rising edge of ``core_clk``. A
transfer takes place in a cycle in which both ``valid`` and ``ready`` are high.
Until it is taken, a request may be withdrawn or changed.
Every output comes straight from a flop. Every input goes into a flop through
no more than the handshake of its own port, except ``victim_ready``, which
also decides in the cycle it arrives whether the victim output registers
advance (see the victim port below).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - core clock, 1.000 ns
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low; may fall at any time; acts through a two-flop synchroniser (see Resets)
   * - ``fabric_clk``
     - in
     - 1
     - mesh pass-through clock, 1.250 ns, asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - 1
     - fabric reset, active low; may fall at any time; acts through a two-flop synchroniser (see Resets)
   * - ``req_valid``
     - in
     - 1
     - request valid
   * - ``req_ready``
     - out
     - 1
     - request accepted when high with ``req_valid``
   * - ``req_data``
     - in
     - 80
     - request word (layout below)
   * - ``rsp_valid``
     - out
     - 1
     - response valid, one cycle, never stalled
   * - ``rsp_id``
     - out
     - 8
     - id of the request answered
   * - ``rsp_status``
     - out
     - 3
     - response code (table below)
   * - ``rsp_way``
     - out
     - 4
     - way hit or allocated
   * - ``rsp_entry``
     - out
     - 5
     - miss-queue entry for MISS of a READ and for GRANT
   * - ``rsp_data``
     - out
     - 16
     - sector states or counter value
   * - ``hit_valid``
     - out
     - 1
     - hit-data beat valid, never stalled
   * - ``hit_id``
     - out
     - 8
     - id of the READ
   * - ``hit_last``
     - out
     - 1
     - second beat of the sector
   * - ``hit_data``
     - out
     - 256
     - beat data, bytes 0 to 31 of the sector first
   * - ``fill_valid``
     - in
     - 1
     - fill beat valid
   * - ``fill_ready``
     - out
     - 1
     - fill beat accepted when high with ``fill_valid``
   * - ``fill_entry``
     - in
     - 5
     - entry from the MISS or GRANT response
   * - ``fill_state``
     - in
     - 2
     - state of the sector after the fill, sampled with the first beat
   * - ``fill_last``
     - in
     - 1
     - second beat of the sector
   * - ``fill_data``
     - in
     - 256
     - beat data, bytes 0 to 31 first
   * - ``victim_valid``
     - out
     - 1
     - victim beat valid
   * - ``victim_ready``
     - in
     - 1
     - victim beat taken when high with ``victim_valid``
   * - ``victim_address``
     - out
     - 39
     - sector address of the written-back sector (PA[44:6])
   * - ``victim_last``
     - out
     - 1
     - second beat of the sector
   * - ``victim_data``
     - out
     - 256
     - beat data, bytes 0 to 31 first
   * - ``mesh_in``
     - in
     - 576
     - mesh link from the west, ``fabric_clk``
   * - ``mesh_out``
     - out
     - 576
     - mesh link to the east, ``fabric_clk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 28
     - chain inputs
   * - ``scan_out``
     - out
     - 28
     - chain outputs

Scan chains by bit: 0 to 15 are the banks' chains (bank k owns bits 4k to
4k+3), 16 to 25 are the top's ``core_clk`` chains and 26 to 27 the
``fabric_clk`` chains. ``scan_en`` must be low in functional operation.

Request word
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[2:0]``
     - opcode
     - 0 PROBE, 1 READ, 2 WRITE, 3 UPDATE, 4 CONFIG_WRITE, 5 CONFIG_READ, 6 and 7 reserved
   * - ``[10:3]``
     - id
     - returned in the response and on the hit-data port; the slice does not compare ids, so they need not be unique
   * - ``[12:11]``
     - sector
     - PA[7:6]
   * - ``[14:13]``
     - bank
     - PA[9:8]
   * - ``[22:15]``
     - set
     - PA[17:10]
   * - ``[49:23]``
     - tag
     - PA[44:18]
   * - ``[51:50]``
     - state
     - new sector state for UPDATE
   * - ``[79:52]``
     - payload
     - configuration payload for CONFIG_WRITE and CONFIG_READ

Bits ``[49:11]`` together are the 39-bit sector address, in the same order as
``victim_address``. A line is the 27-bit tag with the set and the bank. A line
is present where an enabled way of its set holds its tag with at least one
valid sector. Sector states are coded I = 0, S = 1, E = 2, M = 3.

Configuration payload (``req_data[79:52]``, bit 0 is ``req_data[52]``):

.. list-table::
   :header-rows: 1

   * - Request
     - Payload bits
     - Meaning
   * - CONFIG_WRITE, payload[27] = 0
     - ``[11:0]``
     - way-disable mask, bit w disables way w (1 = disabled)
   * - CONFIG_WRITE, payload[27] = 1
     - ``[1:0]``
     - bank that takes the error injection
   * -
     - ``[3:2]``
     - tag SRAM (way group) of that bank: ways 3j to 3j+2
   * -
     - ``[10:4]``
     - first bit to invert in the written 128-bit word
   * -
     - ``[17:11]``
     - second bit to invert
   * -
     - ``[18]``
     - invert the first bit
   * -
     - ``[19]``
     - invert the second bit
   * - CONFIG_READ
     - ``[1:0]``
     - bank
   * -
     - ``[2]``
     - 0 corrected-error counter, 1 uncorrectable-error counter

The injection is one-shot. Each bank holds one pending injection, and a later
one to the same bank replaces it. It inverts the chosen bits in the data of
the next tag write to that SRAM of that bank, whatever the write is
(allocation, state update, fill state write or scrub; a READ or WRITE of a
present line writes no tag word), and is then cleared. The bits are inverted
in turn, so naming one bit twice with both enables set leaves it unchanged.
The tag clear after reset does not take the injection.

Response codes
--------------

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Given to
     - Fields
   * - 0
     - HIT
     - PROBE, READ or UPDATE whose sector is valid
     - ``rsp_way``, ``rsp_data[7:0]`` the line's four sector states before the request
   * - 1
     - MISS
     - PROBE or UPDATE whose sector is not valid; READ whose sector is not valid
     - ``rsp_way`` and ``rsp_data[7:0]`` as for HIT where the line is present, else 0; for READ also ``rsp_entry`` and the allocated ``rsp_way``
   * - 2
     - GRANT
     - WRITE
     - ``rsp_entry``, ``rsp_way`` (the line's way if present, else the allocated way)
   * - 3
     - DONE
     - CONFIG_WRITE that was applied
     - none
   * - 4
     - DATA
     - CONFIG_READ
     - ``rsp_data`` the counter
   * - 7
     - ERROR
     - reserved opcode, way-mask write after the first allocating request, uncorrectable tag entry in the set
     - none

In ``rsp_data[7:0]`` sector s occupies bits ``[2s+1:2s]``. Fields not listed
for a code are 0.

Normal operation
----------------

PROBE reads the tags and changes nothing.

READ of a valid sector answers HIT and then sends the sector on the hit-data
port as two consecutive beats with the request's id, ``hit_last`` high on the
second. READ of a sector that is not valid answers MISS with an entry. Where
the line is absent, a way is allocated for it, its tag is written with all
four sectors invalid, and any M sectors of the line it replaces are written
back on the victim port. Where the line is present, its own way is used and
nothing is evicted. The LLC slice must then send the sector on the fill port
with that entry.

WRITE places a sector from the LLC slice. It answers GRANT with an entry and a
way, allocating and evicting as READ does where the line is absent, and the
LLC slice sends the sector on the fill port.

UPDATE sets the state of a valid sector to ``req_data[51:50]`` and answers HIT.
UPDATE to I of an M sector also writes the sector back on the victim port. An
UPDATE from M to S or E drops the dirty state without a write-back, so the LLC
slice issues it only for data it has written back itself. UPDATE of a sector
that is not valid answers MISS and changes nothing.

A fill is two beats on the fill port, ``fill_last`` low then high, with the
same ``fill_entry`` and ``fill_state``. The sector is written to the upper
die, its state is set to ``fill_state``, and the entry is then free. A fill of
an entry that is not waiting for one is ignored.

The victim port sends each written-back sector as two beats with its sector
address, ``victim_last`` high on the second. A beat, once offered, stays on
the port with its fields unchanged until it is taken, and every beat is taken
exactly once. The receiver may raise ``victim_ready`` before or after it sees
``victim_valid``. While ``victim_ready`` stays high, the second beat of a
sector follows the first in the next cycle. The written-back sectors of one
line leave in any order.

``victim_ready`` acts in the cycle it is sampled. Registering it first would
leave the output register a cycle behind the transfer, so a beat would either
be offered again after it was taken or move on when it was not. It therefore
enables the victim output and skid registers directly, inside its 500 ps
input budget, and is the one input that steers logic ahead of its flops.

CONFIG_WRITE waits at the router until no entry is outstanding, the victim
buffer is empty and every bank pipeline is idle, and then reaches all four
banks in the same cycle. CONFIG_READ returns the counter of one bank. Each
counter is 16 bits and stops at 65535.

The ordering rules were model-checked before the RTL was written
(:doc:`model_check`).

Rates and latency
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Requests accepted
     - one per cycle at most; PROBE and UPDATE to different banks and sets sustain one per cycle
   * - Hit-data port
     - one sector every two cycles at most
   * - Fill port
     - a burst of one sector every two cycles while ``fill_ready`` is high, one sector every four cycles sustained
   * - Victim port
     - one sector every four cycles sustained
   * - Request to vertical read command at the box
     - 7 cycles without contention (edge 7 after the request is sampled)
   * - Vertical read data to the hit-data port
     - first beat at most 4 cycles after the box drives it, the second in the next cycle
   * - Outstanding entries
     - ``MISS_ENTRIES`` (package ``llc_stack_pkg``)

``req_ready`` is low while no miss-queue entry is free, while the bank tag
clear after a core reset is running, and while the router holds a request
for one of the reasons below. A request taken at the edge at which the last
free entry is claimed waits in the port register until an entry is free.
``fill_ready`` is low while the fill buffer's port is taken by a read of the
previous sector and during the tag clear.

Ordering and conflicts
----------------------

The outcome of requests that meet on one resource is fixed as follows.

.. list-table::
   :header-rows: 1

   * - Requests meet on
     - Outcome
   * - one line, with an outstanding entry (READ or WRITE waiting for its fill, UPDATE to I waiting for its write-back, each from its issue, or any request waiting in the line's chain)
     - the younger request takes an entry of its own and waits; it is reissued once no older entry holds its line and no entry of any age holds it as a victim line, in arrival order among the waiters of that line; requests to other lines go on. An issued PROBE or UPDATE to a valid state holds nothing on its line, and the bank input orders them
   * - a line that is the victim of an outstanding entry, until the cycle after its last M sector has left on the victim port
     - as for one line; a request that waits on the victim line is reissued when the entry that evicted the line retires
   * - one bank and set, where the older request is a READ, WRITE or UPDATE to I in a router register or a bank, or a fill state write there
     - the younger request is held at the router until the older result is decoded at edge 7, since the older request's victim is not known before then. A request sampled in the cycle after an older READ, WRITE or UPDATE to I of its set is answered five cycles later than without contention, and later still when the older request replays or waits at the bank input. PROBE and UPDATE to a valid state hold nothing at the router, and the bank input orders them
   * - one line, a READ whose only older requests in its set are READs of that line still in the bank
     - the READ is issued at once, without the set hold, and takes its own entry. It is answered only after every older entry of the line has retired. A READ that meets an older READ's miss, or finds no clean sector hit itself, waits as a line conflict and is reissued as for one line
   * - one set whose outstanding entries equal its enabled ways
     - READ and WRITE to that set are held at the router until an entry of the set retires
   * - a way with an outstanding entry
     - the way is reserved and is never picked as a victim until its fill completes
   * - a fill state write and a request to the same set, where the request's lookup may find a tag error and write back the corrected word
     - the two reach the tag array one after the other, as two requests do. The fill state write reads the set itself and writes after every older tag write of the set, so a scrub never writes back sector states read before a fill, and the filled sector holds its ``fill_state`` afterwards
   * - one channel
     - commands run in issue order; a victim read queued by an allocation precedes the fill write of the same way and sector
   * - the hit-data port
     - order across READs is free; the two beats of a sector are consecutive
   * - the response port
     - order across requests is free; requests to one bank are answered in the order that bank served them
   * - the victim buffer
     - READ and WRITE hold four sectors of room at the router, UPDATE to I one; no write-back starts without room
   * - an UPDATE to I
     - it takes a miss-queue entry like READ and WRITE, so it waits at the router while no entry is free; where the sector was M the entry holds the line as a victim line until the cycle after the write-back has left on the victim port, else it is freed when the bank answers
   * - a CONFIG_WRITE
     - it waits for the slice to drain; later requests wait behind it

A request that waited on a line is served when its turn comes, and sees the
tags as they are then, which can include evictions by younger requests to
other lines of the set.

Tag errors
----------

Each tag entry carries a 7-bit SEC-DED code (Hsiao) over its 35 data bits.
Way w is stored in tag SRAM w/3 at slot w mod 3, and slot i occupies bits
``[42i+41:42i]`` of the 128-bit word: tag in ``[26:0]``, sector states in
``[34:27]`` (sector s at ``[28+2s:27+2s]``) and check bits in ``[41:35]``.
Bits 126 and 127 are spare and unchecked, and every tag write leaves them 0.
Data bit i of an entry (tag bits first, then the states) takes the i-th 7-bit
column of weight three in ascending order, and check bit j the column with
bit j alone set.

A lookup adds at most one to each counter, however many entries of the set
are in error. Where a set holds an uncorrectable entry, the request answers
ERROR, and correctable entries found by the same lookup are corrected in the
same write. A lookup that finds a
correctable error in any entry of its set drops its result, writes the
corrected words back, counts one corrected error and replays the request
ahead of any younger request to that bank. An entry with an uncorrectable
error is rewritten as invalid with a valid code and counts one uncorrectable
error. The request that found it answers ERROR and is not replayed. A fill
state write that finds an uncorrectable entry counts it and rewrites it as
invalid, then completes. Where the entry was its own way's, only the filled
sector is then valid.

A replay goes ahead of every request waiting at that bank's input. An
operation to another set that is already reading the tag SRAMs finishes
first, and can be replayed itself, so the bank keeps two replay slots and its
input waits while either is occupied. The M
sectors of that entry are lost, since nothing records them elsewhere, and the
LLC slice must treat them as lost data.

Way mask
--------

The way-disable mask is accepted only between the end of the tag clear that
follows a core reset and the first READ or WRITE that reaches a bank. A mask
write after that answers ERROR and changes nothing, so a change of SKU needs a
core reset. Disabled ways are never allocated. The two supported masks enable
all twelve ways or ways 0 to 7.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``core_rst_n`` low
     - counting the first ``core_clk`` edge after the fall as edge 1, ``req_ready`` and ``fill_ready`` are low after edge 3, so no transfer is taken at edge 4 or later; all core state is cleared at edge 4 (the synchroniser and one distribution stage): miss queue, buffers, channel queues, counters, way mask (all enabled) and any pending injection; ``rsp_valid``, ``hit_valid`` and ``victim_valid`` are low after edge 4
   * - ``core_rst_n`` released
     - after the synchroniser, each bank clears its 256 sets in 256 cycles; ``req_ready`` and ``fill_ready`` rise when all four are done
   * - ``fabric_rst_n`` low
     - the fall passes the two-flop synchroniser, so the ``mesh_in`` words sampled at the first two ``fabric_clk`` edges after it are still passed on; from the third ``fabric_clk`` edge after the fall (the clock must run) until two edges after the release, ``mesh_out`` is 0; the first ``mesh_in`` word passed on after the release is the one sampled at the third edge; with ``fabric_clk`` stopped the stage keeps its last word
   * - one reset alone
     - the other domain is not disturbed

A core reset loses every outstanding entry, and fills or victims in flight
with it. The LLC slice must not rely on any request that had not been
answered before the reset. The tag array is empty after it, so the stacked
data is lost too.

Upper-die channels
------------------

Sector s of way w lives on channel (w + s) mod 4. Box k serves channel k.

.. list-table::
   :header-rows: 1

   * - ``bond_box`` pin
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - ``core_clk``
   * - ``cmd_valid``
     - in
     - 1
     - command valid
   * - ``cmd_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``cmd_address``
     - in
     - 16
     - {bank[1:0], set[7:0], way[3:0], sector[1:0]}
   * - ``up_data``
     - in
     - 128
     - write beats 0 to 3, beat 0 in the cycle of the write command
   * - ``down_valid``
     - out
     - 1
     - read beat valid
   * - ``down_data``
     - out
     - 128
     - read beats 0 to 3, beat 0 three cycles after the read command is sampled

Each box input has a setup time of 400 ps and each output a clock-to-output
time of 400 ps. A channel carries at most one read and one write command every
four cycles, and a read's four beats are never stalled.

While ``cmd_valid`` is low, ``cmd_write`` and ``cmd_address`` keep the values
of the last command, so the command pins across the bond field switch only
when a command is issued. The one exception is the edge at which a core reset
clears the command registers, where they may take the values of a command
that the reset drops.

At power-up the command registers hold arbitrary values until the first core
reset has reached them, four ``core_clk`` edges after ``core_rst_n`` falls, so
``cmd_valid`` means nothing before then. The upper die must ignore its
commands over that time (it is held in its own reset). After a later core
reset in service the command registers are cleared in the same way and carry
no command.

Tag bank partition
------------------

``tag_bank`` is the hardened partition, placed as ``u_bank0`` to ``u_bank3``.
Bank k serves requests whose bank field is k.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_reset``
     - in
     - 1
     - synchronous reset, active high, from the top's synchroniser through one register stage
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan
   * - ``way_disable``
     - in
     - 12
     - way-disable mask, static while the bank holds a request
   * - ``clear_done``
     - out
     - 1
     - high once the tag clear after reset is complete
   * - ``op_valid``
     - in
     - 1
     - operation valid
   * - ``op_ready``
     - out
     - 1
     - operation accepted when high with ``op_valid``; a function of registers only
   * - ``op_kind``
     - in
     - 3
     - 0 PROBE, 1 READ, 2 WRITE, 3 UPDATE, 4 FILL (fill state write)
   * - ``op_id``
     - in
     - 8
     - request id, returned with the result
   * - ``op_entry``
     - in
     - 5
     - miss-queue entry (READ, WRITE, FILL)
   * - ``op_tag``
     - in
     - 27
     - line tag
   * - ``op_set``
     - in
     - 8
     - set
   * - ``op_sector``
     - in
     - 2
     - sector
   * - ``op_state``
     - in
     - 2
     - new state (UPDATE, FILL)
   * - ``op_way``
     - in
     - 4
     - way to write (FILL)
   * - ``op_pass``
     - in
     - 1
     - READ issued behind older READs of its line still in the bank; it does not wait for them at the bank input
   * - ``inject_valid``
     - in
     - 1
     - one-cycle pulse that arms an error injection
   * - ``inject_sram``
     - in
     - 2
     - SRAM of the injection
   * - ``inject_bits``
     - in
     - 16
     - {enable b, enable a, bit b[6:0], bit a[6:0]}
   * - ``res_valid``
     - out
     - 1
     - result valid for one cycle
   * - ``res_kind``, ``res_id``, ``res_entry``, ``res_set``, ``res_sector``
     - out
     - 3, 8, 5, 8, 2
     - the operation's fields
   * - ``res_replay``
     - out
     - 1
     - correctable error found; the result is void and the operation replays
   * - ``res_conflict``
     - out
     - 1
     - READ with ``op_pass`` that found no clean sector hit; the result is void, nothing is written, reserved or counted, and the top reissues the request
   * - ``res_error``
     - out
     - 1
     - uncorrectable entry found; the request answers ERROR
   * - ``res_line_hit``
     - out
     - 1
     - the tag matched in an enabled valid way
   * - ``res_sector_hit``
     - out
     - 1
     - and the requested sector is valid
   * - ``res_way``
     - out
     - 4
     - way of the line, or the allocated way for a READ or WRITE line miss
   * - ``res_channel``
     - out
     - 4
     - one-hot channel of the sector in ``res_way``
   * - ``res_states``
     - out
     - 8
     - the line's sector states before the operation
   * - ``res_victim_valid``
     - out
     - 1
     - a valid line was evicted by the allocation
   * - ``res_victim_tag``
     - out
     - 27
     - its tag
   * - ``res_victim_dirty``
     - out
     - 4
     - its M sectors
   * - ``corrected_count``, ``uncorrectable_count``
     - out
     - 16, 16
     - error counters

An operation accepted at edge n reads the four SRAMs at edge n+1 and presents
its result in the cycle after edge n+2 when the bank does not stall. A FILL
reads the set like a lookup, rewrites the whole entry of ``op_way`` with
``op_tag``, sets sector ``op_sector`` to ``op_state`` (keeping the other
sectors' states where the old entry held the same tag, else I), and releases
the way's reservation for ``op_entry``. A READ or WRITE that allocates or uses
a way reserves it for ``op_entry``.
