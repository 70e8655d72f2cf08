-- SIZES
const
  SEQ_MOD    : 4;      -- stands for 2,048, with the window at half of it or less
  WINDOW     : 2;      -- frames a replay buffer holds
  WIRE_DEPTH : 2;      -- DATA frames in flight one way
  CMD_POOL   : 2;
  CREDIT_MOD : 3;      -- stands for 256
  CPL_DEPTH  : 2;
  TAGS       : 2;
  WNUM_MOD   : 2;      -- a lost or repeated write still shows
  GENS       : 2;
  RESTARTS   : 1;      -- restarts of either end in one run
  WRITES     : 4;      -- writes the host issues in one run
  FAULTS     : 3;      -- lost frames and retrains in one run

  -- Each switch breaks one rule of the models note. make model sets them one
  -- at a time and requires the checks to fail.
  BREAK_FLUSH_AT_RETRAIN : false;
  BREAK_NO_DRAIN         : false;
  BREAK_NO_STARTED_FLAG  : false;
  BREAK_EARLY_POP        : false;
  BREAK_UNDRAWN_START    : false;

-- TYPES
type
  Seq      : 0..SEQ_MOD-1;
  Credit   : 0..CREDIT_MOD-1;
  Tag      : scalarset(TAGS);
  Gen      : 0..GENS-1;
  WriteNum : 0..WNUM_MOD-1;
  Epoch    : 0..1;
  Side     : enum { HOST, EXP };
  Payload  : enum { COMMAND, COMPLETE, EVENT };
  Kind     : enum { DATA, LINK };
  Status   : enum { OK, RESET };

  Message : record
    payload : Payload;
    tag     : Tag;
    gen     : Gen;         -- host generation that issued the command
    wnum    : WriteNum;    -- host write number
    status  : Status;
  end;

  Frame : record
    kind    : Kind;
    seq     : Seq;
    msg     : Message;
    nak     : boolean;
    taken   : Seq;
    credit  : Credit;
  end;

  -- A LINK frame supersedes the one before it, so each direction keeps only
  -- the latest LINK frame in flight, which may overtake DATA frames.
  Wire : record
    n    : 0..WIRE_DEPTH;
    q    : array [0..WIRE_DEPTH-1] of Frame;
    link : boolean;
    last : Frame;
  end;

  LinkEnd : record
    base       : Seq;             -- oldest frame not acknowledged
    held       : 0..WINDOW;       -- frames in the replay buffer
    next       : 0..WINDOW;       -- replay index of the next frame to send
    replay     : array [0..WINDOW-1] of Message;
    expect     : Seq;             -- next sequence number to take
    ackdue     : boolean;
    nakdue     : boolean;
    naksent    : boolean;
    drawn      : boolean;
    epoch      : Epoch;           -- undefined until drawn
    started    : boolean;
    peer_epoch : Epoch;           -- undefined until a drawn epoch is seen
    peer_flag  : boolean;         -- started flag of the last TS taken, sent back as the acknowledgement
  end;

-- STATE
var
  linkup : boolean;
  wire   : array [Side] of Wire;       -- wire[s] carries what s sent
  link   : array [Side] of LinkEnd;

  -- host
  busy    : array [Tag] of boolean;
  h_grant, h_sent : Credit;
  h_wnum  : WriteNum;
  h_gen   : Gen;

  -- expander
  cmdq       : array [0..CMD_POOL-1] of Message;     -- rx to core, staged
  cmdn       : 0..CMD_POOL;
  exec       : Message;
  exec_valid : boolean;
  cplq       : array [0..CPL_DEPTH-1] of Message;    -- core to tx
  cpln       : 0..CPL_DEPTH;
  framing    : boolean;
  frame_msg  : Message;
  frame_cpl  : boolean;        -- frame taken from the completion queue
  event_due  : boolean;
  used       : 0..CMD_POOL;
  e_grant    : Credit;
  credit_due : boolean;
  draining   : boolean;

  -- checker
  expect_write : array [Gen] of WriteNum;
  news         : array [Side] of boolean;  -- a restart came that this end has not handled
  owed         : array [Side] of boolean;  -- and this end has taken frames since it last handled one
  fresh        : array [Side] of boolean;  -- this end has handled a restart since the link was last up
  restarts     : 0..RESTARTS;
  issued       : 0..WRITES;
  faults       : 0..FAULTS;

-- WIRES
procedure Send(s : Side; f : Frame);
begin
  if f.kind = LINK then
    wire[s].link := true;
    wire[s].last := f;
  else
    assert wire[s].n < WIRE_DEPTH "wire overflow";
    wire[s].q[wire[s].n] := f;
    wire[s].n := wire[s].n + 1;
  end;
end;

procedure PopWire(s : Side);
begin
  for i : 0..WIRE_DEPTH-2 do
    wire[s].q[i] := wire[s].q[i+1];
  end;
  undefine wire[s].q[WIRE_DEPTH-1];
  wire[s].n := wire[s].n - 1;
end;

procedure ClearWires();
begin
  for s : Side do
    undefine wire[s].q;
    wire[s].n := 0;
    undefine wire[s].last;
    wire[s].link := false;
  end;
end;

function Peer(s : Side) : Side;
begin
  if s = HOST then return EXP; else return HOST; end;
end;

-- LINK LAYER
procedure ResetLink(s : Side);
begin
  link[s].base := 0;
  link[s].held := 0;
  link[s].next := 0;
  undefine link[s].replay;
  link[s].expect := 0;
  link[s].ackdue := false;
  link[s].nakdue := false;
  link[s].naksent := false;
end;

procedure SendData(s : Side; index : 0..WINDOW-1);
var f : Frame;
begin
  undefine f;
  f.kind := DATA;
  f.seq := (link[s].base + index) % SEQ_MOD;
  f.msg := link[s].replay[index];
  Send(s, f);
end;

-- Commit a new frame to the replay buffer and send it.
procedure Commit(s : Side; m : Message);
var index : 0..WINDOW-1;
begin
  assert link[s].held < WINDOW "replay buffer overflow";
  index := link[s].held;
  link[s].replay[index] := m;
  link[s].held := link[s].held + 1;
  if link[s].next = index then
    link[s].next := index + 1;
  end;
  SendData(s, index);
end;

procedure SendLink(s : Side);
var f : Frame;
begin
  undefine f;
  f.kind := LINK;
  f.nak := link[s].nakdue;
  f.taken := (link[s].expect + SEQ_MOD - 1) % SEQ_MOD;
  if s = EXP then
    f.credit := e_grant;
    credit_due := false;
  else
    f.credit := 0;
  end;
  if link[s].nakdue then
    link[s].naksent := true;
  end;
  link[s].nakdue := false;
  link[s].ackdue := false;
  Send(s, f);
end;

-- ACK or NAK received by s for the frames it sent.
procedure Acknowledge(s : Side; nak : boolean; taken : Seq);
var released : 0..SEQ_MOD-1;
begin
  released := (taken + SEQ_MOD + 1 - link[s].base) % SEQ_MOD;
  assert released <= link[s].held "acknowledgement of a frame never sent";
  for i : 0..WINDOW-1 do
    if i + released < WINDOW then
      link[s].replay[i] := link[s].replay[i + released];
    else
      undefine link[s].replay[i];
    end;
  end;
  link[s].base := (link[s].base + released) % SEQ_MOD;
  link[s].held := link[s].held - released;
  cover "a NAK sends the sender back" nak & link[s].held > 0;
  if nak | link[s].next < released then
    link[s].next := 0;
  else
    link[s].next := link[s].next - released;
  end;
end;

-- Classify a DATA frame: 0 take, 1 replay of one taken, 2 gap.
function Order(s : Side; seq : Seq) : 0..2;
var behind : 0..SEQ_MOD-1;
begin
  behind := (link[s].expect + SEQ_MOD - seq) % SEQ_MOD;
  if behind = 0 then return 0;
  elsif behind <= WINDOW then return 1;
  else return 2;
  end;
end;

-- EXPANDER CREDITS
procedure ReleaseCommand();
begin
  used := used - 1;
  if !draining then
    e_grant := (e_grant + 1) % CREDIT_MOD;
    credit_due := true;
  end;
end;

procedure PushCompletion(m : Message);
begin
  assert cpln < CPL_DEPTH "completion queue overflow";
  cplq[cpln] := m;
  cpln := cpln + 1;
end;

procedure PopCompletion();
begin
  for i : 0..CPL_DEPTH-2 do
    cplq[i] := cplq[i+1];
  end;
  undefine cplq[CPL_DEPTH-1];
  cpln := cpln - 1;
end;

-- RESTART STATE
procedure ResetEnd(s : Side);
begin
  ResetLink(s);
  link[s].drawn := false;
  undefine link[s].epoch;
  link[s].started := true;
  undefine link[s].peer_epoch;
  link[s].peer_flag := false;

  -- Both ends now owe a restart before the link is up, this end because it has
  -- forgotten its peer's epoch. The peer may count it with one it has handled
  -- since the link was last up, because it has taken nothing in between.
  for e : Side do
    news[e] := true;
    owed[e] := owed[e] | e = s | !fresh[e];
  end;
end;

-- The host's epoch is drawn as it restarts, the expander's at any time later.
procedure ResetHost(epoch : Epoch);
begin
  ResetEnd(HOST);
  link[HOST].drawn := true;
  link[HOST].epoch := epoch;
  for t : Tag do
    busy[t] := false;
  end;
  h_grant := 0;
  h_sent := 0;
  h_wnum := 0;
end;

procedure ResetExpander();
begin
  ResetEnd(EXP);
  undefine cmdq;
  cmdn := 0;
  undefine exec;
  exec_valid := false;
  undefine cplq;
  cpln := 0;
  framing := false;
  undefine frame_msg;
  undefine frame_cpl;
  event_due := false;
  used := 0;
  e_grant := 0;
  credit_due := false;
  draining := false;
end;

-- A restarted peer: the host drops its link state and forgets every command,
-- because the expander's storage went with it.
procedure HostSeesRestart();
begin
  ResetLink(HOST);
  for t : Tag do
    busy[t] := false;
  end;
  h_grant := 0;
  h_sent := 0;
  expect_write[h_gen] := h_wnum;
end;

-- The expander drops its link state and queued completions, and drains the
-- commands of the old epoch before it grants a credit.
procedure ExpanderSeesRestart();
begin
  ResetLink(EXP);
  undefine cplq;
  cpln := 0;
  framing := false;
  undefine frame_msg;
  undefine frame_cpl;
  event_due := true;
  e_grant := 0;
  credit_due := false;
  if BREAK_NO_DRAIN then
    e_grant := CMD_POOL;
    credit_due := true;
  else
    draining := true;
  end;
end;

startstate
begin
  linkup := false;
  ClearWires();
  h_gen := 0;
  for g : Gen do
    expect_write[g] := 0;
  end;
  restarts := 0;
  issued := 0;
  faults := 0;
  for e : Side do
    news[e] := false;
    owed[e] := false;
    fresh[e] := false;
  end;
  ResetHost(0);
  ResetExpander();
end;

-- TRAINING
-- While the link is down each end sends TS back to back, and its peer takes the
-- fields of the latest one. A TS skipped this way is the same as one lost. The
-- link comes up once both ends are ready and each has taken the other's latest TS.
function Shown(s : Side) : boolean;
begin
  return link[s].started & (link[s].drawn | BREAK_UNDRAWN_START);
end;

function Ready(s : Side) : boolean;
begin
  return link[s].drawn & !link[s].started & !link[s].peer_flag;
end;

-- The TS of the peer would change something at s.
function News(s : Side) : boolean;
var p : Side;
begin
  p := Peer(s);
  if Shown(p) != link[s].peer_flag then
    return true;
  end;
  if link[p].peer_flag & link[s].started then
    return true;
  end;
  if link[p].drawn then
    if isundefined(link[s].peer_epoch) then
      return true;
    elsif link[s].peer_epoch != link[p].epoch then
      return true;
    end;
  end;
  return false;
end;

ruleset e : Epoch do
  rule "draw epoch"
    !link[EXP].drawn
  ==>
  begin
    if !isundefined(link[HOST].peer_epoch) then
      cover "epoch drawn again" link[HOST].peer_epoch = e;
    end;
    link[EXP].drawn := true;
    link[EXP].epoch := e;
  end;
end;

ruleset s : Side do
  rule "take training sequence"
    !linkup & News(s)
  ==>
  var p : Side;
    by_flag, by_epoch : boolean;
  begin
    p := Peer(s);
    by_flag := Shown(p) & !link[s].peer_flag & !BREAK_NO_STARTED_FLAG;
    by_epoch := false;
    if link[p].drawn then
      if isundefined(link[s].peer_epoch) then
        by_epoch := true;
      elsif link[s].peer_epoch != link[p].epoch then
        by_epoch := true;
      end;
      link[s].peer_epoch := link[p].epoch;
    end;
    link[s].peer_flag := Shown(p);
    if link[p].peer_flag then
      link[s].started := false;
    end;

    if by_flag | by_epoch then
      assert news[s] "restart handled twice";
      cover "restart seen by the started flag alone" !by_epoch;
      news[s] := false;
      owed[s] := false;
      fresh[s] := true;
      if s = HOST then
        HostSeesRestart();
      else
        cover "host restart with commands in the core" cmdn > 0 | exec_valid;
        ExpanderSeesRestart();
      end;
    end;
  end;
end;

rule "link up"
  !linkup & Ready(HOST) & Ready(EXP) & !News(HOST) & !News(EXP)
==>
begin
  cover "retrain keeps staged commands" !fresh[HOST] & !fresh[EXP] & cmdn > 0;
  cover "retrain keeps queued completions" !fresh[HOST] & !fresh[EXP] & cpln > 0;
  for s : Side do
    assert !owed[s] "restart not handled";
    fresh[s] := false;
    link[s].next := 0;
    link[s].naksent := false;
    link[s].nakdue := false;
    link[s].ackdue := true;
  end;
  credit_due := true;
  linkup := true;
end;

-- FAULTS
-- Every loss of the link retrains the expander, resetting its rx and tx.
procedure LinkDown();
begin
  linkup := false;
  ClearWires();

  -- tx reset rolls the framer back to the last committed frame
  cover "tx reset in mid-frame" framing;
  framing := false;
  undefine frame_msg;
  undefine frame_cpl;

  if BREAK_FLUSH_AT_RETRAIN then
    for i : 0..CMD_POOL-1 do
      if i < cmdn then
        ReleaseCommand();
        if cpln < CPL_DEPTH then
          cplq[cpln] := cmdq[i];
          cplq[cpln].payload := COMPLETE;
          cplq[cpln].status := RESET;
          undefine cplq[cpln].wnum;
          cpln := cpln + 1;
        end;
      end;
    end;
    undefine cmdq;
    cmdn := 0;
  end;
end;

rule "retrain"
  linkup & faults < FAULTS
==>
begin
  faults := faults + 1;
  LinkDown();
end;

ruleset s : Side do
  rule "lose data frame"
    wire[s].n > 0 & faults < FAULTS
  ==>
  begin
    faults := faults + 1;
    PopWire(s);
  end;

  rule "lose link frame"
    wire[s].link & faults < FAULTS
  ==>
  begin
    faults := faults + 1;
    wire[s].link := false;
    undefine wire[s].last;
  end;
end;

ruleset e : Epoch do
  rule "restart host"
    restarts < RESTARTS
  ==>
  begin
    restarts := restarts + 1;
    LinkDown();
    h_gen := (h_gen + 1) % GENS;
    expect_write[h_gen] := 0;
    ResetHost(e);
  end;
end;

rule "restart expander"
  restarts < RESTARTS
==>
begin
  restarts := restarts + 1;
  LinkDown();
  ResetExpander();
  expect_write[h_gen] := h_wnum;
end;

-- SENDING
ruleset s : Side do
  rule "replay frame"
    linkup & link[s].next < link[s].held & wire[s].n < WIRE_DEPTH
  ==>
  begin
    SendData(s, link[s].next);
    link[s].next := link[s].next + 1;
  end;

  -- A replay timer, longer than any round trip, so it fires only on a quiet link.
  rule "replay timeout"
    linkup & link[s].held > 0 & link[s].next = link[s].held
    & wire[HOST].n = 0 & wire[EXP].n = 0 & !wire[HOST].link & !wire[EXP].link
    & !link[Peer(s)].ackdue & !link[Peer(s)].nakdue
  ==>
  begin
    link[s].next := 0;
    cover "replay timer fires" true;
  end;

  rule "send ack or nak"
    linkup & (link[s].ackdue | link[s].nakdue | (s = EXP & credit_due))
  ==>
  begin
    SendLink(s);
  end;
end;

-- The periodic LINK frame repairs a lost credit update.
rule "refresh credits"
  linkup & wire[HOST].n = 0 & wire[EXP].n = 0 & !wire[HOST].link & !wire[EXP].link
  & h_grant != e_grant
==>
begin
  SendLink(EXP);
end;

-- HOST
ruleset t : Tag do
  rule "host writes"
    linkup & !busy[t] & issued < WRITES
    & link[HOST].held < WINDOW & link[HOST].next = link[HOST].held
    & wire[HOST].n < WIRE_DEPTH
    & (h_grant + CREDIT_MOD - h_sent) % CREDIT_MOD > 0
  ==>
  var m : Message;
  begin
    undefine m;
    m.payload := COMMAND;
    m.tag := t;
    m.gen := h_gen;
    m.wnum := h_wnum;
    h_wnum := (h_wnum + 1) % WNUM_MOD;
    h_sent := (h_sent + 1) % CREDIT_MOD;
    busy[t] := true;
    issued := issued + 1;
    Commit(HOST, m);
  end;
end;

rule "host takes link frame"
  wire[EXP].link
==>
var f : Frame;
begin
  f := wire[EXP].last;
  wire[EXP].link := false;
  undefine wire[EXP].last;
  assert linkup "frame outside link up";
  Acknowledge(HOST, f.nak, f.taken);
  assert (f.credit + CREDIT_MOD - h_sent) % CREDIT_MOD <= CMD_POOL
    "credits beyond the pool";
  cover "credit count wraps" f.credit < h_grant;
  h_grant := f.credit;
end;

rule "host takes data frame"
  wire[EXP].n > 0
==>
var f : Frame;
begin
  f := wire[EXP].q[0];
  PopWire(EXP);
  assert linkup "frame outside link up";

  switch Order(HOST, f.seq)
  case 0:
    cover "sequence number wraps" f.seq = SEQ_MOD - 1;
    link[HOST].expect := (link[HOST].expect + 1) % SEQ_MOD;
    link[HOST].ackdue := true;
    link[HOST].naksent := false;
    assert f.msg.payload != COMMAND "command sent to the host";
    if f.msg.payload = COMPLETE then
      assert busy[f.msg.tag] "completion of a tag not in flight";
      assert f.msg.gen = h_gen "completion from an old epoch";
      assert f.msg.status = OK "acknowledged command ended by RESET";
      busy[f.msg.tag] := false;
    end;
  case 1:
    link[HOST].ackdue := true;
  else
    if !link[HOST].naksent then
      link[HOST].nakdue := true;
    end;
  end;
end;

-- EXPANDER RECEIVE
rule "expander takes link frame"
  wire[HOST].link
==>
var f : Frame;
begin
  f := wire[HOST].last;
  wire[HOST].link := false;
  undefine wire[HOST].last;
  assert linkup "frame outside link up";
  Acknowledge(EXP, f.nak, f.taken);
end;

rule "expander takes data frame"
  wire[HOST].n > 0
==>
var f : Frame;
begin
  f := wire[HOST].q[0];
  PopWire(HOST);
  assert linkup "frame outside link up";

  switch Order(EXP, f.seq)
  case 0:
    link[EXP].expect := (link[EXP].expect + 1) % SEQ_MOD;
    link[EXP].ackdue := true;
    link[EXP].naksent := false;
    assert f.msg.payload = COMMAND "completion sent to the expander";
    assert !draining "command accepted while old commands drain";
    assert used < CMD_POOL "credits overrun";
    used := used + 1;
    assert cmdn < CMD_POOL "command queue overflow";
    cmdq[cmdn] := f.msg;
    cmdn := cmdn + 1;
  case 1:
    link[EXP].ackdue := true;
  else
    if !link[EXP].naksent then
      link[EXP].nakdue := true;
    end;
  end;
end;

-- CORE
rule "core starts command"
  cmdn > 0 & !exec_valid
==>
begin
  exec := cmdq[0];
  exec_valid := true;
  for i : 0..CMD_POOL-2 do
    cmdq[i] := cmdq[i+1];
  end;
  undefine cmdq[CMD_POOL-1];
  cmdn := cmdn - 1;

  assert exec.wnum = expect_write[exec.gen] "write lost, repeated or out of order";
  expect_write[exec.gen] := (expect_write[exec.gen] + 1) % WNUM_MOD;
  undefine exec.wnum;
end;

rule "core completes command"
  exec_valid & (cpln < CPL_DEPTH | draining)
==>
begin
  cover "completion of an old epoch discarded" draining;
  if !draining then
    exec.payload := COMPLETE;
    exec.status := OK;
    PushCompletion(exec);
  end;
  ReleaseCommand();
  undefine exec;
  exec_valid := false;
end;

rule "drain ends"
  draining & cmdn = 0 & !exec_valid & cpln = 0
==>
begin
  assert used = 0 "slot held after drain";
  draining := false;
  e_grant := CMD_POOL;
  credit_due := true;
end;

-- EXPANDER TRANSMIT
rule "framer starts frame"
  linkup & !framing & link[EXP].held < WINDOW & (event_due | cpln > 0)
==>
begin
  framing := true;
  if event_due then
    undefine frame_msg;
    frame_msg.payload := EVENT;
    frame_cpl := false;
  else
    frame_msg := cplq[0];
    frame_cpl := true;
    if BREAK_EARLY_POP then
      PopCompletion();
    end;
  end;
end;

-- The CRC word is written: tail, sequence number and output read pointer move together.
rule "framer commits frame"
  framing & wire[EXP].n < WIRE_DEPTH
==>
begin
  if frame_cpl then
    if !BREAK_EARLY_POP then
      PopCompletion();
    end;
  else
    event_due := false;
  end;
  Commit(EXP, frame_msg);
  framing := false;
  undefine frame_msg;
  undefine frame_cpl;
end;

-- PROPERTIES
invariant "staged commands within the pool"
  cmdn + (exec_valid ? 1 : 0) <= used;

-- Faults and writes are bounded, so every run must end here. Any other state
-- with no rule enabled is reported as a deadlock.
rule "finished"
  issued = WRITES & linkup & !draining
  & (forall t : Tag do !busy[t] end)
  & cmdn = 0 & !exec_valid & cpln = 0 & !framing & !event_due
  & link[HOST].held = 0 & link[EXP].held = 0
  & wire[HOST].n = 0 & wire[EXP].n = 0
==>
begin
end;
