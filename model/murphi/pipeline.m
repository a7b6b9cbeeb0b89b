-- Flow engine S3 to S9, cycle by cycle, with the valid map, forwarding buffer and stash.
--
-- One rule is one core cycle: S3 admits an op and samples the valid map, the
-- stash and its S3 mark, S8 retires the oldest op, then S4 issues the reads of
-- the op admitted one cycle earlier, behind the S8 write of the same cycle. The
-- command queue is in order (sram_messages.m checks that), so a read returns
-- the last word enqueued before it. Two buckets of two slots hold one tracked
-- flow and filler entries of other flows, with three ops in flight.
--
-- Cut down to finish within five minutes (two scrubs per path took 7.5 min):
-- one scrub, one flush and two inserts from other ports per path, a one-entry
-- stash, one move per displaced entry and two insert-queue reservations. Moves
-- wait in a queue of their own and may be admitted in any cycle, and an insert
-- is admitted only while the stash entries in use and the inserts in flight
-- leave an entry free, as S1 does. The
-- retired valid-map copy is only a flag that says it is still being cleared,
-- and the S3 generation compare is modelled by zeroing the S3 bits of every op
-- in flight at the flip. Left out: window failures and tag aliasing (every tag
-- match passes), entry ages (victims and scrubbed slots are chosen freely), S4
-- spreading its reads over several cycles, the S7/S8 loop length (S8 may
-- retire an op every cycle) and the table reset. Deadlock is found as a
-- stuttering state, and leaks by the reservation and stash invariants.

const
  FLOWS: 1;
  FILLER: FLOWS;
  STALE: FLOWS + 1;
  STASH: 1;
  INFLIGHT: 3;
  QUEUE: 2;
  MOVE_SLOTS: 2;
  MOVE_LIMIT: 1;
  VERSIONS: 2;
  FB_DEPTH: 6;
  LATE_DEPTH: 3;
  FLUSHES: 1;
  SCRUBS: 1;
  OTHER_INSERTS: 2;

  -- S3 choices: nothing, a lookup per flow, the insert queue, a scrub per bucket, a
  -- flush, the move queue
  NO_ADMIT: 0;
  QUEUE_HEAD: FLOWS + 1;
  SCRUB_ADMIT: FLOWS + 2;
  FLUSH_ADMIT: FLOWS + 4;
  MOVE_ADMIT: FLOWS + 5;
  NOWHERE: 4 + STASH;

  -- Deliberate faults, all off in the design. LATE_WRITE_CYCLES delays the S8
  -- write into the command queue by that many cycles, behind the S4 reads.
  MERGE_IGNORES_FB: false;
  STASH_READ_AT_S3: false;
  LATE_WRITE_CYCLES: 0;
  MARK_AT_S4: false;
  NO_RESERVATION: false;
  FLUSH_BUSY_AT_S8: false;
  MERGE_ANY_ORDER: false;
  FLUSH_KEEPS_STASH: false;
  NO_STASH_ROOM: false;

type
  Addr: 0..3;
  Bucket: 0..1;
  FlowId: 0..STALE;
  Version: 0..VERSIONS-1;
  Position: 0..INFLIGHT-1;
  Depth: 0..INFLIGHT;
  StashIndex: 0..STASH-1;
  Mark: 0..FB_DEPTH;

  Entry: record
    flow: FlowId;
    version: Version;
  end;

  Kind: enum { Lookup, Insert, Move, Scrub, Flush };
  Stage: enum { AtS3, AtS4, Issued };
  AdmitChoice: 0..MOVE_ADMIT;

  Operation: record
    kind: Kind;
    flow: FlowId;
    index: StashIndex;
    bucket: Bucket;
    holds: boolean;
    stage: Stage;
    seen_valid: array [Addr] of boolean;
    mark: Mark;
    read: array [Addr] of Entry;
    seen_stash: array [StashIndex] of boolean;
  end;

  ForwardEntry: record
    addr: Addr;
    valid: boolean;
    data: Entry;
  end;

  StashEntry: record
    valid: boolean;
    data: Entry;
    origin: Bucket;
    moves: 0..MOVE_LIMIT;
  end;

  Request: record
    flow: FlowId;
  end;

  LateWrite: record
    addr: Addr;
    data: Entry;
    wait: 0..LATE_WRITE_CYCLES;
  end;

var
  -- operations between S3 and S8, oldest first
  ops: array [Position] of Operation;
  live: Depth;

  -- forwarding buffer, oldest first
  fb: array [0..FB_DEPTH-1] of ForwardEntry;
  fb_count: Mark;

  -- table state
  sram: array [Addr] of Entry;
  valid_map: array [Addr] of boolean;
  clearing: boolean;
  stash: array [StashIndex] of StashEntry;
  late: array [0..LATE_DEPTH-1] of LateWrite;
  late_count: 0..LATE_DEPTH;

  -- S9 and cookie verifier: a miss with a valid cookie on its way to the insert queue
  s9_valid: boolean;
  s9_flow: FlowId;
  s9_holds: boolean;
  queue: array [0..QUEUE-1] of Request;
  queue_count: 0..QUEUE;
  held: 0..QUEUE;
  moves: array [0..MOVE_SLOTS-1] of StashIndex;
  move_count: 0..MOVE_SLOTS;

  -- event budgets per path
  flushes_left: 0..FLUSHES;
  scrubs_left: 0..SCRUBS;
  others_left: 0..OTHER_INSERTS;

  -- ghosts
  table_valid: array [Addr] of boolean;
  table: array [Addr] of Entry;
  present: array [FlowId] of boolean;
  last: array [FlowId] of Version;

-- helpers

function BucketOf(a: Addr): Bucket;
begin
  return a / 2;
end;

function Tracked(e: Entry): boolean;
begin
  return e.flow < FLOWS;
end;

procedure Forget(e: Entry);
begin
  if Tracked(e) then
    present[e.flow] := false;
    undefine last[e.flow];
  end;
end;

procedure Enqueue(flow: FlowId);
begin
  assert queue_count < QUEUE "insert queue overflow";
  queue[queue_count].flow := flow;
  queue_count := queue_count + 1;
end;

procedure Dequeue();
begin
  for i: 1..QUEUE-1 do queue[i-1] := queue[i]; end;
  undefine queue[QUEUE-1];
  queue_count := queue_count - 1;
end;

procedure EnqueueMove(index: StashIndex);
begin
  assert move_count < MOVE_SLOTS "move queue overflow";
  moves[move_count] := index;
  move_count := move_count + 1;
end;

procedure DequeueMove();
begin
  for i: 1..MOVE_SLOTS-1 do
    if i < move_count then moves[i-1] := moves[i]; else undefine moves[i-1]; end;
  end;
  undefine moves[MOVE_SLOTS-1];
  move_count := move_count - 1;
end;

procedure Release();
begin
  assert held > 0 "reservation released twice";
  held := held - 1;
end;

-- The SRAM keeps a cleared slot's word, and no correct merge uses it, so every
-- such word is folded into one stale value to keep equivalent states together.
procedure Stale(a: Addr);
begin
  sram[a].flow := STALE;
  sram[a].version := 0;
end;

-- S8 slot change: SRAM write, valid-map write and forwarding entry in one cycle

procedure ChangeSlot(a: Addr; valid: boolean; data: Entry; write: boolean);
begin
  assert fb_count < FB_DEPTH "forwarding buffer overflow";
  fb[fb_count].addr := a;
  fb[fb_count].valid := valid;
  if valid then fb[fb_count].data := data; else undefine fb[fb_count].data; end;
  fb_count := fb_count + 1;

  -- Every op in flight now merges this entry for slot a, so its own S3 bit and
  -- read of that slot no longer matter and are dropped.
  if !MERGE_IGNORES_FB & !MARK_AT_S4 then
    for q: Position do
      if q < live then
        ops[q].seen_valid[a] := false;
        undefine ops[q].read[a];
      end;
    end;
  end;

  valid_map[a] := valid;
  table_valid[a] := valid;
  if valid then table[a] := data; else undefine table[a]; end;
  if !valid then Stale(a); end;

  if write then
    if LATE_WRITE_CYCLES = 0 then
      sram[a] := data;
    else
      assert late_count < LATE_DEPTH "late write register overflow";
      late[late_count].addr := a;
      late[late_count].data := data;
      late[late_count].wait := LATE_WRITE_CYCLES;
      late_count := late_count + 1;
    end;
  end;
end;

-- drop forwarding entries older than every mark still in use

procedure TrimForwarding();
var oldest: Mark;
begin
  oldest := fb_count;
  for p: Position do
    if p < live then
      if !(MARK_AT_S4 & ops[p].stage != Issued) then
        if ops[p].mark < oldest then oldest := ops[p].mark; end;
      end;
    end;
  end;
  for i: 0..FB_DEPTH-1 do
    if i + oldest < fb_count then
      fb[i] := fb[i + oldest];
    end;
  end;
  for i: 0..FB_DEPTH-1 do
    if i >= fb_count - oldest then undefine fb[i]; end;
  end;
  fb_count := fb_count - oldest;
  for p: Position do
    if p < live then
      if !(MARK_AT_S4 & ops[p].stage != Issued) then
        ops[p].mark := ops[p].mark - oldest;
      end;
    end;
  end;
end;

-- S4 reads of this cycle, then writes that were held back

procedure EndOfS8();
var n: 0..LATE_DEPTH;
begin
  for p: Position do
    if p < live then
      if ops[p].stage = AtS4 then
        ops[p].stage := Issued;
        if MARK_AT_S4 then ops[p].mark := fb_count; end;
        for a: Addr do
          if ops[p].seen_valid[a] then ops[p].read[a] := sram[a]; end;
        end;
      elsif ops[p].stage = AtS3 then
        ops[p].stage := AtS4;
      end;
    end;
  end;

  if LATE_WRITE_CYCLES > 0 then
    n := 0;
    for i: 0..LATE_DEPTH-1 do
      if i < late_count then
        if late[i].wait = 0 then
          sram[late[i].addr] := late[i].data;
        else
          late[n] := late[i];
          late[n].wait := late[i].wait - 1;
          n := n + 1;
        end;
      end;
    end;
    for i: 0..LATE_DEPTH-1 do
      if i >= n then undefine late[i]; end;
    end;
    late_count := n;
  end;

  -- S9 passes a valid cookie on to the insert queue
  if s9_valid & (!NO_RESERVATION | held < QUEUE) then
    if NO_RESERVATION then held := held + 1; end;
    Enqueue(s9_flow);
    s9_valid := false;
    undefine s9_flow;
    undefine s9_holds;
  end;

end;

-- S7 merge of one slot: newest forwarding entry at or after the S3 mark, else S3 and SRAM

function MergedValid(p: Position; a: Addr): boolean;
var v: boolean;
begin
  v := ops[p].seen_valid[a];
  if !MERGE_IGNORES_FB then
    for i: 0..FB_DEPTH-1 do
      if i < fb_count & i >= ops[p].mark then
        if fb[i].addr = a then v := fb[i].valid; end;
      end;
    end;
  end;
  return v;
end;

function MergedData(p: Position; a: Addr): Entry;
var e: Entry; forwarded: boolean;
begin
  forwarded := false;
  if !MERGE_IGNORES_FB then
    for i: 0..FB_DEPTH-1 do
      if i < fb_count & i >= ops[p].mark then
        if fb[i].addr = a & fb[i].valid then e := fb[i].data; forwarded := true; end;
      end;
    end;
  end;
  if !forwarded then e := ops[p].read[a]; end;
  return e;
end;

function StashVisible(p: Position; i: StashIndex): boolean;
begin
  if STASH_READ_AT_S3 then
    return ops[p].seen_stash[i] & stash[i].valid;
  else
    return stash[i].valid;
  end;
end;

-- every merged slot must equal the table as left by the last S8

procedure CheckMerge(p: Position);
begin
  for a: Addr do
    assert MergedValid(p, a) = table_valid[a] "merge saw a stale valid bit";
    if table_valid[a] then
      assert MergedData(p, a) = table[a] "merge saw stale slot data";
    end;
  end;
end;

-- lookup part of LOOKUP and INSERT: where the flow is (0..3 slot, 4+i stash, NOWHERE)

function Locate(p: Position): 0..NOWHERE;
var flow: FlowId; places: 0..NOWHERE; where: 0..NOWHERE; e: Entry;
begin
  flow := ops[p].flow;
  places := 0;
  where := NOWHERE;
  if flow = FILLER then return NOWHERE; end;

  for a: Addr do
    if MergedValid(p, a) then
      e := MergedData(p, a);
      if e.flow = flow then
        places := places + 1;
        if where = NOWHERE then where := a; end;
      end;
    end;
  end;
  for i: StashIndex do
    if StashVisible(p, i) then
      if stash[i].data.flow = flow then
        places := places + 1;
        if where = NOWHERE then where := 4 + i; end;
      end;
    end;
  end;

  assert places <= 1 "flow held in two places";
  if where = NOWHERE then
    assert !present[flow] "lookup missed a flow that is in the table";
  else
    assert present[flow] "lookup found a flow that is not in the table";
    if where < 4 then
      e := MergedData(p, where);
    else
      e := stash[where - 4].data;
    end;
    assert e.version = last[flow] "lookup missed an earlier update of its flow";
  end;
  return where;
end;

procedure Update(p: Position; where: 0..NOWHERE);
var e: Entry;
begin
  if where < 4 then
    e := MergedData(p, where);
    e.version := (e.version + 1) % VERSIONS;
    ChangeSlot(where, true, e, true);
  else
    e := stash[where - 4].data;
    e.version := (e.version + 1) % VERSIONS;
    stash[where - 4].data := e;
  end;
  last[e.flow] := e.version;
end;

function FirstFree(p: Position; first: Addr; final: Addr): 0..4;
var found: 0..4;
begin
  found := 4;
  for a: Addr do
    if found = 4 & a >= first & a <= final then
      if !MergedValid(p, a) then found := a; end;
    end;
  end;
  return found;
end;

function FreeStash(): 0..STASH;
var found: 0..STASH;
begin
  found := STASH;
  for i: StashIndex do
    if found = STASH & !stash[i].valid then found := i; end;
  end;
  return found;
end;

function Oldest(p: Position): boolean;
begin
  if !MERGE_ANY_ORDER then return p = 0; end;
  return ops[p].stage = Issued;
end;

-- retire the op at position p and check its flow order

procedure Retire(p: Position);
begin
  if ops[p].kind = Lookup | ops[p].kind = Insert then
    for q: Position do
      if q < p then
        assert !((ops[q].kind = Lookup | ops[q].kind = Insert) & ops[q].flow = ops[p].flow)
          "S8 order differs from admission order within a flow";
      end;
    end;
  end;
  for q: Position do
    if q >= p & q + 1 < live then ops[q] := ops[q + 1]; end;
  end;
  undefine ops[live - 1];
  live := live - 1;
  TrimForwarding();
end;

ruleset fillers: 0..4 do
  startstate "table with filler entries"
  begin
    for p: Position do undefine ops[p]; end;
    live := 0;
    for i: 0..FB_DEPTH-1 do undefine fb[i]; end;
    fb_count := 0;
    clearing := false;
    flushes_left := FLUSHES;
    scrubs_left := SCRUBS;
    others_left := OTHER_INSERTS;
    for a: Addr do
      valid_map[a] := a < fillers;
      table_valid[a] := a < fillers;
      if a < fillers then
        table[a].flow := FILLER;
        table[a].version := 0;
        sram[a] := table[a];
      else
        undefine table[a];
        Stale(a);
      end;
    end;
    for i: StashIndex do
      stash[i].valid := false;
      undefine stash[i].data;
      undefine stash[i].origin;
      undefine stash[i].moves;
    end;
    for i: 0..LATE_DEPTH-1 do undefine late[i]; end;
    late_count := 0;
    s9_valid := false;
    undefine s9_flow;
    undefine s9_holds;
    for i: 0..QUEUE-1 do undefine queue[i]; end;
    queue_count := 0;
    held := 0;
    for i: 0..MOVE_SLOTS-1 do undefine moves[i]; end;
    move_count := 0;
    for f: FlowId do
      present[f] := false;
      undefine last[f];
    end;
  end;
end;

function FlushInFlight(): boolean;
begin
  return exists p: Position do p < live & ops[p].kind = Flush end;
end;

function Holders(): 0..INFLIGHT + 2;
var n: 0..INFLIGHT + 2;
begin
  n := 0;
  for p: Position do
    if p < live then
      if ops[p].holds then n := n + 1; end;
    end;
  end;
  if s9_valid then
    if s9_holds then n := n + 1; end;
  end;
  return n;
end;

function Ready(p: Position): boolean;
begin
  return p < live & ops[p].stage = Issued & !s9_valid & Oldest(p);
end;

-- One rule is one core cycle: S3 admits at most one op, S8 retires at most one,
-- then S4 issues the reads of the op admitted in the cycle before.

-- S1 to S3: admission, valid-map read and S3 mark

procedure Admit(kind: Kind; flow: FlowId; index: StashIndex; bucket: Bucket; holds: boolean);
begin
  assert live < INFLIGHT "credit limit exceeded";
  alias o: ops[live] do
    o.kind := kind;
    o.flow := flow;
    o.index := index;
    o.bucket := bucket;
    if kind != Lookup & kind != Insert then undefine o.flow; end;
    if kind != Move then undefine o.index; end;
    if kind != Scrub then undefine o.bucket; end;
    o.holds := holds;
    o.stage := AtS3;
    for a: Addr do o.seen_valid[a] := valid_map[a]; end;
    if MARK_AT_S4 then undefine o.mark; else o.mark := fb_count; end;
    undefine o.read;
    for i: StashIndex do
      if STASH_READ_AT_S3 then o.seen_stash[i] := stash[i].valid; else undefine o.seen_stash[i]; end;
    end;
  end;
  live := live + 1;
end;

-- stash entries in use and inserts between S3 and S8
function StashClaims(): 0..STASH + INFLIGHT;
var n: 0..STASH + INFLIGHT;
begin
  n := 0;
  for i: StashIndex do
    if stash[i].valid then n := n + 1; end;
  end;
  for p: Position do
    if p < live then
      if ops[p].kind = Insert then n := n + 1; end;
    end;
  end;
  return n;
end;

function CanAdmit(choice: AdmitChoice): boolean;
begin
  if choice = NO_ADMIT then return true; end;
  if live = INFLIGHT then return false; end;
  if choice < QUEUE_HEAD then return NO_RESERVATION | held < QUEUE; end;
  if choice = QUEUE_HEAD then return queue_count > 0 & (NO_STASH_ROOM | StashClaims() < STASH); end;
  if choice = MOVE_ADMIT then return move_count > 0; end;
  if choice = FLUSH_ADMIT then
    return !clearing & (FLUSH_BUSY_AT_S8 | !FlushInFlight()) & flushes_left > 0;
  end;
  return scrubs_left > 0;
end;

procedure AdmitOne(choice: AdmitChoice);
begin
  if choice = NO_ADMIT then
  elsif choice < QUEUE_HEAD then
    if NO_RESERVATION then
      Admit(Lookup, choice - 1, 0, 0, false);
    else
      held := held + 1;
      Admit(Lookup, choice - 1, 0, 0, true);
    end;
  elsif choice = QUEUE_HEAD then
    Admit(Insert, queue[0].flow, 0, 0, true);
    Dequeue();
  elsif choice = MOVE_ADMIT then
    Admit(Move, 0, moves[0], 0, false);
    DequeueMove();
  elsif choice = FLUSH_ADMIT then
    flushes_left := flushes_left - 1;
    Admit(Flush, 0, 0, 0, false);
  else
    scrubs_left := scrubs_left - 1;
    Admit(Scrub, 0, 0, choice - SCRUB_ADMIT, false);
  end;
end;

ruleset admit: AdmitChoice do
ruleset p: Position do
  ruleset cookie: boolean do
  rule "S8 lookup"
    Ready(p) & ops[p].kind = Lookup & CanAdmit(admit)
  ==>
  var where: 0..NOWHERE;
  begin
    AdmitOne(admit);
    where := Locate(p);
    CheckMerge(p);
    if where = NOWHERE then
      if cookie then
        s9_valid := true;
        s9_flow := ops[p].flow;
        s9_holds := ops[p].holds;
      elsif ops[p].holds then
        Release();
      end;
    else
      Update(p, where);
      if ops[p].holds then Release(); end;
    end;
    Retire(p);
    EndOfS8();
  end;
  end;

  -- With no tags the model cannot tell a closed pair, so an insert into four taken
  -- slots may either evict its victim at once or displace it into the stash.
  ruleset victim: Addr; closed: boolean do
    rule "S8 insert"
      Ready(p) & ops[p].kind = Insert & CanAdmit(admit)
    ==>
    var where: 0..NOWHERE; free: 0..4; index: 0..STASH; fresh: Entry; old: Entry;
    begin
    AdmitOne(admit);
      where := Locate(p);
      CheckMerge(p);
      if where != NOWHERE then
        Update(p, where);
        Release();
      else
        fresh.flow := ops[p].flow;
        fresh.version := 0;
        free := FirstFree(p, 0, 3);
        index := FreeStash();
        if free < 4 then
          ChangeSlot(free, true, fresh, true);
          Release();
        elsif closed then
          Forget(MergedData(p, victim));
          Release();
          ChangeSlot(victim, true, fresh, true);
        else
          old := MergedData(p, victim);
          assert index < STASH "insert found the stash full";
          stash[index].valid := true;
          stash[index].data := old;
          stash[index].origin := BucketOf(victim);
          stash[index].moves := 0;
          EnqueueMove(index);
          Release();
          ChangeSlot(victim, true, fresh, true);
        end;
        if Tracked(fresh) then
          present[fresh.flow] := true;
          last[fresh.flow] := 0;
        end;
      end;
      Retire(p);
      EndOfS8();
    end;
  end;

  ruleset choice: 0..2 do
    rule "S8 move"
      Ready(p) & ops[p].kind = Move & CanAdmit(admit)
    ==>
    var index: StashIndex; target: Bucket; free: 0..4; slot: Addr; moving: Entry; old: Entry;
    begin
    AdmitOne(admit);
      CheckMerge(p);
      index := ops[p].index;
      if stash[index].valid then
        moving := stash[index].data;
        target := 1 - stash[index].origin;
        free := FirstFree(p, 2 * target, 2 * target + 1);
        slot := 2 * target + (choice % 2);
        if free < 4 then
          ChangeSlot(free, true, moving, true);
          stash[index].valid := false;
          undefine stash[index].data;
          undefine stash[index].origin;
          undefine stash[index].moves;
        elsif stash[index].moves < MOVE_LIMIT then
          old := MergedData(p, slot);
          stash[index].data := old;
          stash[index].origin := target;
          stash[index].moves := stash[index].moves + 1;
          ChangeSlot(slot, true, moving, true);
          EnqueueMove(index);
        else
          if choice = 2 then
            Forget(moving);
          else
            old := MergedData(p, slot);
            Forget(old);
            ChangeSlot(slot, true, moving, true);
          end;
          stash[index].valid := false;
          undefine stash[index].data;
          undefine stash[index].origin;
          undefine stash[index].moves;
        end;
      end;
      Retire(p);
      EndOfS8();
    end;
  end;

  ruleset mask: 1..3 do
    rule "S8 scrub"
      Ready(p) & ops[p].kind = Scrub & CanAdmit(admit)
    ==>
    var a: Addr;
    begin
    AdmitOne(admit);
      CheckMerge(p);
      for s: 0..1 do
        a := 2 * ops[p].bucket + s;
        if ((mask >> s) & 1) = 1 & MergedValid(p, a) then
          Forget(MergedData(p, a));
          ChangeSlot(a, false, table[a], false);
        end;
      end;
      Retire(p);
      EndOfS8();
    end;
  end;

  rule "S8 flush"
    Ready(p) & ops[p].kind = Flush & CanAdmit(admit)
  ==>
  begin
    AdmitOne(admit);
    CheckMerge(p);
    assert !clearing "flush made a copy live before it was cleared";
    for a: Addr do valid_map[a] := false; end;
    clearing := true;
    for i: 0..FB_DEPTH-1 do undefine fb[i]; end;
    fb_count := 0;
    for q: Position do
      if q < live & q != p then
        if !(MARK_AT_S4 & ops[q].stage != Issued) then ops[q].mark := 0; end;
        -- the S3 bits of an op from before the flip count as 0
        for a: Addr do ops[q].seen_valid[a] := false; end;
        undefine ops[q].read;
      end;
    end;
    if !FLUSH_KEEPS_STASH then
      for i: StashIndex do
        stash[i].valid := false;
        undefine stash[i].data;
        undefine stash[i].origin;
        undefine stash[i].moves;
      end;
    end;
    for a: Addr do
      table_valid[a] := false;
      undefine table[a];
      Stale(a);
    end;
    for f: FlowId do
      present[f] := false;
      undefine last[f];
    end;
    Retire(p);
    EndOfS8();
  end;
end;

rule "S8 bubble"
  CanAdmit(admit)
==>
begin
  AdmitOne(admit);
  EndOfS8();
end;
end;

-- background: retired copy clear and inserts from other ports

rule "retired copy cleared"
  clearing
==>
begin
  clearing := false;
end;

rule "another flow's cookie queues an insert"
  held < QUEUE & others_left > 0
==>
begin
  others_left := others_left - 1;
  held := held + 1;
  Enqueue(FILLER);
end;

-- properties

function Idle(): boolean;
begin
  return live = 0 & !s9_valid & queue_count = 0 & move_count = 0 & !clearing
       & late_count = 0 & held = 0 & (forall i: StashIndex do !stash[i].valid end);
end;

function Places(f: FlowId): 0..4 + STASH;
var n: 0..4 + STASH;
begin
  n := 0;
  for a: Addr do
    if table_valid[a] then
      if table[a].flow = f then n := n + 1; end;
    end;
  end;
  for i: StashIndex do
    if stash[i].valid then
      if stash[i].data.flow = f then n := n + 1; end;
    end;
  end;
  return n;
end;

invariant "every tracked flow is in exactly one place, or none once removed"
  forall f: 0..FLOWS-1 do
    Places(f) = (present[f] ? 1 : 0)
  end;

invariant "live valid-map copy matches the table"
  forall a: Addr do valid_map[a] = table_valid[a] end;

invariant "SRAM holds every valid slot once writes drain"
  late_count > 0 | forall a: Addr do !table_valid[a] | sram[a] = table[a] end;

invariant "insert-queue reservations add up"
  NO_RESERVATION | held = queue_count + Holders();

-- A displaced entry always has a MOVE waiting for it, so the stash drains.
function MovePending(i: StashIndex): boolean;
begin
  return (exists q: 0..MOVE_SLOTS-1 do q < move_count & moves[q] = i end)
       | (exists p: Position do p < live & ops[p].kind = Move & ops[p].index = i end);
end;

invariant "every stash entry has a move pending"
  forall i: StashIndex do !stash[i].valid | MovePending(i) end;

invariant "the stash has an entry for every insert in flight"
  NO_STASH_ROOM | StashClaims() <= STASH;
