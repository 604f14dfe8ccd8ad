const
  IN_CREDITS: 4;
  SWEEP_CYCLES: 2;
  POOL_CELLS: 4;
  SEGMENT_CELLS: 2;
  QUEUE_SEGMENTS: 2;
  BEATS: 4;
  SKID_ENTRIES: 2;
  LOOKUP_STAGES: 2;

type
  Kind: enum { White, Red, Blue };
  CreditCount: 0..IN_CREDITS;
  BufferIndex: 0..IN_CREDITS - 2;
  CellIndex: 0..SEGMENT_CELLS - 1;
  SegmentSize: 1..SEGMENT_CELLS;
  OpenSize: 0..SEGMENT_CELLS - 1;
  PoolCount: 0..POOL_CELLS;
  QueueIndex: 0..QUEUE_SEGMENTS - 1;
  QueueCount: 0..QUEUE_SEGMENTS;
  BeatIndex: 0..BEATS - 1;
  SkidIndex: 0..SKID_ENTRIES - 1;
  SkidCount: 0..SKID_ENTRIES;
  StageIndex: 1..LOOKUP_STAGES;
  StageCount: 0..LOOKUP_STAGES;
  FlushCount: 0..2;

  Segment: record
    size: SegmentSize;
    cells: array [CellIndex] of Kind;
  end;

  Port: record
    valid: boolean;
    cell: Kind;
  end;

  Lookup: record
    valid: boolean;
    cell: Kind;
  end;

  -- the segment travels with beat 0 only
  Beat: record
    index: BeatIndex;
    segment: Segment;
  end;

  StageRegister: record
    valid: boolean;
    beat: Beat;
  end;

  ResetPhase: enum { Running, LinkFirstIn, CoreFirstIn, BothIn, LinkFirstOut, CoreFirstOut };
  CoreState: enum { Sweep, Ready };
  SendChoice: enum { NoSend, SendWhite, SendRed, SendBlue };
  SlotChoice: enum { SlotFree, SlotMap };
  ResetMove: enum { Hold, Both, LinkFirst, CoreFirst };

var
  phase: ResetPhase;

  -- link layer
  link_credits: CreditCount;

  -- input buffer and credit return
  core_state: CoreState;
  sweep: 0..SWEEP_CYCLES - 1;
  map_enable: boolean;
  granted: boolean;
  owed: CreditCount;
  credit: boolean;
  port: Port;
  buffer: array [BufferIndex] of Kind;
  buffer_count: 0..IN_CREDITS - 1;

  -- lookup pipeline, flush pick, select and close, pool and ready queue
  lookup: array [StageIndex] of Lookup;
  picked: boolean;
  closing: boolean;
  closing_filled: boolean;
  closing_cancelled: boolean;
  open_size: OpenSize;
  open_cells: array [CellIndex] of Kind;
  pool_used: PoolCount;
  queue: array [QueueIndex] of Segment;
  queue_count: QueueCount;

  -- egress
  egress_valid: boolean;
  egress_beat: BeatIndex;
  egress_size: SegmentSize;
  egress_segment: Segment;
  stage: StageRegister;
  skid: array [SkidIndex] of Beat;
  skid_count: SkidCount;

  -- east neighbor
  receiver_beat: BeatIndex;
  receiver_segment: Segment;

  -- checker state
  red_sent: boolean;
  red_delivered: boolean;
  blue_sent: boolean;
  blue_delivered: boolean;
  enabled_seen: boolean;

function link_in_reset(): boolean;
begin
  return phase = LinkFirstIn | phase = BothIn | phase = CoreFirstOut;
end;

function core_in_reset(): boolean;
begin
  return phase = CoreFirstIn | phase = BothIn | phase = LinkFirstOut;
end;

function lookup_count(): StageCount;
var
  count: StageCount;
begin
  count := 0;
  for s: StageIndex do
    if lookup[s].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function flushes_ahead(): FlushCount;
begin
  return (picked ? 1 : 0) + (closing ? 1 : 0);
end;

-- The design reserves four entries for the cells in I2 and I3, a cell taken now and a flush
-- picked beside it. The model counts the cells and flushes in flight instead, which admits
-- more.
function queue_room(): boolean;
begin
  return queue_count + lookup_count() + flushes_ahead() < QUEUE_SEGMENTS;
end;

function flush_closes(): boolean;
begin
  return closing & closing_filled & !closing_cancelled;
end;

function segment_copies(segment: Segment; kind: Kind): 0..SEGMENT_CELLS;
var
  count: 0..SEGMENT_CELLS;
begin
  count := 0;
  for i: CellIndex do
    if i < segment.size & segment.cells[i] = kind then
      count := count + 1;
    end;
  end;
  return count;
end;

-- copies of a cell anywhere between the link layer and the east neighbor
function copies(kind: Kind): 0..32;
var
  count: 0..32;
begin
  count := 0;
  if port.valid & port.cell = kind then
    count := count + 1;
  end;
  for i: BufferIndex do
    if i < buffer_count & buffer[i] = kind then
      count := count + 1;
    end;
  end;
  for s: StageIndex do
    if lookup[s].valid & lookup[s].cell = kind then
      count := count + 1;
    end;
  end;
  for i: CellIndex do
    if i < open_size & open_cells[i] = kind then
      count := count + 1;
    end;
  end;
  for q: QueueIndex do
    if q < queue_count then
      count := count + segment_copies(queue[q], kind);
    end;
  end;
  if egress_valid & egress_beat = 0 then
    count := count + segment_copies(egress_segment, kind);
  end;
  if stage.valid & stage.beat.index = 0 then
    count := count + segment_copies(stage.beat.segment, kind);
  end;
  for k: SkidIndex do
    if k < skid_count & skid[k].index = 0 then
      count := count + segment_copies(skid[k].segment, kind);
    end;
  end;
  if receiver_beat > 0 then
    count := count + segment_copies(receiver_segment, kind);
  end;
  return count;
end;

function same_beat(a: Beat; b: Beat): boolean;
begin
  if a.index != b.index then
    return false;
  end;
  return a.index != 0 | a.segment = b.segment;
end;

procedure enqueue(size: SegmentSize);
begin
  assert queue_count < QUEUE_SEGMENTS "segment closed into a full ready queue";
  queue[queue_count].size := size;
  for i: CellIndex do
    if i < size then
      queue[queue_count].cells[i] := open_cells[i];
    else
      undefine queue[queue_count].cells[i];
    end;
  end;
  queue_count := queue_count + 1;
  open_size := 0;
  undefine open_cells;
end;

procedure deliver(kind: Kind);
begin
  if kind = Red then
    assert !red_delivered "cell delivered twice";
    red_delivered := true;
  elsif kind = Blue then
    assert !blue_delivered "cell delivered twice";
    assert red_delivered "cells of one context delivered out of order";
    blue_delivered := true;
  end;
end;

procedure receive(beat: Beat);
begin
  assert beat.index = receiver_beat "beat out of order at the east neighbor";
  if beat.index = 0 then
    receiver_segment := beat.segment;
  end;
  if beat.index = BEATS - 1 then
    for i: CellIndex do
      if i < receiver_segment.size then
        deliver(receiver_segment.cells[i]);
      end;
    end;
    receiver_beat := 0;
    undefine receiver_segment;
  else
    receiver_beat := beat.index + 1;
  end;
end;

procedure clear_core();
begin
  core_state := Sweep;
  sweep := 0;
  map_enable := false;
  granted := false;
  owed := 0;
  credit := false;
  undefine port;
  port.valid := false;
  undefine buffer;
  buffer_count := 0;
  undefine lookup;
  for s: StageIndex do
    lookup[s].valid := false;
  end;
  picked := false;
  closing := false;
  undefine closing_filled;
  undefine closing_cancelled;
  open_size := 0;
  undefine open_cells;
  pool_used := 0;
  undefine queue;
  queue_count := 0;
  egress_valid := false;
  undefine egress_beat;
  undefine egress_size;
  undefine egress_segment;
  undefine stage;
  stage.valid := false;
  undefine skid;
  skid_count := 0;
  receiver_beat := 0;
  undefine receiver_segment;
  red_sent := false;
  red_delivered := false;
  blue_sent := false;
  blue_delivered := false;
  enabled_seen := false;
end;

procedure advance_phase(move: ResetMove);
begin
  switch phase
  case Running:
    if move = Both then
      phase := BothIn;
    elsif move = LinkFirst then
      phase := LinkFirstIn;
    elsif move = CoreFirst then
      phase := CoreFirstIn;
    end;
  case LinkFirstIn, CoreFirstIn:
    phase := BothIn;
  case BothIn:
    if move = Both then
      phase := Running;
    elsif move = LinkFirst then
      phase := LinkFirstOut;
    elsif move = CoreFirst then
      phase := CoreFirstOut;
    end;
  case LinkFirstOut, CoreFirstOut:
    phase := Running;
  end;
end;

procedure cycle(send: SendChoice; ready: boolean; slot: SlotChoice; move: ResetMove; enable: boolean;
                pick: boolean; cut: boolean);
var
  sent: Kind;
  skid_before: SkidCount;
  stage_before: boolean;
  out_beat: Beat;
  taken: boolean;
  grant: boolean;
  cells_before: StageCount;
  pool_before: PoolCount;
  queue_before: QueueCount;
  room: boolean;
  in_three: boolean;
  filled_before: boolean;
  pop: boolean;
  stage_moves: boolean;
  total: 0..2 * IN_CREDITS + 1;
begin
  -- link layer
  if send != NoSend then
    sent := send = SendRed ? Red : (send = SendBlue ? Blue : White);
    if sent = Red then
      red_sent := true;
    elsif sent = Blue then
      blue_sent := true;
    end;
  end;
  if link_in_reset() then
    link_credits := 0;
  else
    total := link_credits - (send != NoSend ? 1 : 0) + (credit ? 1 : 0);
    assert total <= IN_CREDITS "credit returned to a link layer that holds all its credits";
    link_credits := total;
  end;

  -- a core reset clears everything behind the ports, including a cell sent in this cycle
  if core_in_reset() then
    clear_core();
    advance_phase(move);
    return;
  end;

  -- state before the edge
  skid_before := skid_count;
  stage_before := stage.valid;
  cells_before := lookup_count();
  pool_before := pool_used;
  queue_before := queue_count;
  room := queue_room();
  in_three := lookup[LOOKUP_STAGES].valid;
  filled_before := open_size > 0;

  -- output port and east neighbor
  taken := skid_count > 0 & ready;
  if skid_count > 0 then
    out_beat := skid[0];
  end;
  if taken then
    receive(skid[0]);
  end;

  -- sweep, map enable and the initial credits
  grant := core_state = Ready & map_enable & !granted;
  if core_state = Ready & map_enable then
    enabled_seen := true;
  end;
  if core_state = Sweep then
    if sweep = SWEEP_CYCLES - 1 then
      core_state := Ready;
      undefine sweep;
    else
      sweep := sweep + 1;
    end;
  end;
  if enable then
    map_enable := true;
  end;

  -- I3: a flush closes the segment as it stands, and a cell in I3 beside it starts the next one
  if flush_closes() then
    assert open_size > 0 "flush closes an empty segment";
    enqueue(open_size);
  end;

  -- I3: a cell under other map fields cuts the open segment, then allocates and may close it full
  if in_three then
    if cut then
      enqueue(open_size);
    end;
    assert pool_used < POOL_CELLS "cell allocates from a full pool";
    pool_used := pool_used + 1;
    open_cells[open_size] := lookup[LOOKUP_STAGES].cell;
    if open_size = SEGMENT_CELLS - 1 then
      enqueue(SEGMENT_CELLS);
    else
      open_size := open_size + 1;
    end;
  end;

  -- flush pick, select and close: a cell in I3 in the select cycle cancels the flush
  if closing then
    closing := false;
    undefine closing_filled;
    undefine closing_cancelled;
  end;
  if picked then
    closing := true;
    closing_filled := filled_before;
    closing_cancelled := in_three;
  end;
  picked := pick;

  -- skid buffer: out_ready only decides the pop
  stage_moves := stage.valid & skid_before < SKID_ENTRIES;
  if taken then
    for k: SkidIndex do
      if k + 1 < skid_count then
        skid[k] := skid[k + 1];
      end;
    end;
    skid_count := skid_count - 1;
    undefine skid[skid_count];
  end;
  if stage_moves then
    assert skid_count < SKID_ENTRIES "skid buffer overflow";
    skid[skid_count] := stage.beat;
    skid_count := skid_count + 1;
    undefine stage;
    stage.valid := false;
  end;

  -- egress stage register, stalled as a unit while the skid buffer is full
  if !stage_before | stage_moves then
    if egress_valid then
      stage.valid := true;
      stage.beat.index := egress_beat;
      if egress_beat = 0 then
        stage.beat.segment := egress_segment;
        undefine egress_segment;
      else
        undefine stage.beat.segment;
      end;
      if egress_beat = BEATS - 1 then
        pool_used := pool_used - egress_size;
        egress_valid := false;
        undefine egress_beat;
        undefine egress_size;
      else
        egress_beat := egress_beat + 1;
      end;
    end;
  end;

  -- scheduler pick
  if !egress_valid & queue_before > 0 then
    egress_valid := true;
    egress_beat := 0;
    egress_size := queue[0].size;
    egress_segment := queue[0];
    for q: QueueIndex do
      if q + 1 < queue_count then
        queue[q] := queue[q + 1];
      end;
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
  end;

  -- lookup pipeline and slot
  for s := LOOKUP_STAGES to 2 by -1 do
    lookup[s] := lookup[s - 1];
  end;
  undefine lookup[1];
  lookup[1].valid := false;
  pop := false;
  if slot = SlotFree & room & pool_before + cells_before < POOL_CELLS & (buffer_count > 0 | port.valid) then
    pop := true;
    lookup[1].valid := true;
    if buffer_count > 0 then
      lookup[1].cell := buffer[0];
      for i: BufferIndex do
        if i + 1 < buffer_count then
          buffer[i] := buffer[i + 1];
        end;
      end;
      buffer_count := buffer_count - 1;
      undefine buffer[buffer_count];
    else
      lookup[1].cell := port.cell;
      undefine port;
      port.valid := false;
    end;
  end;

  -- port register and the queue behind it; a cell goes straight on when the queue is empty
  if port.valid & buffer_count < IN_CREDITS - 1 then
    buffer[buffer_count] := port.cell;
    buffer_count := buffer_count + 1;
    undefine port;
    port.valid := false;
  end;
  if send != NoSend then
    assert granted "cell arrives before any credit was returned";
    assert !port.valid "cell arrives with no free input buffer entry";
    port.valid := true;
    port.cell := sent;
  end;

  -- in_credit: one pulse a cycle from a count of credits owed
  total := owed + (pop ? 1 : 0) + (grant ? IN_CREDITS : 0);
  credit := total > 0;
  owed := total - (credit ? 1 : 0);
  if grant then
    granted := true;
  end;

  -- valid/ready rules at the output
  if skid_before > 0 & !ready then
    assert skid_count > 0 & same_beat(skid[0], out_beat) "beat withdrawn or changed before it was taken";
  end;
  if taken & (skid_before = SKID_ENTRIES | stage_before) then
    assert skid_count > 0 "idle cycle at the output with a beat waiting behind the one taken";
  end;

  advance_phase(move);
end;

-- a flush counts until the select or the close finds it cancelled or its segment empty
function picked_counts(): boolean;
begin
  return picked & !lookup[LOOKUP_STAGES].valid & open_size > 0;
end;

function closing_counts(): boolean;
begin
  return flush_closes();
end;

-- outstanding work, weighted so that every idle cycle lowers the total
function work(): 0..8191;
var
  total: 0..8191;
begin
  switch phase
  case LinkFirstIn, CoreFirstIn:
    total := 3000;
  case BothIn:
    total := 2000;
  case LinkFirstOut, CoreFirstOut:
    total := 1000;
  else
    total := 0;
  end;
  if !granted then
    total := total + 9 + (map_enable ? 0 : 1) + (core_state = Sweep ? SWEEP_CYCLES - sweep : 0);
  end;
  total := total + 2 * owed + (credit ? 1 : 0);
  total := total + (port.valid ? 28 : 0) + 27 * buffer_count;
  for s: StageIndex do
    if lookup[s].valid then
      total := total + 25 - s;
    end;
  end;
  if picked_counts() then
    total := total + 20;
  elsif closing_counts() then
    total := total + 19;
  elsif open_size > 0 then
    total := total + 21;
  end;
  total := total + 17 * queue_count;
  if egress_valid then
    total := total + 4 * (BEATS - egress_beat);
  end;
  total := total + (stage.valid ? 3 : 0) + skid_count;
  return total;
end;

function pick_allowed(): boolean;
begin
  return !core_in_reset() & open_size > 0 & !picked & !closing & queue_room();
end;

ruleset send: SendChoice; ready: boolean; slot: SlotChoice; move: ResetMove; enable: boolean;
        pick: boolean; cut: boolean do
  rule "clock edge"
    -- link layer sends only against a credit, marked cells once each and in order
    (send = NoSend | (!link_in_reset() & link_credits > 0)) &
    (send != SendRed | !red_sent) &
    (send != SendBlue | (red_sent & !blue_sent)) &
    -- a flush may be picked in any cycle while the segment holds a cell, no flush is in
    -- flight and the queue has room
    (!pick | pick_allowed()) &
    -- any cell in I3 may come under other map fields than the segment's bytes
    (!cut | (!core_in_reset() & lookup[LOOKUP_STAGES].valid & open_size > 0 & !flush_closes())) &
    -- reset held for at least one cycle, the two sides at most one cycle apart
    (move = Hold | phase = Running | phase = BothIn) &
    (!enable | !map_enable)
  ==>
  var
    idle: boolean;
    work_before: 0..8191;
  begin
    -- idle inputs: no cell sent or cut, out_ready high, no reset asserted, MAP_ENABLE
    -- written, and a flush picked whenever one may be
    idle := send = NoSend & ready & slot = SlotFree & pick = pick_allowed() & !cut
      & enable = !map_enable & move = (phase = BothIn ? Both : Hold);
    work_before := work();
    cycle(send, ready, slot, move, enable, pick, cut);
    if idle & work_before > 0 then
      assert work() < work_before "no progress in an idle cycle";
    end;
  end;
end;

startstate
begin
  phase := BothIn;
  link_credits := 0;
  clear_core();
end;

invariant "every credit is held by the link layer, owed, or stands for a cell in the buffer"
  phase = Running ->
    link_credits + owed + (credit ? 1 : 0) + (port.valid ? 1 : 0) + buffer_count
      = (granted ? IN_CREDITS : 0);

invariant "no credit before READY and MAP_ENABLE"
  (credit | owed > 0 | (link_credits > 0 & !link_in_reset())) -> enabled_seen;

invariant "a red cell sent is held exactly once until it is delivered"
  copies(Red) = (red_sent & !red_delivered ? 1 : 0);

invariant "a blue cell sent is held exactly once until it is delivered"
  copies(Blue) = (blue_sent & !blue_delivered ? 1 : 0);

invariant "an idle block holds every credit at the link layer"
  work() = 0 -> link_credits = IN_CREDITS;
