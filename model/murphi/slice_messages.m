-- Requests, fills and write-backs of one set of the slice, one message at a time.

const
  -- SIZES
  -- The model is checked at two sizes. The first has two lines, two entries,
  -- three ids and every request kind, and starts once with one way disabled
  -- so that allocations evict. THREE_LINES gives three lines in the two ways
  -- and three entries, so that an eviction can meet an outstanding fill and a
  -- waiting request. To finish within five minutes it has two ids and leaves
  -- out PROBE and UPDATE to M.
  THREE_LINES : false;
  LINE_COUNT : THREE_LINES ? 3 : 2;
  WAY_COUNT : 2;
  SECTOR_COUNT : 1;
  ENTRY_COUNT : THREE_LINES ? 3 : 2;
  ID_COUNT : THREE_LINES ? 2 : 3;
  AGE_LIMIT : 2;
  CHANNEL_DEPTH : 2;
  VICTIM_ROOM : 2;

  -- BROKEN VARIANTS
  -- Set one to true to see the checks fail. BROKEN_VICTIM_CHECK leaves victim
  -- lines out of the line check. BROKEN_UPDATE_ENTRY lets UPDATE to I go
  -- without a miss-queue entry, so its write-back is not covered either.
  -- BROKEN_WAITER_CHECK reissues a waiter once no older entry holds its line.
  -- BROKEN_FILL_PLACE queues a fill write without a free place in the queue.
  BROKEN_VICTIM_CHECK : false;
  BROKEN_UPDATE_ENTRY : false;
  BROKEN_WAITER_CHECK : false;
  BROKEN_FILL_PLACE : false;

type
  Line : scalarset(LINE_COUNT);
  Entry : scalarset(ENTRY_COUNT);
  Id : scalarset(ID_COUNT);
  Way : 0..WAY_COUNT-1;
  Sector : 0..SECTOR_COUNT-1;
  Age : 0..AGE_LIMIT;        -- versions behind the newest, saturating
  Rank : 0..ENTRY_COUNT-1;
  State : enum { I, S, M };
  Op : enum { PROBE, READ, WRITE, UPDATE };

  Request : record
    op : Op;
    line : Line;
    sector : Sector;
    state : State;           -- UPDATE only
    id : Id;
    ahead : 0..ID_COUNT;     -- older requests to the line not yet served
  end;

  Tag : record
    present : boolean;
    line : Line;
    state : array[Sector] of State;
    reserved : boolean;
    owner : Entry;
  end;

  Cell : record
    line : Line;
    age : Age;
  end;

  CommandKind : enum { HIT_READ, VICTIM_READ, FILL_WRITE };
  Command : record
    kind : CommandKind;
    way : Way;
    sector : Sector;
    line : Line;
    age : Age;               -- expected by a read, carried by FILL_WRITE
    id : Id;                 -- HIT_READ
    has_entry : boolean;     -- VICTIM_READ
    entry : Entry;
  end;
  CommandQueue : record
    count : 0..CHANNEL_DEPTH;
    item : array[0..CHANNEL_DEPTH-1] of Command;
  end;

  VictimSector : record
    line : Line;
    sector : Sector;
    age : Age;
    has_entry : boolean;
    entry : Entry;
  end;
  VictimBuffer : record
    count : 0..VICTIM_ROOM;
    reserved : 0..VICTIM_ROOM;
    item : array[0..VICTIM_ROOM-1] of VictimSector;
  end;

  Phase : enum { FREE, WAITING, FILLING, DRAINING };
  MissEntry : record
    phase : Phase;
    rank : Rank;             -- age among busy entries, 0 is oldest
    request : Request;
    way : Way;
    filled : boolean;        -- fill write queued
    victim_line : Line;
    victim_left : 0..SECTOR_COUNT;
  end;

  LlcPhase : enum { IDLE, ASKED, WAIT_HIT, OWE_FILL };
  LlcSlot : record
    phase : LlcPhase;
    entry : Entry;
  end;

var
  enabled : array[Way] of boolean;
  tags : array[Way] of Tag;
  cells : array[Way] of array[Sector] of Cell;
  channel : CommandQueue;
  victims : VictimBuffer;
  entries : array[Entry] of MissEntry;
  port_valid : boolean;
  port : Request;
  llc : array[Id] of LlcSlot;
  owed : array[Line] of array[Sector] of boolean;

-- LINE CHECK

function HoldsLine(f : Entry; line : Line) : boolean;
begin
  if entries[f].phase = WAITING | entries[f].phase = FILLING then
    return entries[f].request.line = line;
  endif;
  return false;
end;

function HoldsVictim(f : Entry; line : Line) : boolean;
begin
  if !BROKEN_VICTIM_CHECK & entries[f].victim_left > 0 then
    return entries[f].victim_line = line;
  endif;
  return false;
end;

function LineBusy(line : Line) : boolean;
begin
  for f : Entry do
    if entries[f].phase != FREE then
      if HoldsLine(f, line) | HoldsVictim(f, line) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- A waiter passes younger entries of its own line, which chained behind it,
-- but never a victim line, whatever the age of the entry that evicted it.
function LineBusyBefore(line : Line; e : Entry) : boolean;
begin
  for f : Entry do
    if f != e & entries[f].phase != FREE then
      if entries[f].rank < entries[e].rank & HoldsLine(f, line) then
        return true;
      endif;
      if HoldsVictim(f, line) & (entries[f].rank < entries[e].rank | !BROKEN_WAITER_CHECK) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- ROUTER CONDITIONS

function BusyEntries() : 0..ENTRY_COUNT;
var count : 0..ENTRY_COUNT;
begin
  count := 0;
  for f : Entry do
    if entries[f].phase != FREE then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function NeedsEntry(r : Request) : boolean;
begin
  return r.op = READ | r.op = WRITE | (r.op = UPDATE & r.state = I & !BROKEN_UPDATE_ENTRY);
end;

function RoomNeeded(r : Request) : 0..SECTOR_COUNT;
begin
  if r.op = READ | r.op = WRITE then
    return SECTOR_COUNT;
  elsif r.op = UPDATE & r.state = I then
    return 1;
  endif;
  return 0;
end;

function Credits(r : Request) : boolean;
begin
  return r.op = PROBE | CHANNEL_DEPTH - channel.count >= SECTOR_COUNT;
end;

function SetHasRoom(r : Request) : boolean;
var filling : 0..ENTRY_COUNT;
var ways : 0..WAY_COUNT;
begin
  if r.op != READ & r.op != WRITE then
    return true;
  endif;
  filling := 0;
  for f : Entry do
    if entries[f].phase = FILLING then
      filling := filling + 1;
    endif;
  endfor;
  ways := 0;
  for w : Way do
    if enabled[w] then
      ways := ways + 1;
    endif;
  endfor;
  return filling < ways;
end;

function VictimRoomFree() : 0..VICTIM_ROOM;
begin
  return VICTIM_ROOM - victims.count - victims.reserved;
end;

-- BANK LOOKUP

function HitWay(line : Line; var way : Way) : boolean;
begin
  for w : Way do
    if enabled[w] & tags[w].present then
      if tags[w].line = line then
        way := w;
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function Allocates(r : Request) : boolean;
var way : Way;
begin
  if r.op = WRITE then
    return !HitWay(r.line, way);
  elsif r.op = READ then
    if HitWay(r.line, way) then
      return false;
    endif;
    return true;
  endif;
  return false;
end;

-- Invalid ways are preferred, as by the victim pick in the bank.
function Candidate(w : Way) : boolean;
var any_invalid : boolean;
begin
  any_invalid := false;
  for v : Way do
    if enabled[v] & !tags[v].reserved & !tags[v].present then
      any_invalid := true;
    endif;
  endfor;
  if !enabled[w] | tags[w].reserved then
    return false;
  endif;
  return !any_invalid | !tags[w].present;
end;

-- A rule fires once for every legal victim pick, and with pick 0 when the
-- request does not allocate or has no legal pick at all.
function PickFits(r : Request; pick : Way) : boolean;
var any : boolean;
begin
  if !Allocates(r) then
    return pick = 0;
  endif;
  any := false;
  for w : Way do
    if Candidate(w) then
      any := true;
    endif;
  endfor;
  if !any then
    return pick = 0;
  endif;
  return Candidate(pick);
end;

-- QUEUES

procedure Push(w : Way; s : Sector; c : Command);
begin
  assert channel.count < CHANNEL_DEPTH "channel queue overflow";
  channel.item[channel.count] := c;
  channel.item[channel.count].way := w;
  channel.item[channel.count].sector := s;
  channel.count := channel.count + 1;
end;

procedure Pop();
begin
  for k := 0 to CHANNEL_DEPTH - 2 do
    channel.item[k] := channel.item[k + 1];
  endfor;
  undefine channel.item[CHANNEL_DEPTH - 1];
  channel.count := channel.count - 1;
end;

procedure PushHitRead(w : Way; s : Sector; line : Line; id : Id);
var c : Command;
begin
  undefine c;
  c.kind := HIT_READ;
  c.line := line;
  c.age := 0;
  c.id := id;
  c.has_entry := false;
  Push(w, s, c);
end;

procedure PushVictimRead(w : Way; s : Sector; line : Line; has_entry : boolean; e : Entry);
var c : Command;
begin
  undefine c;
  c.kind := VICTIM_READ;
  c.line := line;
  c.age := 0;
  c.has_entry := has_entry;
  if has_entry then
    c.entry := e;
  endif;
  Push(w, s, c);
end;

-- MISS QUEUE

procedure TakeEntry(e : Entry; r : Request);
begin
  undefine entries[e];
  entries[e].phase := WAITING;
  entries[e].rank := BusyEntries() - 1;
  entries[e].request := r;
  entries[e].victim_left := 0;
  entries[e].filled := false;
end;

procedure FreeEntry(e : Entry);
begin
  for f : Entry do
    if entries[f].phase != FREE & entries[f].rank > entries[e].rank then
      entries[f].rank := entries[f].rank - 1;
    endif;
  endfor;
  undefine entries[e];
  entries[e].phase := FREE;
end;

-- Count one served request off every younger request to the same line.
procedure Served(line : Line);
begin
  if port_valid then
    if port.line = line then
      assert port.ahead > 0 "request served ahead of an older request to its line";
      port.ahead := port.ahead - 1;
    endif;
  endif;
  for f : Entry do
    if entries[f].phase = WAITING then
      if entries[f].request.line = line & entries[f].request.ahead > 0 then
        entries[f].request.ahead := entries[f].request.ahead - 1;
      endif;
    endif;
  endfor;
end;

procedure Reserve(w : Way; e : Entry);
begin
  assert !tags[w].reserved "way reserved twice";
  tags[w].reserved := true;
  tags[w].owner := e;
  entries[e].way := w;
  entries[e].phase := FILLING;
  undefine entries[e].request.id;
  undefine entries[e].request.ahead;
  undefine entries[e].request.state;
end;

procedure Allocate(r : Request; e : Entry; pick : Way);
var dirty : 0..SECTOR_COUNT;
var old : Line;
begin
  assert Candidate(pick) "bank found no victim";
  dirty := 0;
  if tags[pick].present then
    old := tags[pick].line;
    cover "a valid line is evicted" true;
    cover "a line is evicted while a request waits on it"
      exists f : Entry do
        f != e & entries[f].phase = WAITING & entries[f].request.line = old
      endexists;
    -- The last needs three entries, so it is taken as met at the smaller size.
    cover "an eviction meets an outstanding fill and a waiting request"
      ENTRY_COUNT < 3
      | ((exists f : Entry do f != e & entries[f].phase = FILLING endexists)
         & (exists f : Entry do f != e & entries[f].phase = WAITING endexists));
    for s : Sector do
      if tags[pick].state[s] = M then
        PushVictimRead(pick, s, old, true, e);
        dirty := dirty + 1;
      endif;
    endfor;
    cover "a dirty line is evicted" dirty > 0;
    if dirty > 0 then
      entries[e].victim_line := old;
      entries[e].victim_left := dirty;
    endif;
  endif;
  victims.reserved := victims.reserved - (SECTOR_COUNT - dirty);
  tags[pick].present := true;
  tags[pick].line := r.line;
  for s : Sector do
    tags[pick].state[s] := I;
  endfor;
  Reserve(pick, e);
end;

procedure DropIfEmpty(w : Way);
var empty : boolean;
begin
  empty := true;
  for s : Sector do
    if tags[w].state[s] != I then
      empty := false;
    endif;
  endfor;
  if empty & !tags[w].reserved then
    undefine tags[w];
    tags[w].present := false;
    tags[w].reserved := false;
  endif;
end;

-- DATA VERSIONS

function Older(age : Age) : Age;
begin
  if age = AGE_LIMIT then
    return AGE_LIMIT;
  endif;
  return age + 1;
end;

-- The LLC slice makes a new version of a sector when it writes it, so every
-- copy held anywhere in the slice falls one version behind.
procedure NewVersion(line : Line; s : Sector);
begin
  for w : Way do
    if !isundefined(cells[w][s].line) then
      if cells[w][s].line = line then
        cells[w][s].age := Older(cells[w][s].age);
      endif;
    endif;
  endfor;
  for k := 0 to CHANNEL_DEPTH - 1 do
    if k < channel.count then
      if channel.item[k].line = line & channel.item[k].sector = s then
        channel.item[k].age := Older(channel.item[k].age);
      endif;
    endif;
  endfor;
  for k := 0 to VICTIM_ROOM - 1 do
    if k < victims.count then
      if victims.item[k].line = line & victims.item[k].sector = s then
        victims.item[k].age := Older(victims.item[k].age);
      endif;
    endif;
  endfor;
end;

-- BANK OPERATION

procedure Serve(r : Request; has_entry : boolean; e : Entry; pick : Way);
var w : Way;
var hit : boolean;
var valid : boolean;
var s : Sector;
var old : State;
begin
  assert r.ahead = 0 "request served ahead of an older request to its line";
  Served(r.line);
  s := r.sector;
  hit := HitWay(r.line, w);
  valid := false;
  if hit then
    valid := tags[w].state[s] != I;
  endif;
  victims.reserved := victims.reserved + RoomNeeded(r);

  switch r.op
  case PROBE:
    if !valid then
      assert !owed[r.line][s] "PROBE answered MISS while the slice held a dirty copy";
    endif;
    if has_entry then
      FreeEntry(e);
    endif;
    undefine llc[r.id];
    llc[r.id].phase := IDLE;

  case READ:
    if valid then
      victims.reserved := victims.reserved - SECTOR_COUNT;
      PushHitRead(w, s, r.line, r.id);
      FreeEntry(e);
      undefine llc[r.id];
      llc[r.id].phase := WAIT_HIT;
    else
      assert !owed[r.line][s] "READ answered MISS while the slice held a dirty copy";
      if hit then
        victims.reserved := victims.reserved - SECTOR_COUNT;
        Reserve(w, e);
      else
        Allocate(r, e, pick);
      endif;
      llc[r.id].phase := OWE_FILL;
      llc[r.id].entry := e;
    endif;

  case WRITE:
    if hit then
      victims.reserved := victims.reserved - SECTOR_COUNT;
      Reserve(w, e);
    else
      Allocate(r, e, pick);
    endif;
    NewVersion(r.line, s);
    llc[r.id].phase := OWE_FILL;
    llc[r.id].entry := e;

  case UPDATE:
    if valid then
      old := tags[w].state[s];
      tags[w].state[s] := r.state;
      if r.state = I & old = M then
        PushVictimRead(w, s, r.line, has_entry, e);
        if has_entry then
          entries[e].phase := DRAINING;
          undefine entries[e].request;
          entries[e].victim_line := r.line;
          entries[e].victim_left := 1;
        endif;
      else
        victims.reserved := victims.reserved - RoomNeeded(r);
        if r.state = M then
          owed[r.line][s] := true;
        endif;
        if has_entry then
          FreeEntry(e);
        endif;
      endif;
      DropIfEmpty(w);
    else
      victims.reserved := victims.reserved - RoomNeeded(r);
      if has_entry then
        FreeEntry(e);
      endif;
    endif;
    undefine llc[r.id];
    llc[r.id].phase := IDLE;
  endswitch;
end;

-- START

-- The narrow start disables way 1, so that at two lines every allocation
-- evicts. At three lines both starts enable both ways.
ruleset narrow : boolean do
  startstate "way mask"
  begin
    for w : Way do
      enabled[w] := !narrow | THREE_LINES | w = 0;
      undefine tags[w];
      tags[w].present := false;
      tags[w].reserved := false;
      for s : Sector do
        undefine cells[w][s];
      endfor;
    endfor;
    undefine channel;
    channel.count := 0;
    undefine victims;
    victims.count := 0;
    victims.reserved := 0;
    for e : Entry do
      undefine entries[e];
      entries[e].phase := FREE;
    endfor;
    port_valid := false;
    undefine port;
    for i : Id do
      undefine llc[i];
      llc[i].phase := IDLE;
    endfor;
    for l : Line do
      for s : Sector do
        owed[l][s] := false;
      endfor;
    endfor;
  end;
end;

-- LLC SLICE

ruleset i : Id; op : Op; line : Line; s : Sector; st : State do
  rule "request"
    llc[i].phase = IDLE & !port_valid
    & (op = UPDATE ? (st = I | st = M & !THREE_LINES) : st = I)
    & (op != PROBE | !THREE_LINES)
  ==>
  var waiting : 0..ID_COUNT;
  begin
    waiting := 0;
    for f : Entry do
      if entries[f].phase = WAITING then
        if entries[f].request.line = line then
          waiting := waiting + 1;
        endif;
      endif;
    endfor;
    undefine port;
    port.op := op;
    port.line := line;
    port.sector := s;
    if op = UPDATE then
      port.state := st;
    endif;
    port.id := i;
    port.ahead := waiting;
    port_valid := true;
    llc[i].phase := ASKED;
  end;
end;

-- The fill write is queued as the second beat arrives. The fill port is
-- held off while the channel queue is full.
ruleset i : Id do
  rule "fill"
    llc[i].phase = OWE_FILL & (channel.count < CHANNEL_DEPTH | BROKEN_FILL_PLACE)
  ==>
  var e : Entry;
  var c : Command;
  begin
    e := llc[i].entry;
    assert entries[e].phase = FILLING & !entries[e].filled "fill for an entry that is not waiting for one";
    cover "a fill write queues behind a victim read of its way"
      exists k : 0..CHANNEL_DEPTH-1 do
        k < channel.count & channel.item[k].kind = VICTIM_READ & channel.item[k].way = entries[e].way
      endexists;
    undefine c;
    c.kind := FILL_WRITE;
    c.line := entries[e].request.line;
    c.age := 0;
    c.has_entry := false;
    Push(entries[e].way, entries[e].request.sector, c);
    entries[e].filled := true;
    undefine llc[i];
    llc[i].phase := IDLE;
  end;
end;

-- ROUTER

ruleset e : Entry do
  rule "chain behind line"
    port_valid & entries[e].phase = FREE & LineBusy(port.line)
  ==>
  begin
    cover "a request waits on a victim line"
      exists f : Entry do entries[f].phase != FREE & HoldsVictim(f, port.line) endexists;
    TakeEntry(e, port);
    port_valid := false;
    undefine port;
  end;
end;

ruleset e : Entry; pick : Way do
  rule "issue with entry"
    port_valid & NeedsEntry(port) & entries[e].phase = FREE & !LineBusy(port.line)
    & Credits(port) & SetHasRoom(port) & VictimRoomFree() >= RoomNeeded(port)
    & PickFits(port, pick)
  ==>
  var r : Request;
  begin
    r := port;
    port_valid := false;
    undefine port;
    TakeEntry(e, r);
    Serve(r, true, e, pick);
  end;
end;

ruleset e : Entry do
  rule "issue without entry"
    port_valid & !NeedsEntry(port) & !LineBusy(port.line)
    & Credits(port) & VictimRoomFree() >= RoomNeeded(port)
  ==>
  var r : Request;
  begin
    r := port;
    port_valid := false;
    undefine port;
    Serve(r, false, e, 0);
  end;
end;

ruleset e : Entry; pick : Way do
  rule "reissue waiter"
    entries[e].phase = WAITING & !LineBusyBefore(entries[e].request.line, e)
    & Credits(entries[e].request) & SetHasRoom(entries[e].request)
    & VictimRoomFree() >= RoomNeeded(entries[e].request)
    & PickFits(entries[e].request, pick)
  ==>
  begin
    Serve(entries[e].request, true, e, pick);
  end;
end;

-- FILL PATH

ruleset e : Entry do
  rule "fill state write"
    entries[e].phase = FILLING & entries[e].filled
  ==>
  var w : Way;
  var s : Sector;
  var line : Line;
  var state : State;
  begin
    w := entries[e].way;
    s := entries[e].request.sector;
    line := entries[e].request.line;
    assert tags[w].reserved & tags[w].owner = e & tags[w].line = line "fill state write to a way the entry does not own";
    state := (entries[e].request.op = WRITE ? M : S);
    tags[w].state[s] := state;
    tags[w].reserved := false;
    undefine tags[w].owner;
    owed[line][s] := state = M;
    DropIfEmpty(w);
    if entries[e].victim_left > 0 then
      entries[e].phase := DRAINING;
      entries[e].filled := false;
      undefine entries[e].way;
      undefine entries[e].request;
    else
      FreeEntry(e);
    endif;
  end;
end;

-- UPPER-DIE CHANNELS

rule "channel command"
  channel.count > 0
==>
var c : Command;
var v : VictimSector;
var w : Way;
var s : Sector;
begin
  c := channel.item[0];
  Pop();
  w := c.way;
  s := c.sector;
  switch c.kind
  case HIT_READ:
    assert llc[c.id].phase = WAIT_HIT "hit data for a request that is not waiting for it";
    assert !isundefined(cells[w][s].line) "hit read of a sector never written";
    assert cells[w][s].line = c.line & cells[w][s].age = c.age "hit read returned stale data";
    undefine llc[c.id];
    llc[c.id].phase := IDLE;

  case VICTIM_READ:
    assert victims.reserved > 0 "victim read without reserved room";
    assert !isundefined(cells[w][s].line) "victim read of a sector never written";
    assert cells[w][s].line = c.line & cells[w][s].age = c.age "victim read found the sector overwritten";
    undefine v;
    v.line := c.line;
    v.sector := s;
    v.age := c.age;
    v.has_entry := c.has_entry;
    if c.has_entry then
      v.entry := c.entry;
    endif;
    victims.item[victims.count] := v;
    victims.count := victims.count + 1;
    victims.reserved := victims.reserved - 1;

  case FILL_WRITE:
    cells[w][s].line := c.line;
    cells[w][s].age := c.age;
  endswitch;
end;

-- VICTIM PORT

-- The rule is simply not taken while victim_ready is low.
rule "victim port"
  victims.count > 0
==>
var v : VictimSector;
begin
  v := victims.item[0];
  for k := 0 to VICTIM_ROOM - 2 do
    victims.item[k] := victims.item[k + 1];
  endfor;
  undefine victims.item[VICTIM_ROOM - 1];
  victims.count := victims.count - 1;
  assert owed[v.line][v.sector] "sector written back twice or never dirty";
  assert v.age = 0 "write-back carries stale data";
  owed[v.line][v.sector] := false;
  if v.has_entry then
    assert entries[v.entry].victim_left > 0 "write-back for an entry with none left";
    entries[v.entry].victim_left := entries[v.entry].victim_left - 1;
    if entries[v.entry].victim_left = 0 then
      undefine entries[v.entry].victim_line;
      if entries[v.entry].phase = DRAINING then
        FreeEntry(v.entry);
      endif;
    endif;
  endif;
end;

-- OWNERSHIP

invariant "one way per line"
  forall a : Way do
    forall b : Way do
      a = b | !tags[a].present | !tags[b].present | tags[a].line != tags[b].line
    endforall
  endforall;

invariant "a reserved way belongs to the filling entry of its line"
  forall w : Way do
    !tags[w].reserved
    | (entries[tags[w].owner].phase = FILLING & entries[tags[w].owner].way = w
       & entries[tags[w].owner].request.line = tags[w].line)
  endforall;

invariant "a filling entry holds its way"
  forall e : Entry do
    entries[e].phase != FILLING
    | (tags[entries[e].way].reserved & tags[entries[e].way].owner = e)
  endforall;

invariant "one entry fills a line at a time"
  forall a : Entry do
    forall b : Entry do
      a = b | entries[a].phase != FILLING | entries[b].phase != FILLING
      | entries[a].request.line != entries[b].request.line
    endforall
  endforall;

-- DATA

invariant "a dirty sector is still held"
  forall l : Line do
    forall s : Sector do
      !owed[l][s]
      | (exists w : Way do
           tags[w].present & tags[w].line = l & tags[w].state[s] = M
         endexists)
      | (exists k : 0..CHANNEL_DEPTH-1 do
           k < channel.count & channel.item[k].kind = VICTIM_READ
           & channel.item[k].line = l & channel.item[k].sector = s
         endexists)
      | (exists k : 0..VICTIM_ROOM-1 do
           k < victims.count & victims.item[k].line = l & victims.item[k].sector = s
         endexists)
    endforall
  endforall;


-- PROGRESS

liveness "every request is answered"
  forall i : Id do
    llc[i].phase = IDLE
  endforall;

liveness "every write-back leaves"
  victims.count = 0 & victims.reserved = 0
  & forall e : Entry do entries[e].phase = FREE endforall;
