-- SIZES
const
  -- One sector and three entries, so that a chain holds three commands and the
  -- scan's copies decide. make model runs both sizes.
  CHAIN_OF_THREE : false;
  -- Both sectors with a record stored beforehand, three entries and five READs,
  -- so that a ready READ can wait while a lower entry is picked twice.
  READ_PICK : false;
  -- One storage reset a run, while a map read is out, with two commands.
  STORAGE_RESET : false;
  -- A fill list of one slot, so that a miss fills it and the start of an
  -- operation of the other sector is held.
  ONE_FILL : false;
  -- The two-sector runs of two entries and three commands are checked in two
  -- halves, by the sector of the first command, because as one run each takes
  -- more than five minutes. Together the halves reach every state of the whole.
  FIRST_ON_SECTOR_ONE : false;
  SPLIT   : !(CHAIN_OF_THREE | READ_PICK | STORAGE_RESET);
  SECTORS : CHAIN_OF_THREE ? 1 : 2;   -- sector s has its map entry on channel s
  ENTRIES : (CHAIN_OF_THREE | READ_PICK) ? 3 : 2;   -- command table
  CMDS    : READ_PICK ? 5 : (STORAGE_RESET ? 2 : 3);   -- commands that arrive in one run
  FILLS   : ONE_FILL ? 1 : 2;   -- fill list
  MAXG    : 2;       -- granules a record
  PER_CHANNEL : 4;   -- granules a channel, enough that no write is refused
  QDEPTH  : 2;       -- map requests queued on a channel
  SETTLE  : 3;       -- cycles the dispatcher and the completion stage wait after acting

  -- Each switch breaks one rule of the models note. make model sets them one
  -- at a time and requires the checks to fail.
  BREAK_TRIM_UNORDERED  : false;
  BREAK_OLD_ENTRY_EARLY : false;
  BREAK_READ_NO_WAIT    : false;
  BREAK_SHORT_SETTLE    : false;
  BREAK_POP_AT_INTAKE   : false;
  BREAK_EARLY_INTAKE    : false;
  BREAK_NO_COPIES       : false;
  BREAK_NO_LIST_CHECK   : false;
  BREAK_RESUME_NO_DECODER : false;
  BREAK_LOWEST_READ_PICK : false;
  BREAK_RESET_KEEPS_LIST : false;
  BREAK_NO_PRIORITY     : false;
  BREAK_NO_SLOT_GATE    : false;

-- TYPES
type
  Sector  : 0..SECTORS-1;
  Slot    : 0..ENTRIES-1;
  Fill    : 0..FILLS-1;
  Channel : 0..1;
  Engine  : 0..1;
  Granule : 0..2*PER_CHANNEL-1;    -- channel is g div PER_CHANNEL
  Value   : 0..CMDS;               -- 0 unwritten, else the arrival number of a write
  Order   : 0..CMDS;
  Wait    : 0..SETTLE;
  Op      : enum { WRITE, READ, TRIM };
  Owner   : enum { FREE, HELD, MAPPED };

  -- table states of the RTL (C_CMP and so on)
  Phase   : enum { CMP, READY, COMMIT, RWAIT, RBUSY, DONE };

  -- storage unit stages, one operation at a time
  Unit    : enum { U_IDLE, U_LOOKUP, U_READ, U_COMMIT, U_FREE, U_ALLOC, U_FENCE, U_DRAIN };
  Job     : enum { J_READ, J_COMMIT };
  EState  : enum { E_IDLE, E_COMPRESS, E_FULL, E_WRITING, E_WRITTEN };
  CState  : enum { C_PICK, C_LOAD, C_PUSH, C_SETTLE };

  MapEntry : record
    stored : boolean;
    count  : 0..MAXG;
    g      : array [0..MAXG-1] of Granule;
  end;

  Entry : record
    valid     : boolean;
    op        : Op;
    sector    : Sector;
    order     : 1..CMDS;
    size      : 1..MAXG;                 -- WRITE, granules of its record
    phase     : Phase;
    committed : boolean;
    fetched   : boolean;
    waiting   : boolean;                 -- for a map fill, ready for no pick
    priority  : boolean;                 -- released waiter, picked ahead of the rotation
    ahead_valid : boolean;               -- chain of the sector, newest earlier command
    ahead     : Slot;
    tail      : boolean;                 -- newest command of its sector
    copy_commit : boolean;               -- summaries of the command ahead, copied by the scan
    copy_read   : boolean;
    copy_push   : boolean;
    expect    : Value;                   -- READ, the data it must return
    early     : MapEntry;                -- only with BREAK_OLD_ENTRY_EARLY
  end;

  -- A table event is decided by a stage in one cycle and reaches the table in the next.
  Event : record
    valid : boolean;
    idx   : Slot;
  end;

  Request : record
    write : boolean;
    entry : MapEntry;     -- map write
    fill  : Fill;         -- map read
  end;

  FillSlot : record
    valid   : boolean;
    landed  : boolean;
    sector  : Sector;
    owner   : Slot;                      -- entry of the operation that missed
    job     : Job;                       -- what the owner resumes with
    engine  : Engine;                    -- a commit's hold
    waiters : array [Slot] of boolean;
    data    : MapEntry;                  -- landed entry, in the slot's bank area
  end;

  Held : record
    valid : boolean;
    idx   : Slot;
    size  : 1..MAXG;
    g     : array [0..MAXG-1] of Granule;
  end;

  Stack : record
    buffer  : 0..1;                      -- on-chip buffer of one granule
    top     : Granule;
    depth   : 0..PER_CHANNEL;            -- stacked in SDRAM
    stacked : array [0..PER_CHANNEL-1] of Granule;
    fresh   : 0..PER_CHANNEL;            -- high-water pointer
    refill  : boolean;
  end;

  Pick : record
    valid  : boolean;
    idx    : Slot;
    marked : boolean;                    -- taken for its priority mark
  end;

  State : record
    table     : array [Slot] of Entry;
    arrived   : Order;

    -- intake: command register and chain register
    i1_valid  : boolean;
    i1_op     : Op;
    i1_sector : Sector;
    i1_size   : 1..MAXG;
    i1_match  : array [Slot] of boolean; -- only with BREAK_EARLY_INTAKE, sector compare at arrival
    i2_valid  : boolean;
    i2_idx    : Slot;
    i2_ahead_valid : boolean;
    i2_ahead  : Slot;
    i2_op     : Op;                      -- only with BREAK_EARLY_INTAKE, the command itself
    i2_sector : Sector;
    i2_size   : 1..MAXG;

    -- table events
    ev_rbusy  : Event;                   -- storage unit: read started
    ev_commit : Event;                   -- storage unit: map write queued
    ev_finish : Event;                   -- storage unit: read of no record
    ev_written : array [Engine] of Event;
    ev_fetched : Event;
    ev_decoded : Event;
    ev_mapdone : Event;
    ev_pop     : Event;
    ev_wait    : Event;                  -- storage unit: waiting set
    ev_clear   : array [Slot] of boolean; -- storage unit: waiting cleared at a fill's release
    ev_mark    : array [Slot] of boolean; -- storage unit: priority set for the waiters
    ev_unmark  : Event;                  -- storage unit: priority pick acted on

    -- registered readiness and picks
    read_ready   : array [Slot] of boolean;
    commit_ready : array [Slot] of boolean;
    push_ready   : array [Slot] of boolean;
    read_marked  : array [Slot] of boolean;
    commit_marked : array [Slot] of boolean;
    read_pick    : Pick;
    read_last    : Slot;                 -- READ picked last, for the rotation
    commit_pick  : Pick;
    commit_last  : Slot;
    prefer_commit : boolean;             -- READ and commit picks alternate
    push_pick    : Pick;
    scan      : Slot;
    sq_valid  : boolean;                 -- scan register: entry visited and the summaries of its command ahead
    sq_idx    : Slot;
    sq_commit : boolean;
    sq_read   : boolean;
    sq_push   : boolean;

    -- storage unit
    unit      : Unit;
    job       : Job;
    op_idx    : Slot;
    op_engine : Engine;
    settle    : Wait;
    old_entry : MapEntry;
    resume    : boolean;                 -- the operation resumes a landed fill
    resume_fill : Fill;
    fills     : array [Fill] of FillSlot;
    resets    : 0..1;
    mapw_busy : boolean;                 -- the map buffer holds one entry
    mapw_idx  : Slot;
    free_k    : 0..MAXG;
    alloc_k   : 0..MAXG;

    -- compression engines and their record buffers, and the hold that keeps a
    -- written record until its commit
    engine    : array [Engine] of record
                  state : EState;
                  idx   : Slot;
                  size  : 1..MAXG;
                  g     : array [0..MAXG-1] of Granule;
                end;
    hold      : array [Engine] of Held;
    next_engine : Engine;

    -- decoder and record fetch
    dec_active : boolean;
    dec_idx    : Slot;
    dec_entry  : MapEntry;
    dec_have   : 0..MAXG;
    dec_fetched : boolean;

    -- completion stage
    cstate    : CState;
    cidx      : Slot;
    csettle   : Wait;

    -- map in SDRAM, map cache of one line, map request queues
    map       : array [Sector] of MapEntry;
    line_ok   : boolean;
    line_tag  : Sector;
    line      : MapEntry;
    queue     : array [Channel] of record
                  n : 0..QDEPTH;
                  q : array [0..QDEPTH-1] of Request;
                end;

    stacks    : array [Channel] of Stack;
    rotation  : Channel;
  end;

-- STATE
var
  st        : State;

  -- checker
  owner     : array [Granule] of Owner;
  holder    : array [Granule] of Sector;   -- MAPPED, whose record
  content   : array [Granule] of Value;
  used      : array [Granule] of boolean;  -- freed at least once
  fetchers  : array [Granule] of 0..ENTRIES;
  latest    : array [Sector] of Value;     -- last WRITE or TRIM to arrive
  last_done : array [Sector] of Order;     -- last WRITE or TRIM to complete
  passed    : array [Slot] of 0..ENTRIES;  -- rotation picks of READs while this one was ready
  passed_commit : array [Slot] of 0..ENTRIES;

-- COMMON STEPS
function ChannelOf(g : Granule) : Channel;
begin
  return g / PER_CHANNEL;
end;

procedure ClearEvent(var e : Event);
begin
  e.valid := false;
  undefine e.idx;
end;

procedure Post(var e : Event; i : Slot);
begin
  assert !e.valid "two events of one kind in a cycle";
  e.valid := true;
  e.idx := i;
end;

procedure ClearPick(var p : Pick);
begin
  p.valid := false;
  undefine p.idx;
  undefine p.marked;
end;

procedure Init();
begin
  undefine st;
  for i : Slot do
    st.table[i].valid := false;
    st.read_ready[i] := false;
    st.commit_ready[i] := false;
    st.push_ready[i] := false;
    st.ev_clear[i] := false;
    st.ev_mark[i] := false;
    st.read_marked[i] := false;
    st.commit_marked[i] := false;
    passed[i] := 0;
    passed_commit[i] := 0;
  end;
  st.arrived := 0;
  st.i1_valid := false;
  st.i2_valid := false;
  ClearEvent(st.ev_rbusy);
  ClearEvent(st.ev_commit);
  ClearEvent(st.ev_finish);
  for e : Engine do
    ClearEvent(st.ev_written[e]);
    st.engine[e].state := E_IDLE;
    st.hold[e].valid := false;
  end;
  st.next_engine := 0;
  ClearEvent(st.ev_fetched);
  ClearEvent(st.ev_decoded);
  ClearEvent(st.ev_mapdone);
  ClearEvent(st.ev_pop);
  ClearEvent(st.ev_wait);
  ClearEvent(st.ev_unmark);
  ClearPick(st.read_pick);
  ClearPick(st.commit_pick);
  ClearPick(st.push_pick);
  st.read_last := ENTRIES-1;
  st.commit_last := ENTRIES-1;
  st.prefer_commit := false;
  st.scan := 0;
  st.sq_valid := false;
  st.unit := U_IDLE;
  st.settle := 0;
  st.resume := false;
  for f : Fill do
    st.fills[f].valid := false;
  end;
  st.resets := 0;
  st.mapw_busy := false;
  st.dec_active := false;
  st.cstate := C_PICK;
  st.csettle := 0;
  for s : Sector do
    st.map[s].stored := false;
    st.map[s].count := 0;
    latest[s] := 0;
    last_done[s] := 0;
  end;
  st.line_ok := false;
  for c : Channel do
    st.queue[c].n := 0;
    st.stacks[c].buffer := 0;
    st.stacks[c].depth := 0;
    st.stacks[c].fresh := 0;
    st.stacks[c].refill := false;
  end;
  st.rotation := 0;
  for g : Granule do
    owner[g] := FREE;
    undefine holder[g];
    content[g] := 0;
    used[g] := false;
    fetchers[g] := 0;
  end;

  -- The read run starts with a record of one granule in each sector.
  if READ_PICK then
    for x : Sector do
      st.map[x].stored := true;
      st.map[x].count := 1;
      st.map[x].g[0] := x * PER_CHANNEL;
      st.stacks[x].fresh := 1;
      owner[x * PER_CHANNEL] := MAPPED;
      holder[x * PER_CHANNEL] := x;
      content[x * PER_CHANNEL] := x + 1;
      latest[x] := x + 1;
    end;
  end;
end;

-- Some earlier command to the sector of table entry i has not yet committed
-- (WRITE or TRIM) or, unless writes_only, finished its record fetch (READ).
function Earlier(o : State; i : Slot; writes_only : boolean) : boolean;
begin
  for j : Slot do
    if o.table[j].valid & j != i & o.table[j].sector = o.table[i].sector
       & o.table[j].order < o.table[i].order
       & (o.table[j].op = READ ? (!writes_only & !o.table[j].fetched) : !o.table[j].committed) then
      return true;
    end;
  end;
  return false;
end;

-- Summaries of an entry and everything ahead of it in its chain. The entry
-- ahead is known to the entry only through the scan's copy.
function ClearCommit(o : State; j : Slot) : boolean;
begin
  return (o.table[j].op = READ ? o.table[j].fetched : o.table[j].committed)
         & (BREAK_NO_COPIES | !o.table[j].ahead_valid | o.table[j].copy_commit);
end;

function ClearRead(o : State; j : Slot) : boolean;
begin
  return (o.table[j].op = READ | o.table[j].committed)
         & (BREAK_NO_COPIES | !o.table[j].ahead_valid | o.table[j].copy_read);
end;

function ClearPush(o : State; j : Slot) : boolean;
begin
  return o.table[j].op = READ & (!o.table[j].ahead_valid | o.table[j].copy_push);
end;

procedure Enqueue(c : Channel; r : Request);
begin
  assert st.queue[c].n < QDEPTH "map request queue overflow";
  st.queue[c].q[st.queue[c].n] := r;
  st.queue[c].n := st.queue[c].n + 1;
end;

-- ALLOCATOR
-- Take one granule from a stack, or report that none is ready this cycle.
function Pop(c : Channel; var g : Granule) : boolean;
begin
  if st.stacks[c].buffer = 1 then
    g := st.stacks[c].top;
    undefine st.stacks[c].top;
    st.stacks[c].buffer := 0;
    return true;
  elsif st.stacks[c].depth = 0 & st.stacks[c].fresh < PER_CHANNEL then
    g := c * PER_CHANNEL + st.stacks[c].fresh;
    st.stacks[c].fresh := st.stacks[c].fresh + 1;
    return true;
  end;
  return false;
end;

function Empty(c : Channel) : boolean;
begin
  return st.stacks[c].buffer = 0 & st.stacks[c].depth = 0 & st.stacks[c].fresh = PER_CHANNEL;
end;

procedure Push(g : Granule);
var c : Channel;
begin
  c := ChannelOf(g);
  if st.stacks[c].buffer = 1 then
    st.stacks[c].stacked[st.stacks[c].depth] := st.stacks[c].top;
    st.stacks[c].depth := st.stacks[c].depth + 1;
  end;
  st.stacks[c].top := g;
  st.stacks[c].buffer := 1;
end;

-- The buffer refills from SDRAM one cycle after it ran dry.
procedure Refill(c : Channel);
begin
  if st.stacks[c].refill then
    st.stacks[c].refill := false;
    if st.stacks[c].buffer = 0 & st.stacks[c].depth > 0 then
      st.stacks[c].depth := st.stacks[c].depth - 1;
      st.stacks[c].top := st.stacks[c].stacked[st.stacks[c].depth];
      undefine st.stacks[c].stacked[st.stacks[c].depth];
      st.stacks[c].buffer := 1;
    end;
  elsif st.stacks[c].buffer = 0 & st.stacks[c].depth > 0 then
    st.stacks[c].refill := true;
  end;
end;

-- The chain of every entry names the newest earlier command of its sector, and
-- the tail flag marks the newest command of each sector.
function ChainsOk() : boolean;
begin
  return
  forall i : Slot do
    st.table[i].valid ->
      ((st.table[i].ahead_valid =
          (exists j : Slot do st.table[j].valid & j != i & st.table[j].sector = st.table[i].sector
            & st.table[j].order < st.table[i].order end))
       & (st.table[i].ahead_valid ->
          (st.table[st.table[i].ahead].valid & st.table[st.table[i].ahead].sector = st.table[i].sector
           & st.table[st.table[i].ahead].order < st.table[i].order
           & !(exists j : Slot do st.table[j].valid & st.table[j].sector = st.table[i].sector
               & st.table[j].order < st.table[i].order
               & st.table[j].order > st.table[st.table[i].ahead].order end)))
       & (st.table[i].tail =
          !(exists j : Slot do st.table[j].valid & j != i & st.table[j].sector = st.table[i].sector
            & st.table[j].order > st.table[i].order end)))
  end;
end;

-- The scan has copied the current summaries of every entry's command ahead.
function CopiesCurrent(o : State) : boolean;
begin
  return
  forall i : Slot do
    (o.table[i].valid & o.table[i].ahead_valid) ->
      (o.table[i].copy_commit = ClearCommit(o, o.table[i].ahead)
       & o.table[i].copy_read = ClearRead(o, o.table[i].ahead)
       & o.table[i].copy_push = ClearPush(o, o.table[i].ahead))
  end;
end;

-- Every slot of the fill list is landed or has its map read queued, so no
-- operation or waiter waits on a fill that will never come.
function FillsOk() : boolean;
begin
  return
  forall f : Fill do
    st.fills[f].valid ->
      (st.fills[f].landed
       | exists k : 0..QDEPTH-1 do k < st.queue[st.fills[f].sector].n
           & !st.queue[st.fills[f].sector].q[k].write
           & st.queue[st.fills[f].sector].q[k].fill = f end)
  end;
end;

-- An entry waits only on a slot that names it, as owner or as waiter.
function WaitsOk() : boolean;
begin
  return
  forall i : Slot do
    (st.table[i].valid & st.table[i].waiting & !st.ev_clear[i]) ->
      exists f : Fill do st.fills[f].valid
        & (st.fills[f].owner = i | st.fills[f].waiters[i]) end
  end;
end;

-- No sector is in two slots of the fill list.
function FillsDistinct() : boolean;
begin
  return
  forall f : Fill do
    forall x : Fill do
      (f != x & st.fills[f].valid & st.fills[x].valid) -> st.fills[f].sector != st.fills[x].sector
    end
  end;
end;

-- The map is written to unwritten and the allocator emptied, as at the end of
-- a storage reset.
procedure Rebuild();
begin
  for s : Sector do
    undefine st.map[s];
    st.map[s].stored := false;
    st.map[s].count := 0;
    latest[s] := 0;
  end;
  st.line_ok := false;
  undefine st.line_tag;
  undefine st.line;
  for c : Channel do
    undefine st.stacks[c];
    st.stacks[c].buffer := 0;
    st.stacks[c].depth := 0;
    st.stacks[c].fresh := 0;
    st.stacks[c].refill := false;
  end;
  st.rotation := 0;
  for g : Granule do
    owner[g] := FREE;
    undefine holder[g];
    content[g] := 0;
    fetchers[g] := 0;
  end;
end;

startstate
begin
  Init();
end;

-- CYCLE
-- Inputs of one cycle: an arriving command (0 none), whether each engine
-- finishes, and how far the SDRAM gets (0 nothing, 1 the oldest map request of
-- each channel and the next record granule, 2 the same without channel 0's map
-- request). Every stage reads the registers as they were at the start of the
-- cycle (o) and writes the next values (st).
ruleset arrival : 0..3*SECTORS+SECTORS;
        done0 : boolean; done1 : boolean; sdram : 0..2; reset : boolean do
rule "cycle"
  !(st.arrived = CMDS & !st.i1_valid & !st.i2_valid & (forall i : Slot do !st.table[i].valid end))
  & (arrival = 0 | (st.arrived < CMDS & !st.i1_valid))
  & (!SPLIT | arrival = 0 | st.arrived > 0 | ((arrival - 1) % SECTORS = 1) = FIRST_ON_SECTOR_ONE)
  & (!READ_PICK | arrival <= SECTORS)
  & (!reset | (STORAGE_RESET & st.resets = 0 & (exists f : Fill do st.fills[f].valid end)))
==>
var o     : State;
    done  : array [Engine] of boolean;
    r     : Request;
    g     : Granule;
    c     : Channel;
    e     : MapEntry;
    found : boolean;
    free  : Slot;
    s     : Sector;
    pop_now, load_now : boolean;
    ready : boolean;
    map_ready : array [Channel] of boolean;
    wait  : Wait;
    n     : Engine;
    kind  : Op;
    granules : 1..MAXG;
    f     : Fill;
    listed, slot_free, resumed, fencing, read_go, commit_go : boolean;
    still : State;
    joined, spilled, trim_freed, reused, late_write, dropped, held_alloc, landed_wait, overtaken : boolean;
    start_held, both_ready, marked_pick : boolean;
begin
  o := st;
  ready := sdram > 0;
  map_ready[0] := sdram = 1;
  map_ready[1] := sdram > 0;
  done[0] := done0;
  done[1] := done1;
  ClearEvent(st.ev_rbusy);
  ClearEvent(st.ev_commit);
  ClearEvent(st.ev_finish);
  for y : Engine do ClearEvent(st.ev_written[y]); end;
  ClearEvent(st.ev_fetched);
  ClearEvent(st.ev_decoded);
  ClearEvent(st.ev_mapdone);
  ClearEvent(st.ev_pop);
  ClearEvent(st.ev_wait);
  ClearEvent(st.ev_unmark);
  for i : Slot do
    st.ev_clear[i] := false;
    st.ev_mark[i] := false;
  end;
  fencing := o.unit = U_FENCE | o.unit = U_DRAIN;
  joined := false;
  spilled := false;
  trim_freed := false;
  reused := false;
  late_write := false;
  dropped := false;
  held_alloc := false;
  landed_wait := false;
  overtaken := false;
  start_held := false;
  both_ready := false;
  marked_pick := false;
  wait := SETTLE;
  if BREAK_SHORT_SETTLE then wait := 1; end;

  -- TABLE, events of the last cycle
  if o.ev_rbusy.valid then
    assert o.table[o.ev_rbusy.idx].phase = RWAIT "read started twice";
    st.table[o.ev_rbusy.idx].phase := RBUSY;
  end;
  if o.ev_commit.valid then
    assert o.table[o.ev_commit.idx].phase = READY "commit of an entry not ready";
    st.table[o.ev_commit.idx].phase := COMMIT;
    st.table[o.ev_commit.idx].committed := true;
  end;
  if o.ev_finish.valid then
    st.table[o.ev_finish.idx].phase := DONE;
    st.table[o.ev_finish.idx].fetched := true;
  end;
  for x : Engine do
    if o.ev_written[x].valid then
      assert o.table[o.ev_written[x].idx].phase = CMP "record written for no write";
      st.table[o.ev_written[x].idx].phase := READY;
    end;
  end;
  if o.ev_fetched.valid then
    st.table[o.ev_fetched.idx].fetched := true;
  end;
  if o.ev_decoded.valid then
    st.table[o.ev_decoded.idx].phase := DONE;
  end;
  if o.ev_mapdone.valid then
    assert o.table[o.ev_mapdone.idx].phase = COMMIT "map write done for no commit";
    st.table[o.ev_mapdone.idx].phase := DONE;
  end;
  if o.ev_wait.valid then
    st.table[o.ev_wait.idx].waiting := true;
  end;
  for i : Slot do
    if o.ev_clear[i] then
      assert o.table[i].valid & o.table[i].waiting "waiting cleared for an entry that does not wait";
      st.table[i].waiting := false;
    end;
    if o.ev_mark[i] then
      st.table[i].priority := true;
    end;
  end;
  if o.ev_unmark.valid then
    assert o.table[o.ev_unmark.idx].priority "priority cleared for an entry with no mark";
    st.table[o.ev_unmark.idx].priority := false;
  end;
  if o.ev_pop.valid then
    -- A command that leaves is cut out of its chain, and the one ahead of a tail becomes the tail.
    for j : Slot do
      if o.table[j].valid & o.table[j].ahead_valid & o.table[j].ahead = o.ev_pop.idx then
        st.table[j].ahead_valid := o.table[o.ev_pop.idx].ahead_valid;
        if o.table[o.ev_pop.idx].ahead_valid then
          st.table[j].ahead := o.table[o.ev_pop.idx].ahead;
        else
          undefine st.table[j].ahead;
          st.table[j].copy_commit := false;
          st.table[j].copy_read := false;
          st.table[j].copy_push := false;
        end;
      end;
    end;
    if o.table[o.ev_pop.idx].tail & o.table[o.ev_pop.idx].ahead_valid then
      st.table[o.table[o.ev_pop.idx].ahead].tail := true;
    end;
    undefine st.table[o.ev_pop.idx];
    st.table[o.ev_pop.idx].valid := false;
  end;

  -- HAZARD SCAN, one entry a cycle, copied a cycle after it is read. A copy for
  -- an entry that took a new command in between is dropped.
  if o.sq_valid & o.table[o.sq_idx].valid & !(o.ev_pop.valid & o.ev_pop.idx = o.sq_idx) then
    st.table[o.sq_idx].copy_commit := o.sq_commit;
    st.table[o.sq_idx].copy_read := o.sq_read;
    st.table[o.sq_idx].copy_push := o.sq_push;
  end;
  st.sq_valid := o.table[o.scan].valid & o.table[o.scan].ahead_valid & !(o.i2_valid & o.i2_idx = o.scan);
  if st.sq_valid then
    st.sq_idx := o.scan;
    st.sq_commit := ClearCommit(o, o.table[o.scan].ahead);
    st.sq_read := ClearRead(o, o.table[o.scan].ahead);
    st.sq_push := ClearPush(o, o.table[o.scan].ahead);
  else
    undefine st.sq_idx;
    undefine st.sq_commit;
    undefine st.sq_read;
    undefine st.sq_push;
  end;
  st.scan := (o.scan + 1) % ENTRIES;

  -- READINESS AND PICKS, each a register
  for i : Slot do
    st.read_ready[i] := o.table[i].valid & o.table[i].phase = RWAIT & !o.table[i].waiting
      & (BREAK_READ_NO_WAIT | !o.table[i].ahead_valid | o.table[i].copy_read);
    st.commit_ready[i] := o.table[i].valid & o.table[i].phase = READY & !o.table[i].waiting
      & ((BREAK_TRIM_UNORDERED & o.table[i].op = TRIM) | !o.table[i].ahead_valid | o.table[i].copy_commit);
    st.push_ready[i] := o.table[i].valid & o.table[i].phase = DONE
      & (o.table[i].op = READ | !o.table[i].ahead_valid | o.table[i].copy_push);
    st.read_marked[i] := st.read_ready[i] & o.table[i].priority;
    st.commit_marked[i] := st.commit_ready[i] & o.table[i].priority;
  end;
  ClearPick(st.read_pick);
  ClearPick(st.commit_pick);
  ClearPick(st.push_pick);
  -- The READ and commit picks take the lowest entry with a priority mark, then
  -- the first ready entry after the one picked last, then the lowest.
  for i : Slot do
    if o.read_marked[i] & !st.read_pick.valid then
      st.read_pick.valid := true;
      st.read_pick.idx := i;
      st.read_pick.marked := true;
    end;
    if o.commit_marked[i] & !st.commit_pick.valid then
      st.commit_pick.valid := true;
      st.commit_pick.idx := i;
      st.commit_pick.marked := true;
    end;
  end;
  for i : Slot do
    if o.read_ready[i] & !st.read_pick.valid & (BREAK_LOWEST_READ_PICK | i > o.read_last) then
      st.read_pick.valid := true;
      st.read_pick.idx := i;
      st.read_pick.marked := false;
    end;
    if o.commit_ready[i] & !st.commit_pick.valid & i > o.commit_last then
      st.commit_pick.valid := true;
      st.commit_pick.idx := i;
      st.commit_pick.marked := false;
    end;
  end;
  for i : Slot do
    if o.read_ready[i] & !st.read_pick.valid then
      st.read_pick.valid := true;
      st.read_pick.idx := i;
      st.read_pick.marked := false;
    end;
    if o.commit_ready[i] & !st.commit_pick.valid then
      st.commit_pick.valid := true;
      st.commit_pick.idx := i;
      st.commit_pick.marked := false;
    end;
    if o.push_ready[i] & !st.push_pick.valid then st.push_pick.valid := true; st.push_pick.idx := i; end;
  end;

  -- MAP REQUESTS, the oldest of each channel when the SDRAM is ready
  for ch : Channel do
    if map_ready[ch] & o.queue[ch].n > 0 then
      r := o.queue[ch].q[0];
      for k : 0..QDEPTH-2 do st.queue[ch].q[k] := o.queue[ch].q[k+1]; end;
      undefine st.queue[ch].q[QDEPTH-1];
      st.queue[ch].n := o.queue[ch].n - 1;
      if r.write then
        st.map[ch] := r.entry;
        -- the map write's done event finishes the commit that queued it, and
        -- the fence of a storage reset drops it
        if fencing then
          late_write := true;
        else
          assert o.mapw_busy "map write done for no commit";
          Post(st.ev_mapdone, o.mapw_idx);
          st.mapw_busy := false;
          undefine st.mapw_idx;
        end;
      elsif fencing then
        dropped := true;
      else
        assert o.fills[r.fill].valid & !o.fills[r.fill].landed & o.fills[r.fill].sector = ch
          "map read done for no fill";
        st.fills[r.fill].landed := true;
        st.fills[r.fill].data := o.map[ch];
      end;
    end;
  end;

  -- STORAGE UNIT
  switch o.unit
  case U_IDLE:
    if o.settle > 0 then
      st.settle := o.settle - 1;
    else
      -- landed fills first, lowest slot first, a READ only with a free decoder
      resumed := false;
      for x : Fill do
        if !resumed & o.fills[x].valid & o.fills[x].landed then
          if o.fills[x].job = J_COMMIT | BREAK_RESUME_NO_DECODER | !o.dec_active then
            resumed := true;
            st.op_idx := o.fills[x].owner;
            st.job := o.fills[x].job;
            if o.fills[x].job = J_COMMIT & o.table[o.fills[x].owner].op = WRITE then
              st.op_engine := o.fills[x].engine;
            end;
            st.resume := true;
            st.resume_fill := x;
            st.unit := U_LOOKUP;
          else
            landed_wait := true;
          end;
        end;
      end;
      slot_free := exists x : Fill do !o.fills[x].valid end;
      read_go := o.read_pick.valid & !o.dec_active & slot_free;
      commit_go := o.commit_pick.valid & (slot_free | BREAK_NO_SLOT_GATE);
      start_held := !resumed & !slot_free & ((o.read_pick.valid & !o.dec_active) | o.commit_pick.valid);
      both_ready := read_go & commit_go;

      -- allocation of a complete record, then the READ and commit picks in turn
      if resumed then
      elsif exists x : Engine do o.engine[x].state = E_FULL end then
        for x : Engine do
          if o.engine[x].state = E_FULL & st.unit = U_IDLE then
            held_alloc := o.hold[x].valid;
            st.op_engine := x;
            st.op_idx := o.engine[x].idx;
            st.alloc_k := 0;
            st.unit := U_ALLOC;
          end;
        end;
      elsif read_go & !(commit_go & o.prefer_commit) then
        assert o.table[o.read_pick.idx].valid & o.table[o.read_pick.idx].phase = RWAIT
          & !o.table[o.read_pick.idx].waiting "read picked that is not waiting";
        assert !Earlier(o, o.read_pick.idx, true) "read looked up before an earlier write committed";
        if o.read_pick.marked then
          marked_pick := true;
          Post(st.ev_unmark, o.read_pick.idx);
        else
          -- bounded wait of a ready READ, from its arrival until it starts
          for i : Slot do
            if i != o.read_pick.idx & o.read_ready[i] then
              assert passed[i] < ENTRIES-1 "a ready READ passed by more than ENTRIES-1 picks";
              passed[i] := passed[i] + 1;
            end;
          end;
          st.read_last := o.read_pick.idx;
        end;
        st.prefer_commit := true;
        st.op_idx := o.read_pick.idx;
        st.job := J_READ;
        st.unit := U_LOOKUP;
      elsif commit_go then
        assert o.table[o.commit_pick.idx].valid & o.table[o.commit_pick.idx].phase = READY
          & !o.table[o.commit_pick.idx].waiting "commit picked that is not ready";
        if o.commit_pick.marked then
          Post(st.ev_unmark, o.commit_pick.idx);
        else
          for i : Slot do
            if i != o.commit_pick.idx & o.commit_ready[i] then
              assert passed_commit[i] < ENTRIES-1 "a ready commit passed by more than ENTRIES-1 picks";
              passed_commit[i] := passed_commit[i] + 1;
            end;
          end;
          st.commit_last := o.commit_pick.idx;
        end;
        st.prefer_commit := false;
        st.op_idx := o.commit_pick.idx;
        st.job := J_COMMIT;
        st.unit := U_LOOKUP;
        for x : Engine do
          if o.hold[x].valid & o.hold[x].idx = o.commit_pick.idx then
            st.op_engine := x;
          end;
        end;
      end;
    end;

  case U_LOOKUP:
    s := o.table[o.op_idx].sector;
    listed := false;
    for x : Fill do
      if o.fills[x].valid & o.fills[x].sector = s & !(o.resume & o.resume_fill = x) then
        listed := true;
        f := x;
      end;
    end;
    if o.resume then
      -- The lookup of a landed fill misses, the landed entry is written into
      -- the line, and the lookup is made again. The slot is released with the
      -- cache write.
      f := o.resume_fill;
      assert !(o.line_ok & o.line_tag = s) "a fill landed for a sector that the cache holds";
      st.line_ok := true;
      st.line_tag := s;
      st.line := o.fills[f].data;
      for i : Slot do
        st.ev_clear[i] := o.fills[f].waiters[i] | i = o.fills[f].owner;
        st.ev_mark[i] := o.fills[f].waiters[i] & !BREAK_NO_PRIORITY;
      end;
      cover "fill released with a waiter" ONE_FILL | exists i : Slot do o.fills[f].waiters[i] end;
      cover "landed commit resumes" READ_PICK | o.job = J_COMMIT;
      undefine st.fills[f];
      st.fills[f].valid := false;
      st.resume := false;
      undefine st.resume_fill;
    elsif listed & !BREAK_NO_LIST_CHECK then
      -- the sector is in the list, so the operation waits with that fill
      joined := true;
      st.fills[f].waiters[o.op_idx] := true;
      Post(st.ev_wait, o.op_idx);
      undefine st.op_idx;
      undefine st.op_engine;
      undefine st.job;
      st.unit := U_IDLE;
      st.settle := wait;
    elsif o.line_ok & o.line_tag = s then
      st.old_entry := o.line;
      if BREAK_OLD_ENTRY_EARLY & o.job = J_COMMIT then
        st.old_entry := o.table[o.op_idx].early;
      end;
      if o.job = J_READ then st.unit := U_READ; else st.unit := U_COMMIT; end;
    elsif o.queue[s].n < QDEPTH then
      cover "map miss at a commit" READ_PICK | o.job = J_COMMIT;
      -- Needs a second sector to evict the line and a third command. With one
      -- slot it is reached only when the first command is of sector 0.
      cover "map miss on a sector with a map write queued" CHAIN_OF_THREE | READ_PICK | STORAGE_RESET
        | (ONE_FILL & FIRST_ON_SECTOR_ONE) | exists k : 0..QDEPTH-1 do k < o.queue[s].n & o.queue[s].q[k].write end;
      cover "second fill out" CHAIN_OF_THREE | ONE_FILL | exists x : Fill do o.fills[x].valid end;
      slot_free := false;
      for x : Fill do
        if !slot_free & !o.fills[x].valid then
          slot_free := true;
          f := x;
        end;
      end;
      assert slot_free "miss with every fill slot in use";
      st.fills[f].valid := true;
      st.fills[f].landed := false;
      st.fills[f].sector := s;
      st.fills[f].owner := o.op_idx;
      st.fills[f].job := o.job;
      if o.job = J_COMMIT & o.table[o.op_idx].op = WRITE then st.fills[f].engine := o.op_engine; end;
      for i : Slot do st.fills[f].waiters[i] := false; end;
      undefine r;
      r.write := false;
      r.fill := f;
      Enqueue(s, r);
      Post(st.ev_wait, o.op_idx);
      undefine st.op_idx;
      undefine st.op_engine;
      undefine st.job;
      st.unit := U_IDLE;
      st.settle := wait;
    end;
  case U_READ:
    passed[o.op_idx] := 0;
    if o.old_entry.stored then
      assert !o.dec_active "read started with no free decoder";
      for k : 0..MAXG-1 do
        if k < o.old_entry.count then
          assert owner[o.old_entry.g[k]] = MAPPED "fetch of a granule not mapped";
          fetchers[o.old_entry.g[k]] := fetchers[o.old_entry.g[k]] + 1;
        end;
      end;
      st.dec_active := true;
      st.dec_idx := o.op_idx;
      st.dec_entry := o.old_entry;
      st.dec_have := 0;
      st.dec_fetched := false;
      Post(st.ev_rbusy, o.op_idx);
    else
      assert o.table[o.op_idx].expect = 0 "read returned other data than the last write before it";
      Post(st.ev_finish, o.op_idx);
    end;
    undefine st.old_entry;
    undefine st.op_idx;
    undefine st.job;
    st.unit := U_IDLE;
    st.settle := wait;

  case U_COMMIT:
    s := o.table[o.op_idx].sector;
    if o.queue[s].n < QDEPTH & !o.mapw_busy then
      assert !Earlier(o, o.op_idx, false) | (BREAK_TRIM_UNORDERED & o.table[o.op_idx].op = TRIM)
        "commit before an earlier command to the sector committed or fetched";
      undefine e;
      if o.table[o.op_idx].op = WRITE then
        assert o.hold[o.op_engine].valid & o.hold[o.op_engine].idx = o.op_idx
          "commit of a write whose record is not held";
        e.stored := true;
        e.count := o.hold[o.op_engine].size;
        for k : 0..MAXG-1 do
          if k < e.count then
            e.g[k] := o.hold[o.op_engine].g[k];
            owner[e.g[k]] := MAPPED;
            holder[e.g[k]] := s;
          end;
        end;
        undefine st.hold[o.op_engine];
        st.hold[o.op_engine].valid := false;
      else
        e.stored := false;
        e.count := 0;
      end;
      -- write-through
      st.line_ok := true;
      st.line_tag := s;
      st.line := e;
      undefine r;
      r.write := true;
      r.entry := e;
      Enqueue(s, r);
      st.mapw_busy := true;
      st.mapw_idx := o.op_idx;
      Post(st.ev_commit, o.op_idx);
      passed_commit[o.op_idx] := 0;
      st.free_k := 0;
      st.unit := U_FREE;
    end;

  case U_FREE:
    -- one granule of the old record a cycle
    if o.old_entry.stored & o.free_k < o.old_entry.count then
      g := o.old_entry.g[o.free_k];
      assert owner[g] = MAPPED & holder[g] = o.table[o.op_idx].sector
        "granule freed that the sector does not own";
      assert fetchers[g] = 0 "granule freed while a fetch of it is in progress";
      trim_freed := o.table[o.op_idx].op = TRIM;
      spilled := st.stacks[ChannelOf(g)].buffer = 1;
      owner[g] := FREE;
      undefine holder[g];
      content[g] := 0;
      used[g] := true;
      Push(g);
      st.free_k := o.free_k + 1;
    else
      undefine st.old_entry;
      undefine st.op_idx;
      undefine st.op_engine;
      undefine st.job;
      st.free_k := 0;
      st.unit := U_IDLE;
      st.settle := wait;
    end;

  case U_ALLOC:
    -- one granule a cycle, in rotation, waiting for a buffer being refilled
    c := o.rotation;
    if Empty(c) then c := 1 - c; end;
    assert !Empty(c) "out of granules";
    if Pop(c, g) then
      assert owner[g] = FREE "granule allocated twice";
      reused := used[g];
      owner[g] := HELD;
      content[g] := o.table[o.op_idx].order;
      st.engine[o.op_engine].g[o.alloc_k] := g;
      st.rotation := 1 - o.rotation;
      if o.alloc_k + 1 = o.engine[o.op_engine].size then
        st.engine[o.op_engine].state := E_WRITING;
        undefine st.op_idx;
        undefine st.op_engine;
        st.alloc_k := 0;
        st.unit := U_IDLE;
        st.settle := wait;
      else
        st.alloc_k := o.alloc_k + 1;
      end;
    end;

  case U_FENCE:
    -- Every queued map request finishes and its done event is dropped. The
    -- table's commands then all end with RESET.
    if o.queue[0].n = 0 & o.queue[1].n = 0 & !o.i2_valid then
      for i : Slot do
        if o.table[i].valid then
          st.table[i].phase := DONE;
          st.table[i].waiting := false;
        end;
      end;
      st.unit := U_DRAIN;
    end;

  case U_DRAIN:
    if forall i : Slot do !o.table[i].valid end then
      Rebuild();
      st.unit := U_IDLE;
      st.settle := 0;
    end;
  endswitch;
  for ch : Channel do
    Refill(ch);
  end;

  -- RECORD WRITES AND ENGINES
  -- A written record moves to the hold when the hold is empty, and only then
  -- is it ready to commit. The buffer then takes the engine's next write.
  for x : Engine do
    switch o.engine[x].state
    case E_WRITING:
      if ready then
        st.engine[x].state := E_WRITTEN;
      end;
    case E_WRITTEN:
      if !o.hold[x].valid then
        st.hold[x].valid := true;
        st.hold[x].idx := o.engine[x].idx;
        st.hold[x].size := o.engine[x].size;
        st.hold[x].g := o.engine[x].g;
        Post(st.ev_written[x], o.engine[x].idx);
        undefine st.engine[x];
        st.engine[x].state := E_IDLE;
      end;
    case E_COMPRESS:
      if done[x] then
        overtaken := overtaken | exists j : Slot do o.table[j].valid & o.table[j].op = WRITE
          & o.table[j].sector = o.table[o.engine[x].idx].sector
          & o.table[j].order < o.table[o.engine[x].idx].order & o.table[j].phase = CMP end;
        st.engine[x].state := E_FULL;
      end;
    endswitch;
  end;

  -- COMPRESSION DISPATCH, oldest write without an engine
  found := false;
  for i : Slot do
    if o.table[i].valid & o.table[i].op = WRITE & o.table[i].phase = CMP & !fencing
       & !(exists y : Engine do (o.engine[y].state != E_IDLE & o.engine[y].idx = i)
           | (o.hold[y].valid & o.hold[y].idx = i) end) then
      if !found then
        free := i;
        found := true;
      elsif o.table[i].order < o.table[free].order then
        free := i;
      end;
    end;
  end;
  if found & (o.engine[0].state = E_IDLE | o.engine[1].state = E_IDLE) then
    n := o.next_engine;
    if o.engine[n].state != E_IDLE then n := 1 - n; end;
    st.engine[n].state := E_COMPRESS;
    st.engine[n].idx := free;
    st.engine[n].size := o.table[free].size;
    st.next_engine := 1 - n;
  end;

  -- DECODER AND RECORD FETCH, one granule a cycle when the SDRAM is ready
  if o.dec_active then
    if !o.dec_fetched then
      if ready then
        g := o.dec_entry.g[o.dec_have];
        assert content[g] = o.table[o.dec_idx].expect "read returned other data than the last write before it";
        if o.dec_have + 1 = o.dec_entry.count then
          for k : 0..MAXG-1 do
            if k < o.dec_entry.count then
              fetchers[o.dec_entry.g[k]] := fetchers[o.dec_entry.g[k]] - 1;
            end;
          end;
          st.dec_fetched := true;
          Post(st.ev_fetched, o.dec_idx);
        else
          st.dec_have := o.dec_have + 1;
        end;
      end;
    else
      Post(st.ev_decoded, o.dec_idx);
      st.dec_active := false;
      undefine st.dec_idx;
      undefine st.dec_entry;
      undefine st.dec_have;
      undefine st.dec_fetched;
    end;
  end;

  -- COMPLETION STAGE
  -- A pop and a command entering the table never meet: the pop waits while the
  -- chain register is full, and the chain register is not loaded while a pop is
  -- decided or on its way to the table.
  pop_now := o.cstate = C_PUSH & (BREAK_POP_AT_INTAKE | !o.i2_valid);
  switch o.cstate
  case C_PICK:
    if o.push_pick.valid then
      st.cidx := o.push_pick.idx;
      st.cstate := C_LOAD;
    end;
  case C_LOAD:
    assert o.table[o.cidx].valid & o.table[o.cidx].phase = DONE "completion of a command not done";
    st.cstate := C_PUSH;
  case C_PUSH:
    if pop_now then
      if o.table[o.cidx].op != READ then
        assert last_done[o.table[o.cidx].sector] < o.table[o.cidx].order
          "writes of one sector completed out of order";
        last_done[o.table[o.cidx].sector] := o.table[o.cidx].order;
      end;
      Post(st.ev_pop, o.cidx);
      st.cstate := C_SETTLE;
      st.csettle := wait;
    end;
  case C_SETTLE:
    if o.csettle > 1 then
      st.csettle := o.csettle - 1;
    else
      st.csettle := 0;
      undefine st.cidx;
      st.cstate := C_PICK;
    end;
  endswitch;

  -- INTAKE, chain register into the table
  -- The RTL writes the entry from the command register, which still holds the
  -- command. The early intake has moved on to the next one by then.
  if o.i2_valid then
    if BREAK_EARLY_INTAKE then
      kind := o.i2_op;
      s := o.i2_sector;
      if kind = WRITE then granules := o.i2_size; end;
    else
      kind := o.i1_op;
      s := o.i1_sector;
      if kind = WRITE then granules := o.i1_size; end;
    end;

    undefine st.table[o.i2_idx];
    st.table[o.i2_idx].valid := true;
    st.table[o.i2_idx].op := kind;
    st.table[o.i2_idx].sector := s;
    st.table[o.i2_idx].order := o.arrived;
    st.table[o.i2_idx].committed := false;
    st.table[o.i2_idx].fetched := false;
    st.table[o.i2_idx].waiting := false;
    st.table[o.i2_idx].priority := false;
    passed[o.i2_idx] := 0;
    passed_commit[o.i2_idx] := 0;
    st.table[o.i2_idx].ahead_valid := o.i2_ahead_valid;
    if o.i2_ahead_valid then
      st.table[o.i2_idx].ahead := o.i2_ahead;
      st.table[o.i2_ahead].tail := false;
    end;
    st.table[o.i2_idx].tail := true;
    st.table[o.i2_idx].copy_commit := false;
    st.table[o.i2_idx].copy_read := false;
    st.table[o.i2_idx].copy_push := false;
    switch kind
    case READ:
      st.table[o.i2_idx].phase := RWAIT;
      st.table[o.i2_idx].expect := latest[s];
    case TRIM:
      st.table[o.i2_idx].phase := READY;
      latest[s] := 0;
    case WRITE:
      st.table[o.i2_idx].phase := CMP;
      st.table[o.i2_idx].size := granules;
      latest[s] := o.arrived;
    endswitch;
    if BREAK_OLD_ENTRY_EARLY & kind != READ then
      st.table[o.i2_idx].early := o.map[s];
    end;
    st.i2_valid := false;
    undefine st.i2_idx;
    undefine st.i2_ahead;
    undefine st.i2_op;
    undefine st.i2_sector;
    undefine st.i2_size;
    if !BREAK_EARLY_INTAKE then
      st.i1_valid := false;
      undefine st.i1_op;
      undefine st.i1_sector;
      undefine st.i1_size;
    end;
  end;

  -- INTAKE, command register into the chain register
  load_now := o.i1_valid & !o.i2_valid & !o.ev_pop.valid & !pop_now;
  if BREAK_POP_AT_INTAKE then load_now := o.i1_valid & !o.i2_valid; end;
  -- the command register takes no command from a storage reset until the map is written
  load_now := load_now & !fencing;
  if load_now then
    found := false;
    for i : Slot do
      if !o.table[i].valid & !found then
        free := i;
        found := true;
      end;
    end;
    -- Needs a full table, which three commands never make of three entries, nor two of two.
    cover "command waits for a free entry" CHAIN_OF_THREE | STORAGE_RESET | !found;
    if found then
      st.i2_valid := true;
      st.i2_idx := free;
      st.i2_ahead_valid := false;
      st.arrived := o.arrived + 1;
      for j : Slot do
        if o.table[j].valid & o.table[j].tail
           & (BREAK_EARLY_INTAKE ? o.i1_match[j] : o.table[j].sector = o.i1_sector) then
          st.i2_ahead_valid := true;
          st.i2_ahead := j;
        end;
      end;

      if BREAK_EARLY_INTAKE then
        st.i2_op := o.i1_op;
        st.i2_sector := o.i1_sector;
        if o.i1_op = WRITE then st.i2_size := o.i1_size; end;
        st.i1_valid := false;
        undefine st.i1_op;
        undefine st.i1_sector;
        undefine st.i1_size;
        undefine st.i1_match;
      end;
    end;
  end;

  -- ARRIVAL
  if arrival > 0 then
    st.i1_valid := true;
    st.i1_sector := (arrival - 1) % SECTORS;
    switch (arrival - 1) / SECTORS
    case 0: st.i1_op := READ;
    case 1: st.i1_op := TRIM;
    else
      st.i1_op := WRITE;
      st.i1_size := (arrival - 1) / SECTORS - 1;
    endswitch;
    if BREAK_EARLY_INTAKE then
      for j : Slot do
        st.i1_match[j] := o.table[j].valid & o.table[j].sector = st.i1_sector;
      end;
    end;
  end;
  -- STORAGE RESET
  -- The scheduler's registers are cleared, the table keeps its commands, and a
  -- pop already decided still reaches it.
  if reset then
    st.resets := 1;
    ClearEvent(st.ev_rbusy);
    ClearEvent(st.ev_commit);
    ClearEvent(st.ev_finish);
    for y : Engine do
      ClearEvent(st.ev_written[y]);
      undefine st.engine[y];
      st.engine[y].state := E_IDLE;
      undefine st.hold[y];
      st.hold[y].valid := false;
    end;
    st.next_engine := 0;
    ClearEvent(st.ev_fetched);
    ClearEvent(st.ev_decoded);
    ClearEvent(st.ev_mapdone);
    ClearEvent(st.ev_wait);
    ClearEvent(st.ev_unmark);
    for i : Slot do
      st.ev_clear[i] := false;
      st.ev_mark[i] := false;
      st.read_ready[i] := false;
      st.commit_ready[i] := false;
      st.push_ready[i] := false;
      st.read_marked[i] := false;
      st.commit_marked[i] := false;
      passed[i] := 0;
      passed_commit[i] := 0;
      if st.table[i].valid then
        st.table[i].priority := false;
      end;
      if !BREAK_RESET_KEEPS_LIST & st.table[i].valid then
        st.table[i].waiting := false;
      end;
    end;
    ClearPick(st.read_pick);
    ClearPick(st.commit_pick);
    ClearPick(st.push_pick);
    st.read_last := ENTRIES-1;
    st.commit_last := ENTRIES-1;
    st.prefer_commit := false;
    st.scan := 0;
    st.sq_valid := false;
    undefine st.sq_idx;
    undefine st.sq_commit;
    undefine st.sq_read;
    undefine st.sq_push;
    st.unit := U_FENCE;
    st.settle := 0;
    undefine st.job;
    undefine st.op_idx;
    undefine st.op_engine;
    undefine st.old_entry;
    undefine st.free_k;
    undefine st.alloc_k;
    st.resume := false;
    undefine st.resume_fill;
    if !BREAK_RESET_KEEPS_LIST then
      for x : Fill do
        undefine st.fills[x];
        st.fills[x].valid := false;
      end;
    end;
    st.mapw_busy := false;
    undefine st.mapw_idx;
    st.dec_active := false;
    undefine st.dec_idx;
    undefine st.dec_entry;
    undefine st.dec_have;
    undefine st.dec_fetched;
    undefine st.cidx;
    st.cstate := C_SETTLE;
    st.csettle := wait;
  end;

  -- COVERAGE, asked of the runs that can reach each point
  cover "free spills the stack buffer" READ_PICK | STORAGE_RESET | spilled;
  cover "trim frees a record" READ_PICK | trim_freed;
  cover "freed granule allocated again" READ_PICK | STORAGE_RESET | reused;
  cover "later write to a sector compressed first" READ_PICK | overtaken;
  cover "allocation while the engine's hold waits to commit" READ_PICK | STORAGE_RESET | held_alloc;
  cover "lookup joins the waiters of a fill" ONE_FILL | joined;
  cover "landed READ waits for a decoder" CHAIN_OF_THREE | STORAGE_RESET | ONE_FILL | landed_wait;
  cover "map write dropped by the fence" !STORAGE_RESET | late_write;
  cover "map read dropped by the fence" !STORAGE_RESET | dropped;
  cover "start held, list full" !ONE_FILL | start_held;
  cover "READ and commit picks both ready" CHAIN_OF_THREE | READ_PICK | STORAGE_RESET | both_ready;
  cover "released waiter picked for its priority" CHAIN_OF_THREE | STORAGE_RESET | ONE_FILL | marked_pick;

  -- A cycle with commands in the table and every input ready that changes
  -- nothing but the scan, when the scan has nothing left to copy, is repeated
  -- for ever. The scan changes in every cycle, so rumur's own check would not
  -- see this as a deadlock.
  if arrival = 0 & done0 & done1 & sdram = 1 & !reset & (exists i : Slot do o.table[i].valid end) then
    still := st;
    still.scan := o.scan;
    still.sq_valid := o.sq_valid;
    if o.sq_valid then
      still.sq_idx := o.sq_idx;
      still.sq_commit := o.sq_commit;
      still.sq_read := o.sq_read;
      still.sq_push := o.sq_push;
    else
      undefine still.sq_idx;
      undefine still.sq_commit;
      undefine still.sq_read;
      undefine still.sq_push;
    end;
    assert !(still = o & CopiesCurrent(o)) "deadlock, no cycle moves a command";
  end;

  assert ChainsOk() "chains do not follow arrival order";
  assert FillsOk() "a fill slot whose map read is neither out nor landed";
  assert WaitsOk() "an entry waits on no fill";
  assert FillsDistinct() "two fill slots hold one sector";
end;
end;

-- The run is over once every command has arrived and left the table.
rule "finished"
  st.arrived = CMDS & !st.i1_valid & !st.i2_valid & (forall i : Slot do !st.table[i].valid end)
==>
begin
  Init();
end;

