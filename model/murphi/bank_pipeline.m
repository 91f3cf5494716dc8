-- Request router, one tag bank, the response unit and the channel scheduler, one clock edge at a time.

const
  SET_COUNT : 2;
  WAY_COUNT : 1;
  ENTRY_COUNT : 2;
  CHANNEL_DEPTH : 3;
  VICTIM_ROOM : 2;
  HIT_SPACING : 2;
  VICTIM_SPACING : 2;
  FILL_SPACING : 2;
  REPLAY_SLOTS : 2;

  -- With RTL_SET_HOLD the router holds a request as the RTL does: behind an
  -- entry of its set until that entry's decode, and not behind an operation
  -- that has no entry. Otherwise it holds as the plan states.
  RTL_SET_HOLD : false;

  -- BROKEN VARIANTS
  -- Set one to true to see the checks fail. BROKEN_SET_HOLD drops the set
  -- hold at the router and the set hazard stall at the bank input.
  -- BROKEN_WRITE_SLOT drops the stall for a tag write. BROKEN_REPLAY_ORDER
  -- lets the bank input go ahead of a waiting replay. BROKEN_REPLAY_SLOT keeps
  -- a single replay register. BROKEN_FILL_HOLD lets an entry whose fill write
  -- is still in the hold register become the fill state write candidate.
  -- BROKEN_HOLD_PLACE lets requests take the queue place kept for the hold
  -- register. BROKEN_HOLD_CREDITS lets the hold register take a fill write
  -- without counting the credits of requests in flight. BROKEN_REPLAY_DEPTH
  -- also keeps a single replay register, but checks it for overflow.
  BROKEN_SET_HOLD : false;
  BROKEN_WRITE_SLOT : false;
  BROKEN_REPLAY_ORDER : false;
  BROKEN_REPLAY_SLOT : false;
  BROKEN_FILL_HOLD : false;
  BROKEN_HOLD_PLACE : false;
  BROKEN_HOLD_CREDITS : false;
  BROKEN_REPLAY_DEPTH : false;
  REPLAY_DEPTH : BROKEN_REPLAY_DEPTH ? 1 : REPLAY_SLOTS;
  CREDIT_VARIANT : BROKEN_HOLD_PLACE | BROKEN_HOLD_CREDITS;

type
  SetId : scalarset(SET_COUNT);
  Entry : scalarset(ENTRY_COUNT);
  Way : 0..WAY_COUNT-1;
  Kind : enum { PROBE, READ, UPDATE, FILL };
  CommandKind : enum { NONE, HIT_READ, VICTIM_READ, FILL_WRITE };
  Spacing : 0..VICTIM_SPACING;

  Op : record
    valid : boolean;
    kind : Kind;
    set : SetId;
    entry : Entry;           -- READ, FILL
    replay : boolean;
    scrub : boolean;         -- correctable error seen at edge 5
    writes : boolean;        -- tag write at edge 6
    command : CommandKind;   -- channel command, decoded at edge 7
  end;

  -- Miss-queue states of a READ entry, as in the RTL
  Phase : enum { FREE, ISSUED, FILL_WAIT, FILLED, FILL_QUEUED, FILL_ISSUED };
  MissEntry : record
    phase : Phase;
    set : SetId;
    reserved : boolean;      -- row of the bank's reservation table
    way : Way;
  end;

  Slot : record
    valid : boolean;
    entry : Entry;
  end;

  Step : enum { INPUTS, EDGE };

  Outcome : record
    ecc : boolean;           -- correctable error in the set
    found : boolean;         -- line present
    hit : boolean;           -- sector valid
    dirty : boolean;         -- write-back on this channel
    pick : Way;
  end;

var
  step : Step;
  router : Op;               -- edge 2
  input : Op;                -- edge 3, bank input register
  read : Op;                 -- edge 4, SRAM read sampled
  result : Op;               -- edge 5, bank result register
  replay : array[0..REPLAY_SLOTS-1] of Op;   -- corrected ops, oldest first
  response : Op;             -- edge 6, result register of the response unit
  entries : array[Entry] of MissEntry;
  write_candidate : Slot;    -- miss queue, fill write
  hold : Slot;               -- scheduler, fill write hold register
  fill_candidate : Slot;     -- miss queue, fill state write
  channel : record
    count : 0..CHANNEL_DEPTH;
    item : array[0..CHANNEL_DEPTH-1] of CommandKind;
  end;
  promised : 0..CHANNEL_DEPTH;     -- queue credits held by requests in flight
  hit_wait : Spacing;
  victim_wait : Spacing;
  fill_wait : Spacing;
  victims : record
    count : 0..VICTIM_ROOM;        -- sectors in the buffer, sent ones until released
    reserved : 0..VICTIM_ROOM;
    sent : boolean;                -- a sector left at the last edge
  end;

  -- input of the coming edge
  request : Op;

  -- checks only
  unwritten : array[SetId] of 0..2;
  replay_owed : array[SetId] of boolean;

-- HELPERS

procedure Empty(var op : Op);
begin
  undefine op;
  op.valid := false;
end;

procedure Vacate(var slot : Slot);
begin
  undefine slot;
  slot.valid := false;
end;

function Reserved(s : SetId; w : Way) : boolean;
begin
  for e : Entry do
    if entries[e].reserved then
      if entries[e].set = s & entries[e].way = w then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function AnyUnreserved(s : SetId) : boolean;
begin
  for w : Way do
    if !Reserved(s, w) then
      return true;
    endif;
  endfor;
  return false;
end;

function SetEntries(s : SetId) : 0..ENTRY_COUNT;
var count : 0..ENTRY_COUNT;
begin
  count := 0;
  for e : Entry do
    if entries[e].phase != FREE then
      if entries[e].set = s then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

function FreeEntry() : boolean;
begin
  return exists e : Entry do entries[e].phase = FREE endexists;
end;

function Same(op : Op; s : SetId) : boolean;
begin
  if op.valid then
    return op.set = s;
  endif;
  return false;
end;

function TakesCredit(op : Op) : boolean;
begin
  return op.kind = READ | op.kind = UPDATE;
end;

function TakesRoom(op : Op) : boolean;
begin
  return op.kind = READ | op.kind = UPDATE;
end;

function ReplaySet(s : SetId) : boolean;
begin
  return exists k : 0..REPLAY_SLOTS-1 do Same(replay[k], s) endexists;
end;

function Holds(slot : Slot; e : Entry) : boolean;
begin
  if slot.valid then
    return slot.entry = e;
  endif;
  return false;
end;

function HeldFill(op : Op) : boolean;
begin
  if op.valid then
    if op.kind = FILL then
      return Holds(hold, op.entry);
    endif;
  endif;
  return false;
end;

-- ROUTER

-- The model's UPDATE (to I) has no entry, so it holds its set here as its
-- entry does in the RTL.
function UpdateIn(op : Op; s : SetId) : boolean;
begin
  if op.valid then
    if op.kind = UPDATE then
      return op.set = s;
    endif;
  endif;
  return false;
end;

function EntryHold(s : SetId) : boolean;
begin
  for e : Entry do
    if entries[e].phase = ISSUED | entries[e].phase = FILL_ISSUED then
      if entries[e].set = s then
        return true;
      endif;
    endif;
  endfor;
  return UpdateIn(input, s) | UpdateIn(read, s) | UpdateIn(result, s) | UpdateIn(response, s)
         | exists k : 0..REPLAY_SLOTS-1 do UpdateIn(replay[k], s) endexists;
end;

-- Requests leave one queue place free for the fill write hold register.
function RouterGo() : boolean;
begin
  if !router.valid then
    return false;
  endif;
  if !BROKEN_SET_HOLD then
    if RTL_SET_HOLD then
      if EntryHold(router.set) then
        return false;
      endif;
    elsif Same(input, router.set) | Same(read, router.set) | ReplaySet(router.set) then
      return false;
    endif;
  endif;
  if router.kind = READ then
    if !FreeEntry() | SetEntries(router.set) >= WAY_COUNT then
      return false;
    endif;
  endif;
  if TakesRoom(router) & victims.count + victims.reserved >= VICTIM_ROOM then
    return false;
  endif;
  if TakesCredit(router) & channel.count + promised > CHANNEL_DEPTH - (BROKEN_HOLD_PLACE ? 1 : 2) then
    return false;
  endif;
  return true;
end;

-- BANK

function Hazard(s : SetId) : boolean;
begin
  if BROKEN_SET_HOLD then
    return false;
  endif;
  return Same(read, s) | Same(result, s);
end;

function ResultWrites() : boolean;
begin
  if result.valid then
    return result.scrub | result.writes;
  endif;
  return false;
end;

procedure SramRead(var op : Op; write_now : boolean);
begin
  assert !write_now "read and tag write on the SRAM port in one cycle";
  assert unwritten[op.set] = 0 "same-set read before the older tag write landed";
  if op.replay then
    replay_owed[op.set] := false;
  else
    assert !replay_owed[op.set] "younger operation read its set ahead of a replay";
  endif;
  unwritten[op.set] := unwritten[op.set] + 1;
end;

procedure Push(kind : CommandKind);
begin
  assert channel.count < CHANNEL_DEPTH "channel queue overflow";
  channel.item[channel.count] := kind;
  channel.count := channel.count + 1;
end;

-- The bank's own state (reservation table) changes with the result. An
-- allocation with no way left to pick is reported here rather than being
-- kept out of the rule guards.
procedure Settle(var op : Op; o : Outcome);
var e : Entry;
begin
  op.writes := false;
  op.command := NONE;
  op.scrub := false;
  if op.kind = READ | op.kind = FILL then
    e := op.entry;
  endif;

  if o.ecc then
    op.scrub := true;
    return;
  endif;

  switch op.kind
  case PROBE:

  case READ:
    assert entries[e].phase = ISSUED "READ result for an entry not issued";
    if o.found & o.hit then
      op.command := HIT_READ;
    elsif o.found then
      assert !Reserved(op.set, o.pick) "line found in a reserved way";
      entries[e].reserved := true;
      entries[e].way := o.pick;
    else
      assert AnyUnreserved(op.set) "bank found no victim";
      assert !Reserved(op.set, o.pick) "victim pick took a reserved way";
      entries[e].reserved := true;
      entries[e].way := o.pick;
      op.writes := true;
      if o.dirty then
        op.command := VICTIM_READ;
      endif;
    endif;

  case UPDATE:
    op.writes := o.found;
    if o.found & o.dirty then
      op.command := VICTIM_READ;
    endif;

  case FILL:
    assert entries[e].phase = FILL_ISSUED "fill state write for an entry not filling";
    assert entries[e].reserved "fill state write for a way not reserved";
    op.writes := true;
    entries[e].reserved := false;
    undefine entries[e].way;
  endswitch;
end;

function OutcomeFits(op : Op; ecc : boolean; found : boolean; hit : boolean; dirty : boolean; pick : Way) : boolean;
begin
  if !op.valid then
    return !ecc & !found & !hit & !dirty & pick = 0;
  endif;
  if ecc then
    return !op.replay & !found & !hit & !dirty & pick = 0;
  endif;
  switch op.kind
  case PROBE, FILL:
    return !found & !hit & !dirty & pick = 0;
  case READ:
    if hit & !found then
      return false;
    endif;
    if found & hit then
      return !dirty & pick = 0;
    endif;
    if found then
      return !dirty & !Reserved(op.set, pick);
    endif;
    if !AnyUnreserved(op.set) then
      return !dirty & pick = 0;
    endif;
    return !Reserved(op.set, pick);
  case UPDATE:
    return !hit & pick = 0 & (found | !dirty);
  endswitch;
  return false;
end;

-- RESPONSE UNIT

-- Miss-queue update, victim room trim and credit return for the result in
-- the response register.
procedure Decode(op : Op);
var e : Entry;
begin
  if op.kind = READ | op.kind = FILL then
    e := op.entry;
  endif;

  switch op.kind
  case READ:
    assert entries[e].phase = ISSUED "READ decoded for an entry not issued";
    if op.command = HIT_READ then
      undefine entries[e];
      entries[e].phase := FREE;
      entries[e].reserved := false;
    else
      entries[e].phase := FILL_WAIT;
    endif;

  case FILL:
    assert entries[e].phase = FILL_ISSUED "fill state write decoded for an entry not filling";
    undefine entries[e];
    entries[e].phase := FREE;
    entries[e].reserved := false;

  else
  endswitch;

  if TakesRoom(op) & op.command != VICTIM_READ then
    victims.reserved := victims.reserved - 1;
  endif;
  if TakesCredit(op) then
    promised := promised - 1;
  endif;
end;

-- START

startstate
begin
  step := INPUTS;
  Empty(router);
  Empty(input);
  Empty(read);
  Empty(result);
  for k := 0 to REPLAY_SLOTS - 1 do
    Empty(replay[k]);
  endfor;
  Empty(response);
  Empty(request);
  for e : Entry do
    undefine entries[e];
    entries[e].phase := FREE;
    entries[e].reserved := false;
  endfor;
  Vacate(write_candidate);
  Vacate(hold);
  Vacate(fill_candidate);
  undefine channel;
  channel.count := 0;
  promised := 0;
  hit_wait := 0;
  victim_wait := 0;
  fill_wait := 0;
  victims.count := 0;
  victims.reserved := 0;
  victims.sent := false;
  for s : SetId do
    unwritten[s] := 0;
    replay_owed[s] := false;
  endfor;
end;

-- INPUTS

-- The last beat of a fill puts the entry's sector in the fill buffer.
procedure Fill(arrive : boolean; e : Entry);
begin
  if arrive then
    entries[e].phase := FILLED;
  endif;
end;

function FillFits(arrive : boolean; e : Entry) : boolean;
begin
  if arrive then
    return entries[e].phase = FILL_WAIT;
  endif;
  return true;
end;

ruleset arrive : boolean; e : Entry do
  rule "no request"
    step = INPUTS & FillFits(arrive, e)
  ==>
  begin
    Fill(arrive, e);
    step := EDGE;
  end;
end;

ruleset kind : Kind; s : SetId; arrive : boolean; e : Entry do
  rule "request"
    step = INPUTS & kind != FILL & FillFits(arrive, e)
  ==>
  begin
    request.valid := true;
    request.kind := kind;
    request.set := s;
    request.replay := false;
    Fill(arrive, e);
    step := EDGE;
  end;
end;

-- CLOCK EDGE

-- A single channel drains faster than requests arrive, so its queue cannot
-- fill whatever the credits allow. The two credit variants therefore also let
-- the pick stall in any cycle, as the other three channels can make it. They
-- leave out correctable errors, which do not touch the queue, to finish
-- within five minutes.
ruleset ecc : boolean; found : boolean; hit : boolean; dirty : boolean; pick : Way; victim_ready : boolean; stall : boolean do
  rule "edge"
    step = EDGE & OutcomeFits(read, ecc, found, hit, dirty, pick)
         & (!stall | CREDIT_VARIANT) & (!ecc | !CREDIT_VARIANT)
  ==>
  var write_now : boolean;
  var router_go : boolean;
  var read_from_replay : boolean;
  var read_from_input : boolean;
  var input_free : boolean;
  var pushed : CommandKind;
  var hold_push : boolean;
  var accept : boolean;
  var fill_go : boolean;
  var front : CommandKind;
  var passing : boolean;
  var take : boolean;
  var write_load : boolean;
  var fill_load : boolean;
  var next_write : Slot;
  var next_fill : Slot;
  var sendable : 0..VICTIM_ROOM;
  var next : Op;
  var outcome : Outcome;
  begin
    outcome.ecc := ecc;
    outcome.found := found;
    outcome.hit := hit;
    outcome.dirty := dirty;
    outcome.pick := pick;

    -- Decisions on the registers before the edge
    router_go := RouterGo();
    write_now := ResultWrites();

    read_from_replay := false;
    read_from_input := false;
    if replay[0].valid & !Hazard(replay[0].set) & (!write_now | BROKEN_WRITE_SLOT) then
      read_from_replay := true;
    endif;
    if input.valid & !Hazard(input.set) & (!write_now | BROKEN_WRITE_SLOT) then
      if BROKEN_REPLAY_ORDER then
        read_from_input := true;
        read_from_replay := false;
      elsif !replay[0].valid then
        read_from_input := true;
      endif;
    endif;

    -- Scheduler: the decoded result's command, the hold register and the pick.
    -- A read that finds its queue empty goes straight to the pick.
    pushed := NONE;
    if response.valid then
      pushed := response.command;
    endif;
    hold_push := hold.valid & pushed = NONE;
    accept := write_candidate.valid & !hold.valid
              & channel.count + (BROKEN_HOLD_CREDITS ? 0 : promised) < CHANNEL_DEPTH;

    passing := false;
    front := NONE;
    if channel.count > 0 then
      front := channel.item[0];
    elsif pushed != NONE then
      front := pushed;
      passing := true;
    endif;
    take := !stall & ((front = HIT_READ & hit_wait = 0) | (front = VICTIM_READ & victim_wait = 0)
            | (front = FILL_WRITE & fill_wait = 0));

    -- Miss-queue candidates, loaded only while empty
    write_load := false;
    Vacate(next_write);
    if !write_candidate.valid then
      for f : Entry do
        if entries[f].phase = FILLED & !next_write.valid then
          next_write.valid := true;
          next_write.entry := f;
        endif;
      endfor;
      write_load := next_write.valid;
    endif;

    fill_load := false;
    Vacate(next_fill);
    if !fill_candidate.valid then
      for f : Entry do
        if entries[f].phase = FILL_QUEUED & (!Holds(hold, f) | BROKEN_FILL_HOLD) & !next_fill.valid then
          next_fill.valid := true;
          next_fill.entry := f;
        endif;
      endfor;
      fill_load := next_fill.valid;
    endif;

    cover "a read passes an empty queue" passing & take;
    cover "the fill state write candidate skips a held entry"
      !fill_candidate.valid & hold.valid & pushed != NONE;

    sendable := victims.count;
    if victims.sent then
      sendable := sendable - 1;
    endif;

    -- Edge 7: decode of the response register
    if response.valid then
      Decode(response);
      Empty(response);
    endif;

    -- Channel queue and hold register
    if pushed != NONE & !(passing & take) then
      Push(pushed);
    endif;
    if hold_push then
      Push(FILL_WRITE);
      Vacate(hold);
    endif;
    if accept then
      hold := write_candidate;
      entries[write_candidate.entry].phase := FILL_QUEUED;
      Vacate(write_candidate);
    elsif write_load then
      write_candidate := next_write;
    endif;

    if take then
      if !passing then
        for k := 0 to CHANNEL_DEPTH - 2 do
          if k + 1 < channel.count then
            channel.item[k] := channel.item[k + 1];
          endif;
        endfor;
        channel.count := channel.count - 1;
        undefine channel.item[channel.count];
      endif;
      if front = HIT_READ then
        hit_wait := HIT_SPACING;
      elsif front = VICTIM_READ then
        assert victims.reserved > 0 "victim read without reserved room";
        victims.reserved := victims.reserved - 1;
        victims.count := victims.count + 1;
        victim_wait := VICTIM_SPACING;
      else
        fill_wait := FILL_SPACING;
      endif;
    endif;

    -- Edge 6: tag write, replay or response register. A PROBE result changes
    -- nothing at its decode here, so it is not kept.
    if result.valid then
      unwritten[result.set] := unwritten[result.set] - 1;
      if result.scrub then
        next := result;
        next.replay := true;
        undefine next.scrub;
        undefine next.writes;
        undefine next.command;
        if replay[0].valid & !BROKEN_REPLAY_SLOT then
          assert !replay[REPLAY_DEPTH - 1].valid "replay slots overflow";
          replay[REPLAY_SLOTS - 1] := next;
        else
          replay[0] := next;
        endif;
        replay_owed[result.set] := true;
      elsif result.kind != PROBE then
        next := result;
        if !RTL_SET_HOLD | next.kind != UPDATE then
          undefine next.set;
        endif;
        undefine next.replay;
        undefine next.scrub;
        undefine next.writes;
        response := next;
      endif;
      Empty(result);
    endif;

    -- Edge 5: compare and settle
    if read.valid then
      next := read;
      Settle(next, outcome);
      result := next;
      Empty(read);
    endif;

    -- Edge 4: SRAM read
    if read_from_replay then
      next := replay[0];
      SramRead(next, write_now);
      read := next;
      for k := 0 to REPLAY_SLOTS - 2 do
        replay[k] := replay[k + 1];
      endfor;
      Empty(replay[REPLAY_SLOTS - 1]);
    elsif read_from_input then
      next := input;
      SramRead(next, write_now);
      read := next;
      Empty(input);
    endif;

    -- Edge 3: bank port, fill state writes first
    input_free := !input.valid;
    fill_go := fill_candidate.valid & input_free;
    if fill_go then
      entries[fill_candidate.entry].phase := FILL_ISSUED;
      undefine next;
      next.valid := true;
      next.kind := FILL;
      next.set := entries[fill_candidate.entry].set;
      next.entry := fill_candidate.entry;
      next.replay := false;
      input := next;
      Vacate(fill_candidate);
    elsif input_free & router_go then
      next := router;
      if router.kind = READ then
        for f : Entry do
          if entries[f].phase = FREE & isundefined(next.entry) then
            entries[f].phase := ISSUED;
            entries[f].set := router.set;
            next.entry := f;
          endif;
        endfor;
      endif;
      if TakesRoom(router) then
        victims.reserved := victims.reserved + 1;
      endif;
      if TakesCredit(router) then
        promised := promised + 1;
      endif;
      input := next;
      Empty(router);
    endif;

    if fill_load then
      fill_candidate := next_fill;
    endif;

    -- Edge 2: router register
    if !router.valid & request.valid then
      router := request;
    endif;
    Empty(request);

    -- Return slot counters
    if hit_wait > 0 then
      hit_wait := hit_wait - 1;
    endif;
    if victim_wait > 0 then
      victim_wait := victim_wait - 1;
    endif;
    if fill_wait > 0 then
      fill_wait := fill_wait - 1;
    endif;

    -- Victim port. A sent sector releases its room at the next edge.
    if victims.sent then
      victims.count := victims.count - 1;
    endif;
    victims.sent := victim_ready & sendable > 0;

    step := INPUTS;
  end;
end;

-- CHECKS

invariant "one entry per reserved way"
  forall a : Entry do
    forall b : Entry do
      a = b | !entries[a].reserved | !entries[b].reserved
      | entries[a].set != entries[b].set | entries[a].way != entries[b].way
    endforall
  endforall;

invariant "entries of a set never exceed its ways"
  forall s : SetId do
    SetEntries(s) <= WAY_COUNT
  endforall;

invariant "fill state write in the bank while its fill write is held"
  !HeldFill(input) & !HeldFill(read) & !HeldFill(result)
  & forall k : 0..REPLAY_SLOTS-1 do !HeldFill(replay[k]) endforall;

invariant "channel queue and hold register over the queue depth"
  channel.count + (hold.valid ? 1 : 0) <= CHANNEL_DEPTH;

liveness "every operation leaves the bank"
  !router.valid & !input.valid & !read.valid & !result.valid & !replay[0].valid
  & !response.valid & !write_candidate.valid & !hold.valid & !fill_candidate.valid
  & forall e : Entry do entries[e].phase = FREE endforall
  & channel.count = 0 & victims.count = 0;
