-- Messages between the flow engine (core_clk) and the SRAM controller (clk125).
--
-- Two operations in flight read up to two colliding SRAM words, gather the
-- responses by tag and table epoch, and write one word back in S8 order.
-- Commands and responses cross in FIFOs, reads are limited by credits, and a
-- table reset can start on either side. Every rule is one atomic step of one
-- clock domain, so any latency of the crossing is covered.
--
-- Left out: FIFO pointer synchronization delay (the writer sees the true fill
-- level, so the response FIFO must be at least as deep as the credits plus
-- what can arrive while its read pointer crosses), epoch wrap (at most two
-- table resets per path against four epoch values), the forwarding buffer,
-- valid map and stash (pipeline.m) and the SRAM data path timing.

const
  OPS: 2;
  ADDRS: 2;
  CREDITS: 2;
  CMD_DEPTH: 2;
  RSP_DEPTH: 2;
  EPOCHS: 4;
  VALUES: 3;
  RESETS: 2;

  -- reset wiring
  GROUP_RESET: 0;
  SRAM_SIDE_ALONE: 1;
  CORE_SIDE_ALONE: 2;
  RESET_MODE: GROUP_RESET;

  -- deliberate faults, all false in the design
  IGNORE_EPOCH: false;
  STALE_RETURNS_CREDIT: false;
  POSTED_WRITES: false;

type
  Slot: 0..OPS-1;
  OpCount: 0..OPS;
  Addr: 0..ADDRS-1;
  Value: 0..VALUES-1;
  Epoch: 0..EPOCHS-1;
  Credit: 0..CREDITS;
  Instance: 0..1;
  ReadState: enum { NoRead, ToIssue, InFlight, Received };

  Operation: record
    active: boolean;
    reads: array [Addr] of ReadState;
  end;

  -- command and response share one message layout
  Message: record
    write: boolean;
    addr: Addr;
    slot: Slot;
    epoch: Epoch;
    data: Value;
    owner: Instance;  -- ghost: instance of the issuing operation
    expect: Value;    -- ghost: value of the last earlier write in command order
  end;

  CmdFifo: record
    count: 0..CMD_DEPTH;
    entry: array [0..CMD_DEPTH-1] of Message;
  end;

  RspFifo: record
    count: 0..RSP_DEPTH;
    entry: array [0..RSP_DEPTH-1] of Message;
  end;

var
  -- flow engine
  ops: array [Slot] of Operation;
  head: Slot;
  live: OpCount;
  credits: Credit;
  epoch: Epoch;
  core_reset: boolean;

  -- crossing
  cmd: CmdFifo;
  rsp: RspFifo;

  -- SRAM controller and SRAM
  pipe_valid: boolean;
  pipe: Message;
  parked_valid: boolean;
  parked: Message;
  mem: array [Addr] of Value;
  sram_reset: boolean;

  -- reset sequence
  resetting: boolean;
  joined: boolean;
  resets_left: 0..RESETS;

  -- ghosts
  instance: array [Slot] of Instance;
  ghost_mem: array [Addr] of Value;

-- FIFO helpers

procedure ClearCmd();
begin
  cmd.count := 0;
  for i: 0..CMD_DEPTH-1 do undefine cmd.entry[i]; end;
end;

procedure ClearRsp();
begin
  rsp.count := 0;
  for i: 0..RSP_DEPTH-1 do undefine rsp.entry[i]; end;
end;

function PopCmd(): Message;
var m: Message;
begin
  m := cmd.entry[0];
  for i: 1..CMD_DEPTH-1 do cmd.entry[i-1] := cmd.entry[i]; end;
  undefine cmd.entry[CMD_DEPTH-1];
  cmd.count := cmd.count - 1;
  return m;
end;

function PopRsp(): Message;
var m: Message;
begin
  m := rsp.entry[0];
  for i: 1..RSP_DEPTH-1 do rsp.entry[i-1] := rsp.entry[i]; end;
  undefine rsp.entry[RSP_DEPTH-1];
  rsp.count := rsp.count - 1;
  return m;
end;

-- A FIFO whose other side is in reset is full to its writer and empty to its reader.
function CmdWritable(): boolean;
begin
  return !sram_reset & cmd.count < CMD_DEPTH;
end;

function Nth(i: OpCount): Slot;
begin
  return (head + i) % OPS;
end;

-- resets

procedure FlushCrossing();
begin
  ClearCmd();
  ClearRsp();
  ghost_mem := mem;
end;

procedure CoreEnterReset();
begin
  core_reset := true;
  for s: Slot do
    ops[s].active := false;
    undefine ops[s].reads;
  end;
  head := 0;
  live := 0;
  credits := CREDITS;
  epoch := (epoch + 1) % EPOCHS;
end;

procedure SramEnterReset();
begin
  sram_reset := true;
  pipe_valid := false;
  undefine pipe;
  parked_valid := false;
  undefine parked;
end;

function Idle(): boolean;
begin
  return !resetting & !core_reset & !sram_reset & live = 0 & cmd.count = 0
       & rsp.count = 0 & !pipe_valid & !parked_valid;
end;

-- reads of the current epoch still owed a response
function Outstanding(): 0..CREDITS + CMD_DEPTH + RSP_DEPTH + 1;
var n: 0..CREDITS + CMD_DEPTH + RSP_DEPTH + 1;
begin
  n := 0;
  for i: 0..CMD_DEPTH-1 do
    if i < cmd.count then
      if !cmd.entry[i].write & cmd.entry[i].epoch = epoch then n := n + 1; end;
    end;
  end;
  if pipe_valid then
    if pipe.epoch = epoch then n := n + 1; end;
  end;
  for i: 0..RSP_DEPTH-1 do
    if i < rsp.count then
      if rsp.entry[i].epoch = epoch then n := n + 1; end;
    end;
  end;
  return n;
end;

startstate "power-up"
begin
  for s: Slot do
    ops[s].active := false;
    undefine ops[s].reads;
    instance[s] := 0;
  end;
  head := 0;
  live := 0;
  credits := CREDITS;
  epoch := 0;
  core_reset := false;
  ClearCmd();
  ClearRsp();
  pipe_valid := false;
  undefine pipe;
  parked_valid := false;
  undefine parked;
  for a: Addr do mem[a] := 0; ghost_mem[a] := 0; end;
  sram_reset := false;
  resetting := false;
  joined := false;
  resets_left := RESETS;
end;

-- S1 to S3: admit an operation with the set of slots its valid bits ask it to read

ruleset mask: 0..3 do
  rule "admit operation"
    !core_reset & live < OPS
  ==>
  var s: Slot;
  begin
    s := Nth(live);
    ops[s].active := true;
    for a: Addr do
      if ((mask >> a) & 1) = 1 then ops[s].reads[a] := ToIssue;
      else ops[s].reads[a] := NoRead; end;
    end;
    instance[s] := 1 - instance[s];
    live := live + 1;
  end;
end;

-- S4: reads leave in admission order, one per cycle, each against a credit

rule "issue read"
  !core_reset & credits > 0 & CmdWritable()
  & exists i: OpCount do i < live & exists a: Addr do ops[Nth(i)].reads[a] = ToIssue end end
==>
var s: Slot; a: Addr; found: boolean; m: Message;
begin
  found := false;
  for i: OpCount do
    if !found & i < live then
      for b: Addr do
        if !found & ops[Nth(i)].reads[b] = ToIssue then
          s := Nth(i); a := b; found := true;
        end;
      end;
    end;
  end;
  m.write := false;
  m.addr := a;
  m.slot := s;
  m.epoch := epoch;
  undefine m.data;
  m.owner := instance[s];
  m.expect := ghost_mem[a];
  cmd.entry[cmd.count] := m;
  cmd.count := cmd.count + 1;
  ops[s].reads[a] := InFlight;
  credits := credits - 1;
end;

-- S6: gather responses by tag, drop those of an older epoch

rule "receive response"
  !core_reset & !sram_reset & rsp.count > 0
==>
var m: Message;
begin
  m := PopRsp();
  if m.epoch != epoch & !IGNORE_EPOCH then
    if STALE_RETURNS_CREDIT then
      assert credits < CREDITS "credit returned twice";
      credits := credits + 1;
    end;
  else
    if !ops[m.slot].active then
      error "response for an idle operation slot";
    end;
    if ops[m.slot].reads[m.addr] != InFlight then
      error "response for a read that is not outstanding";
    end;
    assert m.owner = instance[m.slot] "response delivered to another operation";
    assert m.data = m.expect "read missed an earlier write in command order";
    ops[m.slot].reads[m.addr] := Received;
    assert credits < CREDITS "credit returned twice";
    credits := credits + 1;
  end;
end;

-- S8: the oldest operation writes back at most one word and retires

ruleset target: 0..ADDRS do
  rule "write back and retire"
    !core_reset & live > 0
    & ops[head].active
    & (forall a: Addr do ops[head].reads[a] = NoRead | ops[head].reads[a] = Received end)
    & (target = ADDRS | CmdWritable())
  ==>
  var m: Message;
  begin
    if target < ADDRS then
      m.write := true;
      m.addr := target;
      m.slot := head;
      m.epoch := epoch;
      m.data := head + 1;
      m.owner := instance[head];
      undefine m.expect;
      cmd.entry[cmd.count] := m;
      cmd.count := cmd.count + 1;
      ghost_mem[target] := head + 1;
    end;
    ops[head].active := false;
    undefine ops[head].reads;
    head := (head + 1) % OPS;
    live := live - 1;
  end;
end;

-- S5: the controller takes one command at a time in queue order

rule "execute command"
  !sram_reset & !core_reset & cmd.count > 0 & !pipe_valid
  & !(POSTED_WRITES & parked_valid & cmd.entry[0].write)
==>
var m: Message;
begin
  m := PopCmd();
  if m.write then
    if POSTED_WRITES then
      parked := m;
      parked_valid := true;
    else
      mem[m.addr] := m.data;
    end;
  else
    m.data := mem[m.addr];
    pipe := m;
    pipe_valid := true;
  end;
end;

rule "retire parked write"
  !sram_reset & parked_valid
==>
begin
  mem[parked.addr] := parked.data;
  parked_valid := false;
  undefine parked;
end;

-- read capture into the response FIFO, which has no ready

rule "push response"
  !sram_reset & pipe_valid
==>
begin
  if core_reset then
    -- full to the writer while the reader is in reset: the response is lost
  else
    if rsp.count = RSP_DEPTH then
      error "response FIFO overflow";
    end;
    rsp.entry[rsp.count] := pipe;
    rsp.count := rsp.count + 1;
  end;
  pipe_valid := false;
  undefine pipe;
end;

-- table reset

rule "table reset starts in core_clk"
  !resetting & resets_left > 0 & RESET_MODE != SRAM_SIDE_ALONE
==>
begin
  resets_left := resets_left - 1;
  resetting := true;
  CoreEnterReset();
end;

rule "table reset starts in clk125"
  !resetting & resets_left > 0 & RESET_MODE != CORE_SIDE_ALONE
==>
begin
  resets_left := resets_left - 1;
  resetting := true;
  SramEnterReset();
  if RESET_MODE = SRAM_SIDE_ALONE then
    FlushCrossing();
  end;
end;

rule "core_clk joins the table reset"
  RESET_MODE = GROUP_RESET & resetting & !joined & !core_reset
==>
begin
  CoreEnterReset();
  joined := true;
  FlushCrossing();
end;

rule "clk125 joins the table reset"
  RESET_MODE = GROUP_RESET & resetting & !joined & !sram_reset
==>
begin
  SramEnterReset();
  joined := true;
  FlushCrossing();
end;

rule "core_clk leaves reset"
  core_reset & (joined | RESET_MODE != GROUP_RESET)
==>
begin
  core_reset := false;
  if !sram_reset then resetting := false; joined := false; end;
end;

rule "clk125 leaves reset"
  sram_reset & (joined | RESET_MODE != GROUP_RESET)
==>
begin
  sram_reset := false;
  if !core_reset then resetting := false; joined := false; end;
end;

-- properties

invariant "credits match the reads of this epoch in flight"
  (resetting | core_reset | sram_reset) | credits + Outstanding() = CREDITS;

invariant "idle table holds the last write of every word"
  !Idle() | mem = ghost_mem;

liveness "every operation retires and the table returns to idle"
  Idle() & credits = CREDITS;
