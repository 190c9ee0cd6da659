-- Replay and read-ordering pipeline
--
-- Cut down to run in under five minutes: receive events (acknowledge,
-- NAK, bad frame, read data) at least three cycles apart, a scheduler
-- that offers a frame in every cycle or in none, sched_rx always ready,
-- and 2 read tags of 2 beats (the block has 32 and 4).  The sequence
-- space is 8 with a window of 7, so that laps happen.  The read-ordering
-- tables are checked without replays and the replays with writes only.
-- A bad frame asks for a NAK whenever none is waiting, which gives at
-- least as many NAKs as the pending rule.  Left out: the link states, the
-- receive path and the error log.

const
  SEQS: 8;
  WINDOW: 7;
  WRITE_BUFFER: 4;
  PARK: 4;
  REPLAY_QUEUE: 6;
  FIFO: 8;
  SYNC_STAGES: 3;
  TX_PHASES: 9;
  EVENT_SPACING: 3;
  TURNAROUND_LIMIT: 11;
  STALL_LIMIT: 12;
  TAGS: 2;
  BEATS: 2;

type
  Seq: 0..SEQS-1;
  -- Sequence numbers are kept as offsets from the oldest unacknowledged
  -- frame, and the whole state is shifted when the acknowledge moves.
  -- The hardware only sees an offset modulo SEQS.  A bank entry holds the
  -- exact offset of the frame written into it, STALE once no replay can
  -- still read it.
  Offset: -SEQS..SEQS;
  Wide: -3*SEQS..3*SEQS;
  Tag: 0..TAGS-1;
  Beat: 0..BEATS-1;
  Kind: enum { EMPTY, IDLE, NAK, NEW, REPLAY };
  Receive: enum { QUIET, GOOD, BAD, NAK_FRAME, RESPONSE };
  Scope: enum { REPLAYS, READS };
  TagState: enum { FREE, ISSUED, RETURNED };

  -- first marks the first frame that a replay reads, for the turnaround;
  -- read and tag describe a new frame once it is numbered
  Stage: record
    kind: Kind;
    seq: Offset;
    first: boolean;
    read: boolean;
    tag: Tag;
  end;

  Pipe: record
    scope: Scope;
    busy: boolean;

    -- sequence tracker
    next: 0..WINDOW;
    arm: boolean;
    request: boolean;
    request_first: Offset;
    request_last: Offset;
    replaying: boolean;
    replay_expect: Offset;
    replay_last: Offset;
    deferred: boolean;
    nak_send: boolean;
    acked_pin: Offset;
    timing: boolean;
    turnaround: 0..TURNAROUND_LIMIT;
    stall: 0..STALL_LIMIT;
    cooldown: 0..EVENT_SPACING-1;

    -- framer, CRC stage and transmit FIFO
    framer: Stage;
    crc: Stage;
    fifo: 0..FIFO;
    sync: array [1..SYNC_STAGES] of boolean;
    phase: 0..TX_PHASES-1;

    -- partition input
    txq: Stage;
    park: 0..PARK;
    replay_queue: array [0..REPLAY_QUEUE-1] of Stage;
    replay_count: 0..REPLAY_QUEUE;
    ready: array [0..2] of boolean;
    replay_ready: array [0..3] of boolean;

    -- replay bank at the top
    ready_copy: boolean;
    replay_ready_copy: boolean;
    bank_valid: boolean;
    bank_seq: Offset;
    bank_read: boolean;
    bank_tag: Tag;
    buffer: array [0..WRITE_BUFFER-1] of Offset;
    buffer_count: 0..WRITE_BUFFER;
    sram: array [Seq] of Offset;
    replay_valid: boolean;
    replay_first: Offset;
    replay_final: Offset;
    sequencer: boolean;
    read_next: Offset;
    read_next_first: boolean;
    read_last: Offset;
    sram_read: boolean;
    read_seq: Offset;
    read_data: Offset;
    read_first: boolean;
    output: Stage;

    -- read ordering at the top; command_offset is for checking only
    acked_top: Offset;
    last_bank: Offset;
    state: array [Tag] of TagState;
    command_seq: array [Tag] of Seq;
    command_offset: array [Tag] of Offset;
    valid: array [Tag] of array [Beat] of boolean;
    issue: array [0..TAGS-1] of Tag;
    issue_count: 0..TAGS;
    head_beat: Beat;
    release: array [0..TAGS-1] of Tag;
    release_count: 0..TAGS;

    -- scheduler and module, for checking
    tag_busy: array [Tag] of boolean;
    tag_sent: array [Tag] of boolean;
    returned: array [Tag] of array [Beat] of boolean;
  end;

var
  p: Pipe;

const
  STALE: -SEQS;

function Modulo(x: Wide): Seq;
begin
  return (x + 3 * SEQS) % SEQS;
end;

function Occupied(s: Stage): 0..1;
begin
  if s.kind = EMPTY then
    return 0;
  else
    return 1;
  end;
end;

function SyncCount(): 0..SYNC_STAGES;
var
  n: 0..SYNC_STAGES;
begin
  n := 0;
  for i := 1 to SYNC_STAGES do
    if p.sync[i] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- no new frame on its way from the scheduler to the framer
function Drained(): boolean;
begin
  return p.output.kind != NEW & p.txq.kind != NEW & p.park = 0;
end;

-- frames numbered and written into the FIFO, the most the far end can
-- have acknowledged
function Sent(): 0..WINDOW;
var
  n: 0..WINDOW;
begin
  n := p.next;
  if p.framer.kind = NEW then
    n := n - 1;
  end;
  if p.crc.kind = NEW then
    n := n - 1;
  end;
  return n;
end;

-- the framer's choice for this cycle, by priority
function Choice(): Kind;
var
  seen: 0..FIFO + SYNC_STAGES;
  stages: 0..2;
begin
  if p.scope = READS then
    if p.busy & p.next < WINDOW then
      return NEW;
    else
      return EMPTY;
    end;
  end;
  seen := p.fifo + SyncCount();
  stages := Occupied(p.framer) + Occupied(p.crc);
  if seen + stages + 1 > FIFO then
    return EMPTY;
  elsif p.nak_send then
    return NAK;
  elsif p.replay_count > 0 | p.txq.kind = REPLAY then
    return REPLAY;
  elsif (p.park > 0 | p.txq.kind = NEW) & !p.arm & !p.replaying
        & p.next < WINDOW then
    return NEW;
  elsif seen + stages <= 2 then
    return IDLE;
  else
    return EMPTY;
  end;
end;

function Lower(x: Offset; k: 0..WINDOW): Offset;
begin
  if x - k < STALE then
    return STALE;
  else
    return x - k;
  end;
end;

procedure ShiftStage(var s: Stage; k: 0..WINDOW);
begin
  if s.kind = REPLAY | (s.kind = NEW & !isundefined(s.seq)) then
    s.seq := Lower(s.seq, k);
  end;
end;

-- move the base by k acknowledged frames
procedure Shift(k: 0..WINDOW);
var
  old: array [Seq] of Offset;
begin
  p.next := p.next - k;
  if p.request then
    p.request_first := Lower(p.request_first, k);
    p.request_last := Lower(p.request_last, k);
  end;
  if p.replaying then
    p.replay_expect := Lower(p.replay_expect, k);
    p.replay_last := Lower(p.replay_last, k);
  end;
  p.acked_pin := Lower(p.acked_pin, k);
  ShiftStage(p.framer, k);
  ShiftStage(p.crc, k);
  ShiftStage(p.txq, k);
  ShiftStage(p.output, k);
  for i := 0 to REPLAY_QUEUE - 1 do
    if i < p.replay_count then
      ShiftStage(p.replay_queue[i], k);
    end;
  end;
  if p.bank_valid then
    p.bank_seq := Lower(p.bank_seq, k);
  end;
  for i := 0 to WRITE_BUFFER - 1 do
    if i < p.buffer_count then
      p.buffer[i] := Lower(p.buffer[i], k);
    end;
  end;
  old := p.sram;
  for i: Seq do
    p.sram[i] := Lower(old[Modulo(i + k)], k);
  end;
  if p.replay_valid then
    p.replay_first := Lower(p.replay_first, k);
    p.replay_final := Lower(p.replay_final, k);
  end;
  if p.sequencer then
    p.read_next := Lower(p.read_next, k);
    p.read_last := Lower(p.read_last, k);
  end;
  if p.sram_read then
    p.read_seq := Lower(p.read_seq, k);
    p.read_data := Lower(p.read_data, k);
  end;
  if p.scope = READS then
    p.acked_top := Lower(p.acked_top, k);
    p.last_bank := Lower(p.last_bank, k);
  end;
  for t: Tag do
    if p.state[t] != FREE then
      p.command_seq[t] := Modulo(p.command_seq[t] - k);
      p.command_offset[t] := Lower(p.command_offset[t], k);
    end;
  end;
end;

-- bank entries below every live read pointer can never be read again
procedure Canonicalize();
var
  floor: Offset;
begin
  floor := 0;
  if p.request & p.request_first < floor then
    floor := p.request_first;
  end;
  if p.replay_valid & p.replay_first < floor then
    floor := p.replay_first;
  end;
  if p.sequencer & p.read_next < floor then
    floor := p.read_next;
  end;
  for i: Seq do
    if p.sram[i] < floor then
      p.sram[i] := STALE;
    end;
  end;
  for t: Tag do
    if p.state[t] != FREE & p.command_offset[t] < -1 then
      p.command_offset[t] := -1;
    end;
  end;
end;

procedure Cycle(change: boolean; event: Receive; advance: 0..WINDOW;
                kind: 0..TAGS; response: 0..TAGS*BEATS-1);
var
  o: Pipe;
  take: Stage;
  numbered: 0..WINDOW;
  replay_event: boolean;
  engaged: boolean;
  deferred: boolean;
  ends: boolean;
  start: boolean;
  drain: boolean;
  read: boolean;
  current: Offset;
  final: Offset;
  merged: Offset;
  queued: 0..REPLAY_QUEUE + 5;
  parked: 0..PARK + 4;
  t: Tag;
  b: Beat;
  head: Tag;
  distance: Seq;
  span: Seq;
begin
  o := p;
  if change then
    p.busy := !o.busy;
  end;

  -- framer
  undefine take;
  take.kind := Choice();
  switch take.kind
  case REPLAY:
    if o.replay_count > 0 then
      take := o.replay_queue[0];
    else
      take := o.txq;
    end;
    if !o.replaying then
      error "replayed frame outside a replay";
    end;
    if take.seq != o.replay_expect then
      error "replayed frames out of order";
    end;
  case NEW:
    take.seq := o.next;
    take.first := false;
    take.read := kind > 0;
    if kind > 0 then
      take.tag := kind - 1;
      if p.tag_busy[take.tag] then
        error "scheduler reused a busy tag";
      end;
      p.tag_busy[take.tag] := true;
    end;
  end;
  p.framer := take;
  p.crc := o.framer;
  numbered := o.next;
  if take.kind = NEW then
    numbered := o.next + 1;
  end;
  p.next := numbered;
  if take.kind = NAK then
    p.nak_send := false;
  end;

  -- turnaround, counted to the FIFO write of the first replayed frame
  if o.timing then
    if o.crc.kind = REPLAY & o.crc.first then
      p.timing := false;
      undefine p.turnaround;
    elsif o.turnaround + 1 >= TURNAROUND_LIMIT then
      error "replay turnaround over eleven cycles";
    else
      p.turnaround := o.turnaround + 1;
    end;
  end;

  -- transmit FIFO, drained at line rate (eight tx_clk edges in nine core
  -- cycles); the core sees each drain late
  drain := o.fifo > 0 & o.phase != 0;
  if o.scope = REPLAYS then
    p.phase := (o.phase + 1) % TX_PHASES;
  end;
  if o.fifo - (drain ? 1 : 0) + Occupied(o.crc) > FIFO then
    error "transmit FIFO overflow";
  end;
  if o.scope = REPLAYS then
    p.fifo := o.fifo - (drain ? 1 : 0) + Occupied(o.crc);
    p.sync[1] := drain;
    for i := 2 to SYNC_STAGES do
      p.sync[i] := o.sync[i - 1];
    end;
  end;
  if o.crc.kind = NEW & o.crc.read then
    p.tag_sent[o.crc.tag] := true;
  end;

  -- receive events
  if event != QUIET | advance > 0 then
    p.cooldown := EVENT_SPACING - 1;
  elsif o.cooldown > 0 then
    p.cooldown := o.cooldown - 1;
  end;
  if event = BAD then
    p.nak_send := true;
  end;

  -- A NAK is checked against the acknowledge in the cycle it arrives and
  -- arms a replay in the next (cycle -1), which stops the numbering.  The
  -- armed range is then registered as the request (cycle 0), or dropped
  -- when it is empty.
  replay_event := event = NAK_FRAME;
  engaged := o.arm | o.replaying;
  deferred := o.deferred | (replay_event & engaged);
  ends := take.kind = REPLAY & take.seq = o.replay_last;
  start := o.arm & o.next > 0;
  p.arm := (replay_event & !engaged) | (o.arm & !start & deferred);
  if o.arm & !start then
    p.deferred := false;
  end;
  if o.replaying then
    p.replay_expect := o.replay_expect + (take.kind = REPLAY ? 1 : 0);
    if take.kind = REPLAY then
      p.stall := 0;
    elsif o.stall + 1 >= STALL_LIMIT then
      error "replay stalled";
    else
      p.stall := o.stall + 1;
    end;
    p.deferred := deferred;
    if ends then
      if o.next - 1 != o.replay_last then
        error "frame numbered after the replay request, outside its range";
      end;
      p.replaying := false;
      undefine p.replay_expect;
      undefine p.replay_last;
      undefine p.stall;
      p.deferred := false;
      p.arm := deferred;
    end;
  end;
  p.request := start;
  if start then
    p.request_first := 0;
    p.request_last := o.next - 1;
    p.replaying := true;
    p.replay_expect := 0;
    p.replay_last := o.next - 1;
    p.stall := 0;
    p.deferred := replay_event;
    p.timing := true;
    p.turnaround := 0;
  else
    undefine p.request_first;
    undefine p.request_last;
  end;

  -- park queue, bypassed when empty
  parked := o.park;
  if o.txq.kind = NEW then
    parked := parked + 1;
  end;
  if take.kind = NEW & o.scope = REPLAYS then
    parked := parked - 1;
  end;
  if parked > PARK then
    error "park queue overflow";
  end;
  p.park := parked;

  -- replay queue, bypassed when empty
  queued := o.replay_count;
  if take.kind = REPLAY & o.replay_count > 0 then
    for i := 0 to REPLAY_QUEUE - 1 do
      if i + 1 < o.replay_count then
        p.replay_queue[i] := o.replay_queue[i + 1];
      else
        undefine p.replay_queue[i];
      end;
    end;
    queued := queued - 1;
  end;
  if o.txq.kind = REPLAY & !(take.kind = REPLAY & o.replay_count = 0) then
    if queued >= REPLAY_QUEUE then
      error "replay queue overflow";
    end;
    p.replay_queue[queued] := o.txq;
    queued := queued + 1;
  end;
  p.replay_count := queued;

  -- ready registers, sized for every frame still in flight
  p.ready[0] := parked + (o.ready[0] ? 1 : 0) + (o.ready[1] ? 1 : 0)
              + (o.ready[2] ? 1 : 0) <= PARK - 1;
  p.ready[1] := o.ready[0];
  p.ready[2] := o.ready[1];
  p.replay_ready[0] := queued + (o.replay_ready[0] ? 1 : 0)
                     + (o.replay_ready[1] ? 1 : 0) + (o.replay_ready[2] ? 1 : 0)
                     + (o.replay_ready[3] ? 1 : 0) <= REPLAY_QUEUE - 1;
  for i := 1 to 3 do
    p.replay_ready[i] := o.replay_ready[i - 1];
  end;

  -- partition input register
  p.txq := o.output;

  -- top: registered copies of the partition outputs
  p.ready_copy := o.ready[0];
  p.replay_ready_copy := o.replay_ready[0];
  p.bank_valid := o.framer.kind = NEW;
  if o.framer.kind = NEW then
    p.bank_seq := o.framer.seq;
    p.bank_read := o.framer.read;
    if o.framer.read then
      p.bank_tag := o.framer.tag;
    else
      undefine p.bank_tag;
    end;
  else
    undefine p.bank_seq;
    undefine p.bank_read;
    undefine p.bank_tag;
  end;
  p.replay_valid := o.request;
  if o.request then
    p.replay_first := o.request_first;
    p.replay_final := o.request_last;
  else
    undefine p.replay_first;
    undefine p.replay_final;
  end;
  if o.scope = READS then
    p.acked_top := o.acked_pin;
  end;
  p.acked_pin := advance - 1;

  -- replay sequencer, one read per cycle while its ready copy is high
  read := false;
  if o.replay_valid & o.sequencer then
    error "replay request while the sequencer is busy";
  end;
  if o.replay_valid | o.sequencer then
    if o.replay_valid then
      current := o.replay_first;
      final := o.replay_final;
    else
      current := o.read_next;
      final := o.read_last;
    end;
    if o.replay_ready_copy then
      read := true;
      p.read_seq := current;
      p.read_data := o.sram[Modulo(current)];
      p.read_first := o.replay_valid | o.read_next_first;
      if current = final then
        p.sequencer := false;
        undefine p.read_next;
        undefine p.read_next_first;
        undefine p.read_last;
      else
        p.sequencer := true;
        p.read_next := current + 1;
        p.read_next_first := false;
        p.read_last := final;
      end;
    else
      p.sequencer := true;
      p.read_next := current;
      p.read_next_first := o.replay_valid | o.read_next_first;
      p.read_last := final;
    end;
  end;
  p.sram_read := read;
  if !read then
    undefine p.read_seq;
    undefine p.read_data;
    undefine p.read_first;
  end;

  -- write buffer: one write in every cycle with no read at the port and no
  -- read data, since the search and the write share one entry multiplexer
  if !read & !o.sram_read & o.buffer_count > 0 then
    p.sram[Modulo(o.buffer[0])] := o.buffer[0];
    for i := 0 to WRITE_BUFFER - 1 do
      if i + 1 < o.buffer_count then
        p.buffer[i] := o.buffer[i + 1];
      else
        undefine p.buffer[i];
      end;
    end;
    p.buffer_count := o.buffer_count - 1;
  end;
  if o.bank_valid then
    if p.buffer_count >= WRITE_BUFFER then
      error "write buffer overflow";
    end;
    p.buffer[p.buffer_count] := o.bank_seq;
    p.buffer_count := p.buffer_count + 1;
  end;

  -- read data register: the newest write buffer match replaces the SRAM data
  if o.sram_read then
    merged := o.read_data;
    for i := 0 to WRITE_BUFFER - 1 do
      if i < o.buffer_count & Modulo(o.buffer[i]) = Modulo(o.read_seq) then
        merged := o.buffer[i];
      end;
    end;
    if merged != o.read_seq then
      error "replayed frame differs from the frame numbered with its sequence";
    end;
    undefine p.output;
    p.output.kind := REPLAY;
    p.output.seq := o.read_seq;
    p.output.first := o.read_first;
  elsif o.busy & o.ready_copy & !o.replay_valid & !o.sequencer
        & o.scope = REPLAYS then
    undefine p.output;
    p.output.kind := NEW;
  else
    undefine p.output;
    p.output.kind := EMPTY;
  end;

  -- read ordering: a read command seen on bank_
  if o.bank_valid then
    if o.scope = READS then
      p.last_bank := o.bank_seq;
    end;
    if o.bank_read then
      t := o.bank_tag;
      if o.state[t] != FREE then
        error "tag table row written for an outstanding tag";
      end;
      p.state[t] := ISSUED;
      for c: Beat do
        p.valid[t][c] := false;
      end;
      p.command_seq[t] := Modulo(o.bank_seq);
      p.command_offset[t] := o.bank_seq;
      p.issue[o.issue_count] := t;
      p.issue_count := o.issue_count + 1;
    end;
  end;

  -- a read data frame on rxq_
  if event = RESPONSE then
    t := response / BEATS;
    b := response % BEATS;
    if o.state[t] != ISSUED then
      error "read data for a tag that is not outstanding";
    end;
    if o.valid[t][b] then
      error "read data beat already valid";
    end;
    p.valid[t][b] := true;
    p.returned[t][b] := true;
  end;

  -- The head of the issue queue returns beat by beat on sched_rx.  A beat
  -- stays valid until its tag is issued again, so a repeat is dropped.
  if o.issue_count > 0 then
    head := o.issue[0];
    if o.valid[head][o.head_beat] then
      if !o.returned[head][o.head_beat] then
        error "sched_rx: beat returned that the module did not send";
      end;
      if o.head_beat = BEATS - 1 then
        p.head_beat := 0;
        for i := 0 to TAGS - 1 do
          if i + 1 < p.issue_count then
            p.issue[i] := p.issue[i + 1];
          else
            undefine p.issue[i];
          end;
        end;
        p.issue_count := p.issue_count - 1;
        p.state[head] := RETURNED;
        p.release[o.release_count] := head;
        p.release_count := o.release_count + 1;
      else
        p.head_beat := o.head_beat + 1;
      end;
    end;
  end;

  -- the oldest returned tag is freed once its command is acknowledged
  if o.release_count > 0 then
    t := o.release[0];
    distance := Modulo(o.command_seq[t] - o.acked_top - 1);
    span := Modulo(o.last_bank - o.acked_top);
    if distance >= span then
      if o.command_offset[t] >= 0 then
        error "tag freed before its read command was acknowledged";
      end;
      p.state[t] := FREE;
      undefine p.command_seq[t];
      undefine p.command_offset[t];

      -- valid bits are cleared here rather than at the next issue, since
      -- nothing reads them while the tag is free
      for c: Beat do
        p.valid[t][c] := false;
      end;
      p.tag_busy[t] := false;
      p.tag_sent[t] := false;
      for c: Beat do
        p.returned[t][c] := false;
      end;
      for i := 0 to TAGS - 1 do
        if i + 1 < p.release_count then
          p.release[i] := p.release[i + 1];
        else
          undefine p.release[i];
        end;
      end;
      p.release_count := p.release_count - 1;
    end;
  end;

  -- acknowledge
  if advance > 0 then
    Shift(advance);
  end;
  Canonicalize();
end;

-- The read-ordering tables see only bank_, acked_ and rxq_, which a
-- replay does not change.  They are checked with the replay machinery
-- quiet and the transmit path reduced to the framer and CRC stages, and
-- the replay machinery is checked with writes only.
ruleset phase: 0..TX_PHASES-1; scope: Scope do
  startstate "reset"
  begin
    undefine p;
    p.scope := scope;
    p.busy := false;
    p.next := 0;
    p.arm := false;
    p.request := false;
    p.replaying := false;
    p.deferred := false;
    p.nak_send := false;
    p.acked_pin := -1;
    p.timing := false;
    p.cooldown := 0;
    p.framer.kind := EMPTY;
    p.crc.kind := EMPTY;
    p.fifo := 0;
    for i := 1 to SYNC_STAGES do
      p.sync[i] := false;
    end;
    p.phase := (scope = READS ? 0 : phase);
    p.txq.kind := EMPTY;
    p.park := 0;
    p.replay_count := 0;
    for i := 0 to 2 do
      p.ready[i] := false;
    end;
    for i := 0 to 3 do
      p.replay_ready[i] := false;
    end;
    p.ready_copy := false;
    p.replay_ready_copy := false;
    p.bank_valid := false;
    p.buffer_count := 0;
    for i: Seq do
      p.sram[i] := STALE;
    end;
    p.replay_valid := false;
    p.sequencer := false;
    p.sram_read := false;
    p.output.kind := EMPTY;
    if scope = READS then
      p.acked_top := -1;
      p.last_bank := -1;
    end;
    for t: Tag do
      p.state[t] := FREE;
      for b: Beat do
        p.valid[t][b] := false;
        p.returned[t][b] := false;
      end;
      p.tag_busy[t] := false;
      p.tag_sent[t] := false;
    end;
    p.issue_count := 0;
    p.head_beat := 0;
    p.release_count := 0;
  end;
end;

-- One firing is one core_clk cycle.  The parameters are what the cycle
-- brings from outside: a change between a scheduler that offers a frame
-- in every cycle and one that offers none, what the checker decoded,
-- whether that frame moves the acknowledge by one frame or to the last
-- frame sent, which read tag a frame numbered in this cycle carries (0
-- for a write), and which beat a read data frame carries.  An
-- acknowledge timeout acts as a NAK that leaves the acknowledge where it
-- is, so it needs no input of its own.
ruleset change: boolean; event: Receive; step: 0..2; kind: 0..TAGS;
        response: 0..TAGS*BEATS-1 do
  rule "cycle"
    (!change | p.busy | Drained())
    & ((event = QUIET & step = 0) | p.cooldown = 0)
    & (event != RESPONSE | p.scope = READS)
    & (event = RESPONSE | response = 0)
    & (kind = 0 | (p.scope = READS & !p.tag_busy[kind - 1] & Choice() = NEW))
    & (p.scope = REPLAYS | (event != BAD & event != NAK_FRAME))
    & (event != BAD | !p.nak_send)
    & (event != GOOD | step > 0)
    & (event != RESPONSE | (step = 0
         & p.tag_sent[response / BEATS]
         & !p.returned[response / BEATS][response % BEATS]))
    & (step = 0 | ((event = GOOD | event = NAK_FRAME) & Sent() >= step))
  ==>
  begin
    Cycle(change, event, (step = 2 ? Sent() : step), kind, response);
  end;
end;
