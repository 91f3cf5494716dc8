Model checking of the ordering and replay rules
================================================

The slice's main job is to keep requests, fills and write-backs in a safe
order around the miss queue and the tag banks. We checked those rules in two
small Murphi models before the RTL, with rumur. Both live in
``model/murphi/`` and ``make model`` runs them. Each must finish within five
minutes with no error, no deadlock and every liveness property proved. A run
that times out or cannot start fails.

The models are written at the smallest size at which requests collide. Every
size below the planned one is a choice made for run time, and the sections on
what each model leaves out say what that costs.

Message model
-------------

``slice_messages.m`` holds one set of one bank, one message at a time. It
contains:

- the tags of two ways with their sector states (I, S, M) and the way
  reservation,
- the upper-die data of each way and sector, as the line it belongs to and its
  version,
- the miss-queue entries with the line check over own lines and victim
  lines, waiters chained in age order, and the per-set count,
- one channel command queue (hit reads, victim reads, fill writes) and the
  router's queue credits,
- the victim buffer with its room reservation, drained by a victim port that
  may be held off for any time,
- the LLC slice, issuing PROBE, READ, WRITE and UPDATE (to I or M), and
  sending the fill for every MISS of a READ and every GRANT.

The model is checked at two sizes, set by the constant ``THREE_LINES``.
``make model`` runs the second as ``slice_messages_three_lines``.

.. list-table::
   :header-rows: 1

   * - Size
     - Lines
     - Ways
     - Entries
     - Ids
     - Requests
     - Starts
   * - two lines
     - 2
     - 2
     - 2
     - 3
     - all
     - both ways enabled, and one way disabled
   * - three lines
     - 3
     - 2
     - 3
     - 2
     - READ, WRITE, UPDATE to I
     - both ways enabled

At two lines both lines fit in two ways, so only the start with one way
disabled evicts a valid line, and then no other fill can be outstanding. An
eviction that meets both an outstanding fill and a waiting request needs
three entries and a third line. The three-line size reaches it with both ways
enabled, and it was cut to two ids and three request kinds to finish within
five minutes.

A bank operation is one atomic step. A data version is kept for each line and
sector, and every copy in the slice (tag-side data, queued commands, victim
buffer) falls one version behind when the LLC slice writes the sector again.

.. list-table::
   :header-rows: 1

   * - Property
     - Checked as
   * - ownership
     - a line is in at most one way, a reserved way belongs to the filling
       entry of its line, a filling entry holds its way, only one entry fills
       a line at a time
   * - data
     - a hit read returns the version current when the READ was served, a
       victim read finds the data it was queued for, a write-back carries the
       newest version, every M sector is still held by the tags, a queued
       victim read or the victim buffer, and reaches the victim port exactly
       once
   * - coherence
     - PROBE and READ never answer MISS while a dirty copy of the sector is
       inside the slice
   * - order
     - requests to one line are served in arrival order
   * - room
     - the channel queue never overflows, and no victim read starts without
       reserved room
   * - progress
     - every request is answered and every write-back leaves, from every
       reachable state

Both sizes have one sector, two channel queue slots and two victim sectors.

Cover properties make a run fail unless the collisions that matter most for
data loss are actually reached. Each must be hit at both sizes. The third
needs three entries, so it counts as met at two lines.

.. list-table::
   :header-rows: 1

   * - Cover
     - Reached when
   * - a valid line is evicted
     - an allocation picks a valid way
   * - a line is evicted while a request waits on it
     - the evicted line has a waiting entry
   * - an eviction meets an outstanding fill and a waiting request
     - another entry is filling and another is waiting when a valid line is
       evicted
   * - a dirty line is evicted
     - the eviction queues a victim read
   * - a fill write queues behind a victim read of its way
     - the LLC slice sends a fill while a victim read of the same way is
       still queued
   * - a request waits on a victim line
     - a request is chained because its line is another entry's victim line

Pipeline model
--------------

``bank_pipeline.m`` holds the request router, one tag bank, the result
register of the response unit and the channel scheduler clock edge by clock
edge. The registers are the router (edge 2), the bank input (edge 3), the
SRAM read stage (edge 4), the bank's result register (edge 5), two replay
slots and the response unit's result register (edge 6). The tag write lands
at edge 6. The result is decoded at edge 7, when the miss queue is updated,
the victim room is trimmed, the queue credit is returned and the channel
command is pushed. Its tables are:

- the set hold at the router,
- the bank's reservation table, apart from the miss-queue entry states
  (ISSUED, FILL_WAIT, FILLED, FILL_QUEUED, FILL_ISSUED, as in the RTL), and
  the per-set count,
- entry pre-allocation at the router,
- the victim room reservation, trimmed at edge 7, with a sent victim sector
  holding its room until the next edge,
- the miss queue's registered fill write and fill state write candidates,
  the scheduler's fill write hold register, the channel queue credits and
  the return-slot counters for hit reads, victim reads and fill writes.

The stalls, priorities and bypasses are those of the plan and no others:

- the bank input stalls for one cycle when a tag write takes the SRAM port,
- a request stalls while an operation of its set is between its SRAM read
  and its tag write (there is no bypass),
- a corrected operation replays ahead of the bank input,
- a fill state write has priority at the bank port,
- a read command that finds its channel queue empty is picked in the cycle
  of its decode, and a queued command starts from the queue,
- a fill write moves from its candidate to the hold register while the
  register is empty and the queue has a place beyond the credits held, and
  enters the queue in a cycle in which the decoded result adds nothing to
  it,
- requests issue only while the queue and the credits leave one place for
  the hold register,
- an entry whose fill write is still in the hold register is not a fill
  state write candidate (DR-20 in :doc:`design_review`).

The set hold at the router differs between the plan and the RTL, so the model
is run with both. As the plan states, the router holds a request behind any
operation of its set in the bank input, the SRAM read stage or a replay
slot. The RTL holds a request behind an ISSUED entry of its set for a READ,
a WRITE or an UPDATE to I, or a FILL_ISSUED entry, until that entry's decode
at edge 7, and leaves an older PROBE or UPDATE to a valid state to the bank
input stall alone. ``make model`` runs the second as
``bank_pipeline_rtl_hold`` (constant ``RTL_SET_HOLD``), where the model's
UPDATE, an UPDATE to I, holds its set until its decode.

The model has no tags. At edge 5 the outcome (correctable error, line found,
sector valid, dirty victim, picked way) is chosen freely, within what the
reservation table allows. The checks are:

.. list-table::
   :header-rows: 1

   * - Property
     - Checked as
   * - SRAM port
     - never a read and a tag write at the same edge
   * - set order
     - no operation reads a set while another has read it and not yet passed
       its tag write edge
   * - replay order
     - no other operation reads a set between a correctable error found there
       and the replay's own read
   * - victim
     - an allocation always finds an enabled unreserved way, one entry per
       reserved way, the entries of a set never exceed its ways
   * - fill order
     - no fill state write is in the bank (input, read stage, result register
       or a replay slot) while its fill write is in the hold register
   * - room and slots
     - no victim read starts without reserved room, the channel queue never
       overflows, the queue with the hold register counted never holds
       more than its depth, and a replay never finds both replay slots full
   * - progress
     - from every reachable state the pipeline can drain and every entry can
       retire

Two cover properties fail the run unless the new stages are exercised: a
read passes an empty queue, and the fill state write candidate skips a held
entry in a cycle in which the decoded result holds the fill write back.

The sizes are two sets, one way, two entries, three channel queue places, two
victim sectors and two replay slots. Request kinds are PROBE, READ and UPDATE
to I. The queue has three places because requests leave one for the hold
register, so two places would allow only one request in flight.

Results
-------

``make model MODEL_THREADS=3`` at commit 9c56eeb, with ``--pack-state
off``, on a machine that other jobs kept at a load of seven to eleven:

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``slice_messages``
     - 1,304,072
     - 4,148,137
     - 91 s
     - no error, every cover hit, liveness proved
   * - ``slice_messages_three_lines``
     - 2,625,237
     - 9,015,063
     - 210 s
     - no error, every cover hit, liveness proved
   * - ``bank_pipeline``
     - 2,618,434
     - 10,713,020
     - 333 s
     - no error, every cover hit, liveness proved
   * - ``bank_pipeline_rtl_hold``
     - 2,421,058
     - 10,131,086
     - 309 s
     - no error, every cover hit, liveness proved

Both pipeline runs passed the five-minute limit of ``make model`` there, in
the liveness proof, and that ``make model`` failed on them. They were run
again alone with ``MODEL_SECONDS=900`` for the figures above. With four
threads on a quieter machine the same runs took 174 s and 161 s, and the
whole of ``make model`` 574 s, so the pipeline model sits close to its
limit. The state counts are those of the earlier runs.

Most of each run is the liveness proof, which rumur does on one thread. At
two lines the eviction cover is hit 1,142 times, all from the start with one
way disabled. At three lines it is hit 38,336 times, and 9,984 of those
evictions meet an outstanding fill and a waiting request. In the pipeline
model a read passes an empty queue 400,586 times (273,910 with the RTL's set
hold), and the fill state write candidate skips a held entry while the
decoded result holds its fill write back 65,590 times (44,100).

Each model has switches that break one rule. ``make model
MODEL_BROKEN=NAME`` runs the models that have ``BROKEN_NAME`` with it set,
and passes only if each of those runs fails with the message that
``mk/model.mk`` gives for the variant. ``make model-broken`` does this for
every variant in turn. Every variant failed as it must, the message model's
at both sizes and the pipeline model's with both set holds (the two counts
are in that order). A search stops at its first error, so the state counts
below vary with the thread count.

.. list-table::
   :header-rows: 1

   * - Variant
     - What it breaks
     - Reported
     - States
   * - ``VICTIM_CHECK``
     - victim lines left out of the line check
     - PROBE (two lines) or READ (three lines) answered MISS while the slice
       held a dirty copy
     - 1,881 and 2,287
   * - ``UPDATE_ENTRY``
     - UPDATE to I takes no entry
     - as above
     - 2,030 and 4,971
   * - ``WAITER_CHECK``
     - a waiter is reissued once no older entry holds its line
     - as above
     - 4,880 and 110,086
   * - ``SET_HOLD``
     - no set hold at the router and no set stall at the bank input
     - same-set read before the older tag write landed
     - 3,017 and 176
   * - ``WRITE_SLOT``
     - no bank input stall for a tag write
     - read and tag write on the SRAM port in one cycle
     - 495 and 648
   * - ``REPLAY_ORDER``
     - the bank input goes ahead of a waiting replay
     - younger operation read its set ahead of a replay
     - 454 and 233
   * - ``REPLAY_SLOT``
     - one replay register
     - younger operation read its set ahead of a replay
     - 16,450 and 14,418
   * - ``FILL_HOLD``
     - an entry whose fill write is in the hold register can still become
       the fill state write candidate
     - fill state write in the bank while its fill write is held
     - 1,465,366 and 866,359
   * - ``HOLD_PLACE``
     - requests issue while the queue and the credits leave one place, so
       they take the place kept for the hold register
     - channel queue overflow
     - 2,358,562 and 2,147,966
   * - ``HOLD_CREDITS``
     - the hold register takes a fill write while the queue alone has a
       place, without counting the credits of requests in flight
     - channel queue and hold register over the queue depth
     - 1,741,104 and 1,080,422
   * - ``FILL_PLACE``
     - the message model's fill port is not held off while the channel
       queue is full
     - channel queue overflow
     - 2,343 and 296
   * - ``REPLAY_DEPTH``
     - one replay register, as ``REPLAY_SLOT``, but with the overflow check
       kept on it
     - replay slots overflow
     - 568 and 59,179

The counts are from ``make model-broken`` with three threads at commit
9c56eeb. The credit variants and ``FILL_HOLD`` search for 20 to 70 s before
they fail, the others for at most 2 s.

Every overflow check has a variant that fails it with its own message:

.. list-table::
   :header-rows: 1

   * - Model
     - Check
     - Variant
   * - ``slice_messages``
     - channel queue overflow
     - ``FILL_PLACE``
   * - ``bank_pipeline``
     - channel queue overflow
     - ``HOLD_PLACE``
   * - ``bank_pipeline``
     - channel queue and hold register over the queue depth
     - ``HOLD_CREDITS``
   * - ``bank_pipeline``
     - replay slots overflow
     - ``REPLAY_DEPTH``

In the message model a request takes its queue place in the same step in
which it is served, so ``FILL_PLACE`` breaks the other way into the queue,
the fill port's hold-off. ``REPLAY_SLOT`` overwrites its one register and is
caught later by the replay order check, while ``REPLAY_DEPTH`` fails at the
moment the second replay arrives.

At three lines all three message-model variants fail from the start with both
ways enabled, so the victim-line checks are exercised by evictions at full
width as well as at one way.

A failing run leaves the trace, reduced to the rules fired and the fields they
changed, in ``build/model/NAME.trace``, where a variant's run is named after
the model and the variant (``bank_pipeline_HOLD_CREDITS``).

Findings
--------

Three rules of the plan were not enough. Each has a directed case in
``tests/cases/`` for the testbench.

- A waiter must also respect the victim line of a younger entry
  (``murphi_waiter_victim_line.txt``). The plan reissues a waiter when the
  entry ahead of it retires. Between that retirement and the reissue a
  younger READ to another line of the set can evict the waiter's line, dirty.
  The waiter then found its line absent and answered MISS while the data was
  still in the victim buffer. A waiter is now reissued only when no older
  entry holds its line and no entry of any age holds it as a victim line.
- UPDATE to I needs a miss-queue entry (``murphi_update_writeback.txt``). Its
  write-back sat in the victim buffer with nothing in the line check, and a
  PROBE or READ of the same line answered MISS at once. UPDATE to I now takes
  an entry at the router, which holds the line as a victim line until the
  write-back leaves, or is released at edge 5 when the sector was not M. Note
  that UPDATE to I is then held while no entry is free.
- The bank needs two replay slots (``murphi_replay_two_slots.txt``). An
  operation flagged at edge 5 writes its corrected word at edge 6. The
  operation behind it, in another set, can be flagged at edge 6 and write at
  edge 7, so the first replay has no read slot before the second arrives. With
  one register the first replay was lost. Two slots are enough, because both
  of those edges carry a tag write and no third operation can read in between.

The DR-2 sequence also has its case (``murphi_victim_line_probe.txt``), taken
from the ``VICTIM_CHECK`` trace.

The three-line size came later (DR-19 in :doc:`design_review`) and found no
further fault. The testbench case ``directed_waiter_eviction`` drives its
main collision in the RTL, a waiter whose dirty line is evicted by another
request after the entry ahead of it retired.

Bringing the pipeline model up to the registered result and the hold
register (DR-20) found no further fault, with the plan's set hold or the
RTL's. The sequence that DR-20 found in the RTL is what ``FILL_HOLD`` fails
on, a fill state write reaching the bank while two decoded results in a row
keep its fill write in the hold register, and ``directed_hold_stream``
drives it in the testbench.

Decisions
---------

The plan left these points open. We chose as follows, and the models check
the choices.

- An entry releases its own line at its fill state write and its victim line
  when the last victim sector has been taken. It is free when both are done.
- The per-set count covers READ and WRITE entries from pre-allocation at the
  router until the decode of their fill state write, or until their own
  decode when they hit. Waiting entries and UPDATE entries are not counted,
  since they never hold a way.
- The fill write is in its channel queue before the fill state write can
  reach the bank, so every later read of that way and sector queues behind
  it. The miss queue keeps an entry out of its fill state write candidates
  while the scheduler's hold register still holds that entry's fill write.
- Every operation holds its set until its edge 6, whether it writes or not,
  because a correctable error found at edge 5 turns any operation into a tag
  write.
- The router holds a request while an operation of the same set is in the
  bank input, the SRAM read stage or a replay slot. The bank input stall
  covers the SRAM read stage and the result register. Together they keep
  reads of one set behind every older tag write of that set.
- At the bank port a fill state write goes ahead of the router. Inside the
  bank a replay goes ahead of the bank input, and the bank input waits while
  any replay slot is full, whatever its set.
- READ, WRITE and UPDATE take one channel queue credit at the router and
  return it at their decode at edge 7, when their command enters the queue
  or passes it. They issue only while the queue and the credits leave one
  place free, which the hold register takes. The hold register takes a fill
  write only while the queue and the credits leave a place. PROBE takes no
  credit or room. In the model it takes no entry either; in the RTL every
  request takes a miss-queue entry, and a PROBE's or an UPDATE's to a valid
  state is freed at its decode. While it waits in a line's chain, that entry
  counts in the line check; once issued it counts only in the free-entry
  count, and never in the set hold or the set count.
- The bank's reservation table changes with the bank result, while the miss
  queue changes at the decode two edges later. Same-set operations cannot
  read between the two, so the set count at the router, which uses the miss
  queue, only errs on the safe side.
- A replay does not find a new correctable error, since its set was scrubbed
  one edge earlier.

What the models leave out
-------------------------

The message model with two sectors per line did not finish within five
minutes (more than 20 million states), so it has one sector. It therefore
leaves out a READ or WRITE of a present line whose sector is invalid (which
reuses the line's own way), victims with more than one dirty sector, and
per-line order between sectors of one line. It also leaves out the E state,
UPDATE to S or E, configuration requests, tag errors and all timing inside
the bank, and it has one channel queue in place of four.

At three lines with all request kinds, three ids and both starts, the message
model passed 50 million states in 15 minutes without finishing. With two ids,
READ, WRITE and UPDATE to I alone, and the fields of a served request left
undefined, it has 2.6 million states. The three-line size therefore leaves out
PROBE (whose MISS check READ repeats), UPDATE to M and a third request in
flight, and those are checked at two lines only.

The first pipeline model, with WRITE, uncorrectable errors, the request port
register and the planned return-slot spacing, passed 27 million states
without finishing. Without WRITE and uncorrectable errors it still passed 11
million states in five minutes. The model therefore leaves out WRITE (which
follows the READ miss path in the bank), UPDATE to a valid state,
uncorrectable errors, and the request port register, which only delays
requests by one edge. It spaces victim reads and fill writes two cycles apart
in place of four, has one way and one channel queue, and has no line check or
waiters (those are in the message model). The response port and the
hit-data timing are not modelled.

Bringing the model up to the registered result (DR-20) added the response
unit's result register, the decode at edge 7, the pass of a read through an
empty queue, the fill write candidate and hold register, the fill state write
candidate and the registered victim sector. It grew from 0.56 to 2.6 million
states. The following are still left out:

- The result FIFO. With one bank no two results arrive in one cycle, so the
  result register is always loaded straight from the bank, and the
  router's result credits are not modelled.
- The router's bank operation register. A fill state write enters the bank
  input one edge after its candidate is loaded, where the RTL takes two, and
  a fill may arrive in the cycle after its entry's decode. Both only make
  the fill state write earlier than the RTL can.
- An entry that stays after its fill state write until the write crossbar
  has read its sector, or until its victim sectors have left. The model
  frees it at the decode.
- PROBE results in the response unit's result register, whose decode
  changes nothing that the model holds.
- The other three channels. Their reads take the shared return slots and
  the write beats of a fill write keep a channel busy for four cycles, so a
  queued command can wait longer in the RTL. A free choice to stall the pick
  in every cycle was tried and passed 9.7 million states in three minutes
  without finishing the safety search.

The two overflow checks cannot fail on the credit rules alone at this size.
Two sectors of victim room limit the requests in flight to two, and one
queue takes a command at least every second cycle, so it drains faster than
it fills. With both credit rules broken at once and no stall, the model
passed (2,676,858 states in 180 s). ``HOLD_PLACE`` and ``HOLD_CREDITS``
therefore also let the pick stall in any cycle, which stands for the other
three channels, and leave out correctable errors, which do not touch the
queue, to finish within five minutes. Each then breaks one of the checks:

- With ``HOLD_CREDITS`` the queue holds a victim read and the first fill
  write after the pick has stalled for four cycles. The hold register takes
  the second fill write in the cycle in which an UPDATE's victim read enters
  the queue, because it did not count that UPDATE's credit.
- With ``HOLD_PLACE`` an UPDATE issues into the place that the held fill
  write needs. The fill write enters the queue in a cycle without a decoded
  command, a READ's victim read fills the queue, and the UPDATE's victim
  read finds it full.

Both sequences are from the traces of our two-thread runs, and another
thread count may report a different sequence of the same kind.

The real model runs without the stall, because with it the safety search
did not finish. The credit rules are therefore proved at this size only
against the drain of one channel. Against a stalled channel they rest on
their own count, in which the queue, the credits and the hold register
together never exceed the queue depth.

Neither model covers the reset behaviour, the way mask beyond one disabled
way, or more than three miss-queue entries. The testbench covers those.
The pass of a READ behind older READs of its own line (DR-16 in
:doc:`design_review`) came after the models, which still hold every request
behind the set hold, so only the testbench covers it.
