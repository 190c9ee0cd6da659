-- Link messages between block and module
--
-- Cut down to run in under five minutes: 3 sequences with a window of 2
-- (the block has 256 and 255), 2 read tags of one beat each, one frame in
-- flight each way, one corruption between two accepted frames and one
-- reset in a run.  Left out: write commands and write data, which travel
-- as sequenced frames like a read command, reads of several beats, a
-- second reset, an acknowledge timeout while a frame is in flight,
-- corrupted training words and the retrain request in CONTROL.

const
  SEQS: 3;
  WINDOW: 2;
  DUPLICATE_SPAN: 1;
  TAGS: 2;
  BEATS: 1;
  LINE_DEPTH: 1;
  CORRUPTIONS: 1;
  RESETS: 1;
  DRAIN_STEPS: 80;
  -- false leaves out the 4096-cycle restart timeout (model.mk makes a copy)
  RESTART_TIMEOUT: true;
  BLOCK: 0;
  MODULE: 1;

type
  Side: 0..1;
  Seq: 0..SEQS-1;
  Offset: -SEQS..SEQS;
  Wide: -2*SEQS..2*SEQS;
  Count: 0..WINDOW;
  Tag: 0..TAGS-1;
  Beat: 0..BEATS-1;
  Kind: enum { IDLE, NAK, READ, DATA, BAD, TRAIN, REQUEST, CONFIRM };
  Link: enum { TRAINING, RESTART, UP };

  -- Every sequence number of one direction is kept as its offset from that
  -- direction's oldest unacknowledged frame, so the state does not repeat
  -- once per lap.  The protocol itself only sees the offset modulo SEQS,
  -- and the exact offset lets the model catch a frame or an acknowledge
  -- that is taken from the wrong lap.  gen tells two uses of a tag apart.
  Frame: record
    kind: Kind;
    seq: Offset;
    ack: Offset;
    tag: Tag;
    beat: Beat;
    gen: boolean;
    flag: boolean;
  end;

  Entry: record
    kind: Kind;
    tag: Tag;
    beat: Beat;
    gen: boolean;
  end;

  Line: record
    count: 0..LINE_DEPTH;
    slot: array [0..LINE_DEPTH-1] of Frame;
  end;

  Endpoint: record
    next: Count;
    bank: array [Seq] of Entry;
    replaying: boolean;
    replay_next: Offset;
    deferred: boolean;
    expected: Count;
    nak_pending: boolean;
    nak_send: boolean;
    link: Link;
    aligned: boolean;
    heard: boolean;
    confirmed: boolean;
    confirm_sent: boolean;
    reset_flag: boolean;
  end;

  TagState: enum { FREE, ISSUED, RETURNED };

  ReadOrder: record
    state: array [Tag] of TagState;
    command_seq: array [Tag] of Seq;
    command_acked: array [Tag] of boolean;
    valid: array [Tag] of array [Beat] of boolean;
    data: array [Tag] of array [Beat] of boolean;
    issue: array [0..TAGS-1] of Tag;
    issue_count: 0..TAGS;
    head_beat: Beat;
    release: array [0..TAGS-1] of Tag;
    release_count: 0..TAGS;
  end;

  ModuleRead: record
    active: boolean;
    gen: boolean;
    sent: array [Beat] of boolean;
  end;

  System: record
    endpoint: array [Side] of Endpoint;
    line: array [Side] of Line;
    order: ReadOrder;
    tag_busy: array [Tag] of boolean;
    tag_gen: array [Tag] of boolean;
    module_read: array [Tag] of ModuleRead;
    corruptions_left: 0..CORRUPTIONS;
    resets_left: 0..RESETS;
    module_reset_seen: boolean;
  end;

var
  sys: System;

-- sequence arithmetic

function Modulo(x: Wide): Seq;
begin
  return (x + 2 * SEQS) % SEQS;
end;

function Sequenced(k: Kind): boolean;
begin
  return k = READ | k = DATA;
end;

function Unacknowledged(var s: System; side: Side; x: Seq): boolean;
begin
  return x < s.endpoint[side].next;
end;

-- line queues

function Room(var s: System; side: Side): boolean;
begin
  return s.line[side].count < LINE_DEPTH;
end;

procedure Send(var s: System; side: Side; f: Frame);
var
  frame: Frame;
begin
  frame := f;
  frame.ack := s.endpoint[side].expected - 1;
  if s.line[side].count >= LINE_DEPTH then
    error "line overflow";
  end;
  s.line[side].slot[s.line[side].count] := frame;
  s.line[side].count := s.line[side].count + 1;
end;

procedure Pop(var s: System; side: Side);
begin
  for i := 0 to LINE_DEPTH - 1 do
    if i + 1 < s.line[side].count then
      s.line[side].slot[i] := s.line[side].slot[i + 1];
    else
      undefine s.line[side].slot[i];
    end;
  end;
  s.line[side].count := s.line[side].count - 1;
end;

-- acknowledge, moving the base of one direction

function PendingReplay(var s: System; side: Side; x: Offset): boolean;
begin
  return s.endpoint[side].replaying & x >= s.endpoint[side].replay_next;
end;

procedure Advance(var s: System; side: Side; k: Count);
var
  old: array [Seq] of Entry;
  other: Side;
begin
  other := 1 - side;

  -- retire acknowledged bank entries
  for x := 0 to WINDOW - 1 do
    if x < k & !PendingReplay(s, side, x) then
      undefine s.endpoint[side].bank[x];
    end;
  end;

  -- rotate the bank and every offset of this direction
  old := s.endpoint[side].bank;
  for i: Seq do
    s.endpoint[side].bank[i] := old[Modulo(i + k)];
  end;
  s.endpoint[side].next := s.endpoint[side].next - k;
  if s.endpoint[side].replaying then
    s.endpoint[side].replay_next := s.endpoint[side].replay_next - k;
  end;
  s.endpoint[other].expected := s.endpoint[other].expected - k;
  for i := 0 to LINE_DEPTH - 1 do
    if i < s.line[side].count & Sequenced(s.line[side].slot[i].kind) then
      s.line[side].slot[i].seq := s.line[side].slot[i].seq - k;
    end;
    if i < s.line[other].count & s.line[other].slot[i].kind != BAD then
      s.line[other].slot[i].ack := s.line[other].slot[i].ack - k;
    end;
  end;
  if side = BLOCK then
    for t: Tag do
      if s.order.state[t] != FREE then
        if !s.order.command_acked[t] & s.order.command_seq[t] < k then
          s.order.command_acked[t] := true;
        end;
        s.order.command_seq[t] := Modulo(s.order.command_seq[t] - k);
      end;
    end;
  end;
end;

procedure ApplyAck(var s: System; side: Side; ack: Offset);
var
  distance: Seq;
begin
  distance := Modulo(ack + 1);
  if distance > s.endpoint[side].next then
    error "acknowledge outside the window";
  end;
  if ack + 1 != distance then
    error "acknowledge taken from another lap";
  end;
  if distance > 0 then
    Advance(s, side, distance);
  end;
end;

-- transmit side

procedure Number(var s: System; side: Side; e: Entry);
var
  frame: Frame;
begin
  s.endpoint[side].bank[s.endpoint[side].next] := e;
  undefine frame;
  frame.kind := e.kind;
  frame.seq := s.endpoint[side].next;
  if e.kind = READ | e.kind = DATA then
    frame.tag := e.tag;
    frame.gen := e.gen;
  end;
  if e.kind = DATA then
    frame.beat := e.beat;
  end;
  s.endpoint[side].next := s.endpoint[side].next + 1;
  Send(s, side, frame);
end;

procedure StartReplay(var s: System; side: Side);
begin
  if s.endpoint[side].replaying then
    s.endpoint[side].deferred := true;
  elsif s.endpoint[side].next > 0 then
    s.endpoint[side].replaying := true;
    s.endpoint[side].replay_next := 0;
  end;
end;

-- receive side

procedure Accept(var s: System; side: Side; f: Frame);
begin
  if side = MODULE then
    switch f.kind
    case READ:
      if s.module_read[f.tag].active then
        error "module: read tag reused while outstanding";
      end;
      s.module_read[f.tag].active := true;
      s.module_read[f.tag].gen := f.gen;
      for b: Beat do
        s.module_read[f.tag].sent[b] := false;
      end;
    else
      error "module: unexpected frame kind";
    end;
  else
    if f.kind != DATA then
      error "block: unexpected frame kind";
    end;
    if s.order.state[f.tag] != ISSUED then
      error "block: read data for a tag that is not outstanding";
    end;
    if s.order.valid[f.tag][f.beat] then
      error "block: read data beat already valid";
    end;
    s.order.valid[f.tag][f.beat] := true;
    s.order.data[f.tag][f.beat] := f.gen;
  end;
end;

procedure AskNak(var s: System; side: Side);
begin
  if !s.endpoint[side].nak_pending then
    s.endpoint[side].nak_pending := true;
    s.endpoint[side].nak_send := true;
  end;
end;

procedure ReceiveUp(var s: System; side: Side; f: Frame);
var
  behind: Seq;
begin
  if f.kind = BAD then
    AskNak(s, side);
    return;
  end;

  ApplyAck(s, side, f.ack);

  switch f.kind
  case IDLE:
  case NAK:
    StartReplay(s, side);
  else
    behind := Modulo(s.endpoint[side].expected - f.seq);
    if behind = 0 then
      if f.seq != s.endpoint[side].expected then
        error "frame accepted out of sequence";
      end;
      Accept(s, side, f);
      s.endpoint[side].expected := s.endpoint[side].expected + 1;
      s.endpoint[side].nak_pending := false;
      s.corruptions_left := CORRUPTIONS;
    elsif behind <= DUPLICATE_SPAN then
      -- A frame far ahead of the expected one aliases into the duplicate
      -- span.  That is harmless only while a NAK is already pending.
      if f.seq > s.endpoint[side].expected & !s.endpoint[side].nak_pending then
        error "frame ahead taken as a duplicate with no NAK pending";
      end;
      if (side = BLOCK) != (f.kind = DATA) then
        error "unexpected frame kind in a duplicate";
      end;
    else
      AskNak(s, side);
    end;
  end;
end;

-- link states

procedure EnterTraining(var s: System; side: Side);
begin
  s.endpoint[side].link := TRAINING;
  s.endpoint[side].aligned := false;
  undefine s.endpoint[side].heard;
  undefine s.endpoint[side].confirmed;
  undefine s.endpoint[side].confirm_sent;
  s.endpoint[side].replaying := false;
  undefine s.endpoint[side].replay_next;
  s.endpoint[side].deferred := false;
  s.endpoint[side].nak_pending := false;
  s.endpoint[side].nak_send := false;
  for x: Seq do
    if x >= s.endpoint[side].next then
      undefine s.endpoint[side].bank[x];
    end;
  end;
end;

procedure EnterRestart(var s: System; side: Side);
begin
  s.endpoint[side].link := RESTART;
  undefine s.endpoint[side].aligned;
  s.endpoint[side].heard := false;
  s.endpoint[side].confirmed := false;
  s.endpoint[side].confirm_sent := false;
end;

procedure EnterUp(var s: System; side: Side);
begin
  s.endpoint[side].link := UP;
  undefine s.endpoint[side].heard;
  undefine s.endpoint[side].confirmed;
  undefine s.endpoint[side].confirm_sent;
  s.endpoint[side].reset_flag := false;
  StartReplay(s, side);
end;

-- Both directions restart at sequence 0, and the module drops the reads
-- it still had.  Frames of the old numbering are all discarded while the
-- two sides are out of the up state, so both ends are renumbered at once.
procedure ResetSequences(var s: System);
begin
  for side: Side do
    s.endpoint[side].next := 0;
    undefine s.endpoint[side].bank;
    s.endpoint[side].replaying := false;
    undefine s.endpoint[side].replay_next;
    s.endpoint[side].deferred := false;
    s.endpoint[side].expected := 0;
    s.endpoint[side].nak_pending := false;
    s.endpoint[side].nak_send := false;
    for i := 0 to LINE_DEPTH - 1 do
      if i < s.line[side].count & Sequenced(s.line[side].slot[i].kind) then
        error "frame of the old numbering in flight at a sequence reset";
      end;
    end;
  end;
  for t: Tag do
    s.module_read[t].active := false;
    undefine s.module_read[t].gen;
    undefine s.module_read[t].sent;
    if s.order.state[t] != FREE then
      s.order.command_acked[t] := true;
    end;
  end;
end;

procedure ReceiveRestartFrame(var s: System; side: Side; f: Frame);
begin
  if f.flag then
    if side = BLOCK & !s.endpoint[BLOCK].reset_flag then
      s.module_reset_seen := true;
    end;
  elsif !s.endpoint[side].reset_flag then
    ApplyAck(s, side, f.ack);
  end;
  s.endpoint[side].heard := true;
  if f.kind = CONFIRM then
    s.endpoint[side].confirmed := true;
  end;
  if s.endpoint[side].confirmed & s.endpoint[side].confirm_sent then
    EnterUp(s, side);
  end;
end;

procedure Receive(var s: System; side: Side; f: Frame);
begin
  switch s.endpoint[side].link
  case TRAINING:
    -- the first training word aligns the lanes
    if f.kind = TRAIN then
      s.endpoint[side].aligned := true;
      if f.flag then
        EnterRestart(s, side);
      end;
    elsif s.endpoint[side].aligned & (f.kind = REQUEST | f.kind = CONFIRM) then
      EnterRestart(s, side);
      ReceiveRestartFrame(s, side, f);
    end;
  case RESTART:
    switch f.kind
    case REQUEST, CONFIRM:
      ReceiveRestartFrame(s, side, f);
    case TRAIN:
      -- only a far end that trains again sends words without the lock flag
      if !f.flag then
        EnterTraining(s, side);
      end;
    case BAD:
    else
      -- The far end is up, so it has had a confirm from this side.  A
      -- lost confirm would otherwise hold this side in the restart state.
      if !s.endpoint[side].confirm_sent then
        error "restart state: frame of the up state before a confirm was sent";
      end;
      EnterUp(s, side);
      ReceiveUp(s, side, f);
    end;
  case UP:
    switch f.kind
    case TRAIN:
      EnterTraining(s, side);
    case REQUEST:
      EnterRestart(s, side);
      ReceiveRestartFrame(s, side, f);
    case CONFIRM:
    else
      ReceiveUp(s, side, f);
    end;
  end;
end;

-- resets, at most RESETS in a run

procedure LoseLine(var s: System; side: Side);
begin
  s.line[side].count := 0;
  undefine s.line[side].slot;
end;

procedure ResetBlock(var s: System);
begin
  LoseLine(s, BLOCK);
  LoseLine(s, MODULE);
  ResetSequences(s);
  for t: Tag do
    s.order.state[t] := FREE;
    undefine s.order.command_seq[t];
    undefine s.order.command_acked[t];
    for b: Beat do
      s.order.valid[t][b] := false;
    end;
    undefine s.order.data[t];
    s.tag_busy[t] := false;
  end;
  undefine s.order.issue;
  s.order.issue_count := 0;
  s.order.head_beat := 0;
  undefine s.order.release;
  s.order.release_count := 0;
  s.module_reset_seen := false;
  EnterTraining(s, BLOCK);
  s.endpoint[BLOCK].reset_flag := true;
end;

procedure ResetModule(var s: System);
begin
  LoseLine(s, BLOCK);
  LoseLine(s, MODULE);
  ResetSequences(s);
  EnterTraining(s, MODULE);
  s.endpoint[MODULE].reset_flag := true;
end;

-- Training words and restart frames repeat on a real line.  Here one is
-- sent only when it can change the far end or the sender, so that the
-- exchange comes to rest.
function CanSendTraining(var s: System; side: Side): boolean;
var
  peer: Side;
begin
  peer := 1 - side;
  if s.endpoint[side].link != TRAINING | s.line[side].count != 0 then
    return false;
  end;
  switch s.endpoint[peer].link
  case UP:
    return true;
  case RESTART:
    return !s.endpoint[side].aligned;
  case TRAINING:
    return !s.endpoint[peer].aligned | s.endpoint[side].aligned;
  end;
end;

procedure SendTraining(var s: System; side: Side);
var
  frame: Frame;
begin
  undefine frame;
  frame.kind := TRAIN;
  frame.flag := s.endpoint[side].aligned;
  s.line[side].slot[0] := frame;
  s.line[side].count := 1;
end;

function CanSendRestart(var s: System; side: Side): boolean;
var
  peer: Side;
begin
  peer := 1 - side;
  if s.endpoint[side].link != RESTART | s.line[side].count != 0 then
    return false;
  end;
  switch s.endpoint[peer].link
  case UP:
    if !s.endpoint[side].heard then
      return true;
    end;
  case TRAINING:
    if s.endpoint[peer].aligned then
      return true;
    end;
  case RESTART:
    if !s.endpoint[peer].heard
       | (s.endpoint[side].heard & !s.endpoint[peer].confirmed) then
      return true;
    end;
  end;
  return s.endpoint[side].heard & !s.endpoint[side].confirm_sent;
end;

procedure SendRestart(var s: System; side: Side);
var
  frame: Frame;
begin
  undefine frame;
  if s.endpoint[side].heard then
    frame.kind := CONFIRM;
    s.endpoint[side].confirm_sent := true;
  else
    frame.kind := REQUEST;
  end;
  frame.flag := s.endpoint[side].reset_flag;
  Send(s, side, frame);
  if frame.flag then
    undefine s.line[side].slot[s.line[side].count - 1].ack;
  end;
  if s.endpoint[side].confirmed & s.endpoint[side].confirm_sent then
    EnterUp(s, side);
  end;
end;

function CanRestartTimeout(var s: System; side: Side): boolean;
begin
  return RESTART_TIMEOUT & s.endpoint[side].link = RESTART
       & s.line[BLOCK].count = 0 & s.line[MODULE].count = 0;
end;

-- clear gen bits that no frame holds

function TagReferenced(var s: System; t: Tag): boolean;
begin
  if s.tag_busy[t] | s.module_read[t].active then
    return true;
  end;
  for side: Side do
    for i := 0 to LINE_DEPTH - 1 do
      if i < s.line[side].count
         & (s.line[side].slot[i].kind = READ | s.line[side].slot[i].kind = DATA)
         & s.line[side].slot[i].tag = t then
        return true;
      end;
    end;
    for x: Seq do
      if !isundefined(s.endpoint[side].bank[x].kind)
         & (s.endpoint[side].bank[x].kind = READ | s.endpoint[side].bank[x].kind = DATA)
         & s.endpoint[side].bank[x].tag = t then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure Normalize(var s: System);
begin
  for t: Tag do
    if s.tag_gen[t] & !TagReferenced(s, t) then
      s.tag_gen[t] := false;
    end;
  end;
end;

-- actions

function CanSendNak(var s: System; side: Side): boolean;
begin
  return s.endpoint[side].link = UP & s.endpoint[side].nak_send & Room(s, side);
end;

procedure SendNak(var s: System; side: Side);
var
  frame: Frame;
begin
  undefine frame;
  frame.kind := NAK;
  Send(s, side, frame);
  s.endpoint[side].nak_send := false;
end;

function CanSendReplayed(var s: System; side: Side): boolean;
begin
  return s.endpoint[side].link = UP & !s.endpoint[side].nak_send
       & s.endpoint[side].replaying & Room(s, side);
end;

procedure SendReplayed(var s: System; side: Side);
var
  x: Offset;
  e: Entry;
  frame: Frame;
begin
  x := s.endpoint[side].replay_next;
  e := s.endpoint[side].bank[Modulo(x)];
  undefine frame;
  frame.kind := e.kind;
  frame.seq := x;
  if e.kind = READ | e.kind = DATA then
    frame.tag := e.tag;
    frame.gen := e.gen;
  end;
  if e.kind = DATA then
    frame.beat := e.beat;
  end;
  Send(s, side, frame);
  if x < 0 then
    undefine s.endpoint[side].bank[Modulo(x)];
  end;
  s.endpoint[side].replay_next := x + 1;
  if s.endpoint[side].replay_next = s.endpoint[side].next then
    s.endpoint[side].replaying := false;
    undefine s.endpoint[side].replay_next;
    if s.endpoint[side].deferred then
      s.endpoint[side].deferred := false;
      StartReplay(s, side);
    end;
  end;
end;

-- Idle frames are sent only when they tell the far end something new, so
-- that a quiet link comes to rest.  Every other frame carries the
-- acknowledge too.
function CanSendIdle(var s: System; side: Side): boolean;
begin
  return s.endpoint[side].link = UP
       & !s.endpoint[side].nak_send & !s.endpoint[side].replaying
       & s.line[side].count = 0
       & ((s.endpoint[side].expected != 0 & s.endpoint[1 - side].link = UP)
          | s.endpoint[1 - side].link = RESTART);
end;

procedure SendIdle(var s: System; side: Side);
var
  frame: Frame;
begin
  undefine frame;
  frame.kind := IDLE;
  Send(s, side, frame);
end;

-- The timeout is taken to be longer than a round trip, so it expires
-- only with nothing in flight.
function CanTimeout(var s: System; side: Side): boolean;
begin
  return s.endpoint[side].link = UP
       & !s.endpoint[side].replaying & s.endpoint[side].next > 0
       & s.line[BLOCK].count = 0 & s.line[MODULE].count = 0;
end;

function CanReceive(var s: System; side: Side): boolean;
begin
  return s.line[side].count > 0;
end;

procedure ReceiveFrame(var s: System; side: Side; corrupted: boolean);
var
  frame: Frame;
begin
  frame := s.line[side].slot[0];
  Pop(s, side);
  if corrupted then
    s.corruptions_left := s.corruptions_left - 1;
    undefine frame;
    frame.kind := BAD;
  end;
  Receive(s, 1 - side, frame);
end;

function MayNumber(var s: System; side: Side): boolean;
begin
  return s.endpoint[side].link = UP & !s.endpoint[side].nak_send & !s.endpoint[side].replaying
       & s.endpoint[side].next < WINDOW & Room(s, side);
end;

procedure SchedulerRead(var s: System; t: Tag);
var
  e: Entry;
begin
  if s.order.state[t] != FREE then
    error "block: tag reused while outstanding";
  end;
  s.tag_busy[t] := true;
  s.tag_gen[t] := !s.tag_gen[t];
  undefine e;
  e.kind := READ;
  e.tag := t;
  e.gen := s.tag_gen[t];
  s.order.state[t] := ISSUED;
  s.order.command_seq[t] := s.endpoint[BLOCK].next;
  s.order.command_acked[t] := false;
  s.order.issue[s.order.issue_count] := t;
  s.order.issue_count := s.order.issue_count + 1;
  Number(s, BLOCK, e);
end;

function CanSendData(var s: System; t: Tag; b: Beat): boolean;
begin
  return s.module_read[t].active & !s.module_read[t].sent[b]
       & MayNumber(s, MODULE);
end;

procedure SendData(var s: System; t: Tag; b: Beat);
var
  e: Entry;
  done: boolean;
begin
  e.kind := DATA;
  e.tag := t;
  e.beat := b;
  e.gen := s.module_read[t].gen;
  s.module_read[t].sent[b] := true;
  done := true;
  for c: Beat do
    done := done & s.module_read[t].sent[c];
  end;
  if done then
    s.module_read[t].active := false;
    undefine s.module_read[t].gen;
    undefine s.module_read[t].sent;
  end;
  Number(s, MODULE, e);
end;

function CanDeliver(var s: System): boolean;
begin
  return s.order.issue_count > 0
       & s.order.valid[s.order.issue[0]][s.order.head_beat];
end;

procedure Deliver(var s: System);
var
  t: Tag;
begin
  t := s.order.issue[0];
  if s.order.data[t][s.order.head_beat] != s.tag_gen[t] then
    error "scheduler: read data of another read";
  end;
  if s.order.head_beat = BEATS - 1 then
    s.order.head_beat := 0;
    for i := 0 to TAGS - 1 do
      if i + 1 < s.order.issue_count then
        s.order.issue[i] := s.order.issue[i + 1];
      else
        undefine s.order.issue[i];
      end;
    end;
    s.order.issue_count := s.order.issue_count - 1;
    s.order.state[t] := RETURNED;
    s.order.release[s.order.release_count] := t;
    s.order.release_count := s.order.release_count + 1;
  else
    s.order.head_beat := s.order.head_beat + 1;
  end;
end;

function CanRelease(var s: System): boolean;
begin
  return s.order.release_count > 0
       & !Unacknowledged(s, BLOCK, s.order.command_seq[s.order.release[0]]);
end;

procedure Release(var s: System);
var
  t: Tag;
begin
  t := s.order.release[0];
  if s.order.state[t] != RETURNED | !s.tag_busy[t] then
    error "tag freed twice";
  end;
  if !s.order.command_acked[t] then
    error "tag freed before its read command was acknowledged";
  end;
  s.order.state[t] := FREE;
  undefine s.order.command_seq[t];
  undefine s.order.command_acked[t];
  s.tag_busy[t] := false;

  -- A beat stays valid until its tag is issued again.  Nothing reads it
  -- while the tag is free, so it is cleared here.
  for b: Beat do
    s.order.valid[t][b] := false;
  end;
  undefine s.order.data[t];
  for i := 0 to TAGS - 1 do
    if i + 1 < s.order.release_count then
      s.order.release[i] := s.order.release[i + 1];
    else
      undefine s.order.release[i];
    end;
  end;
  s.order.release_count := s.order.release_count - 1;
end;

-- quiescence

function Quiescent(var s: System): boolean;
begin
  for t: Tag do
    if s.tag_busy[t] then
      return false;
    end;
  end;
  if s.module_reset_seen then
    return false;
  end;
  for side: Side do
    if s.endpoint[side].link != UP | s.endpoint[side].reset_flag then
      return false;
    end;
    if s.endpoint[side].next != 0 | s.endpoint[side].replaying
       | s.endpoint[side].deferred | s.endpoint[side].nak_send
       | s.line[side].count != 0 then
      return false;
    end;
  end;
  return true;
end;

-- One step of the drain schedule: no new work, no corruption, no reset,
-- and a timer expires only when nothing else can move.  The two sides
-- take turns to send.  Returns false when nothing moved.
function DrainStep(var s: System; var turn: Side): boolean;
var
  side: Side;
begin
  if CanDeliver(s) then
    Deliver(s);
    return true;
  end;
  if CanRelease(s) then
    Release(s);
    return true;
  end;
  for i: Side do
    side := (turn + i) % 2;
    if CanReceive(s, side) then
      ReceiveFrame(s, side, false);
      return true;
    end;
  end;
  for i: Side do
    side := (turn + i) % 2;
    if CanSendNak(s, side) then
      SendNak(s, side);
      turn := 1 - side;
      return true;
    end;
    if CanSendReplayed(s, side) then
      SendReplayed(s, side);
      turn := 1 - side;
      return true;
    end;
    if side = MODULE then
      for t: Tag do
        for b: Beat do
          if CanSendData(s, t, b) then
            SendData(s, t, b);
            turn := 1 - side;
      return true;
          end;
        end;
      end;
    end;
    if CanSendIdle(s, side) then
      SendIdle(s, side);
      turn := 1 - side;
      return true;
    end;
    if CanSendTraining(s, side) then
      SendTraining(s, side);
      turn := 1 - side;
      return true;
    end;
    if CanSendRestart(s, side) then
      SendRestart(s, side);
      turn := 1 - side;
      return true;
    end;
  end;
  if s.module_reset_seen then
    ResetBlock(s);
    return true;
  end;
  for i: Side do
    side := (turn + i) % 2;
    if CanTimeout(s, side) then
      StartReplay(s, side);
      return true;
    end;
  end;
  for i: Side do
    side := (turn + i) % 2;
    if CanRestartTimeout(s, side) then
      EnterTraining(s, side);
      return true;
    end;
  end;
  return false;
end;

function Drains(var s: System): boolean;
var
  copy: System;
  turn: Side;
begin
  copy := s;
  turn := BLOCK;
  for step := 0 to DRAIN_STEPS do
    if Quiescent(copy) then
      return true;
    end;
    if !DrainStep(copy, turn) then
      return false;
    end;
  end;
  return false;
end;

startstate "link up"
begin
  undefine sys;
  for side: Side do
    sys.endpoint[side].next := 0;
    sys.endpoint[side].replaying := false;
    sys.endpoint[side].deferred := false;
    sys.endpoint[side].expected := 0;
    sys.endpoint[side].nak_pending := false;
    sys.endpoint[side].nak_send := false;
    sys.endpoint[side].link := UP;
    sys.endpoint[side].reset_flag := false;
    sys.line[side].count := 0;
  end;
  for t: Tag do
    sys.order.state[t] := FREE;
    for b: Beat do
      sys.order.valid[t][b] := false;
    end;
    sys.tag_busy[t] := false;
    sys.tag_gen[t] := false;
    sys.module_read[t].active := false;
  end;
  sys.order.issue_count := 0;
  sys.order.head_beat := 0;
  sys.order.release_count := 0;
  sys.corruptions_left := CORRUPTIONS;
  sys.resets_left := RESETS;
  sys.module_reset_seen := false;
end;

ruleset side: Side do

  rule "send nak"
    CanSendNak(sys, side)
  ==>
  begin
    SendNak(sys, side);
    Normalize(sys);
  end;

  rule "send replayed frame"
    CanSendReplayed(sys, side)
  ==>
  begin
    SendReplayed(sys, side);
    Normalize(sys);
  end;

  rule "send idle"
    CanSendIdle(sys, side)
  ==>
  begin
    SendIdle(sys, side);
    Normalize(sys);
  end;

  rule "acknowledge timeout"
    CanTimeout(sys, side)
  ==>
  begin
    StartReplay(sys, side);
    Normalize(sys);
  end;

  rule "receive"
    CanReceive(sys, side)
  ==>
  begin
    ReceiveFrame(sys, side, false);
    Normalize(sys);
  end;

  rule "receive corrupted"
    CanReceive(sys, side) & sys.corruptions_left > 0
    & sys.line[side].slot[0].kind != TRAIN
  ==>
  begin
    ReceiveFrame(sys, side, true);
    Normalize(sys);
  end;

  rule "send training word"
    CanSendTraining(sys, side)
  ==>
  begin
    SendTraining(sys, side);
    Normalize(sys);
  end;

  rule "send restart frame"
    CanSendRestart(sys, side)
  ==>
  begin
    SendRestart(sys, side);
    Normalize(sys);
  end;

  rule "restart timeout"
    CanRestartTimeout(sys, side)
  ==>
  begin
    EnterTraining(sys, side);
    Normalize(sys);
  end;

end;

-- resets

rule "block lane reset"
  sys.resets_left > 0
==>
begin
  sys.resets_left := sys.resets_left - 1;
  LoseLine(sys, MODULE);
  EnterTraining(sys, BLOCK);
  Normalize(sys);
end;

rule "block transmit reset"
  sys.resets_left > 0
==>
begin
  sys.resets_left := sys.resets_left - 1;
  LoseLine(sys, BLOCK);
  EnterTraining(sys, BLOCK);
  Normalize(sys);
end;

rule "block core reset"
  sys.resets_left > 0
==>
begin
  sys.resets_left := sys.resets_left - 1;
  ResetBlock(sys);
  Normalize(sys);
end;

rule "module reset"
  sys.resets_left > 0
==>
begin
  sys.resets_left := sys.resets_left - 1;
  ResetModule(sys);
  Normalize(sys);
end;

rule "scheduler resets the block after STATUS bit 12"
  sys.module_reset_seen
==>
begin
  ResetBlock(sys);
  Normalize(sys);
end;

ruleset t: Tag do
  rule "scheduler sends read"
    MayNumber(sys, BLOCK) & !sys.tag_busy[t]
  ==>
  begin
    SchedulerRead(sys, t);
    Normalize(sys);
  end;
end;

ruleset t: Tag; b: Beat do
  rule "module sends read data"
    CanSendData(sys, t, b)
  ==>
  begin
    SendData(sys, t, b);
    Normalize(sys);
  end;
end;

rule "deliver beat"
  CanDeliver(sys)
==>
begin
  Deliver(sys);
  Normalize(sys);
end;

rule "release tag"
  CanRelease(sys)
==>
begin
  Release(sys);
  Normalize(sys);
end;

invariant "quiescence reachable by the drain schedule"
  Drains(sys);
