const
  CONTEXTS: 2;
  ROWS: 5;
  ROW_BYTES: 2;
  WORD_BYTES: 2;
  HEADER_BYTES: 1;
  CELL_BYTES: 2;
  SEGMENT_BYTES: 6;
  WINDOWS: 4;
  QUEUE_ENTRIES: 4;
  QUEUE_RESERVE: 4;
  PREFETCHED: 2;

type
  ContextId: 0..CONTEXTS - 1;
  Owner: 0..CONTEXTS;
  RowId: scalarset(ROWS);
  RowCount: 0..ROWS;
  RowOffset: 0..ROW_BYTES - 1;
  CellLength: 1..CELL_BYTES;
  CellSplit: 0..CELL_BYTES;
  FillLevel: 0..SEGMENT_BYTES - 1;
  SegmentLength: 1..SEGMENT_BYTES;
  Sequence: 0..1;
  WindowId: 0..WINDOWS - 1;
  ChainIndex: 0..WINDOWS;
  QueueIndex: 0..QUEUE_ENTRIES - 1;
  QueueCount: 0..QUEUE_ENTRIES;
  HeldCount: 0..QUEUE_ENTRIES + 2;
  PrefetchIndex: 0..PREFETCHED - 1;
  OperationCount: 0..2;
  Offer: 0..CONTEXTS * CELL_BYTES;
  Expiry: 0..CONTEXTS;

  ContextWord: record
    row: RowId;
    offset: RowOffset;
  end;

  ReadPointer: record
    row: RowId;
    offset: RowOffset;
  end;

  -- I2 and I3, with what the macro and the flops gave at the end of I2 in word, fill and read
  Lookup: record
    valid: boolean;
    context: ContextId;
    length: CellLength;
    word: ContextWord;
    fill: FillLevel;
    read: ReadPointer;
  end;

  -- I4 and I5: registered results of I3. The read pointer is written from I4 when pointer is
  -- set. In checker fields, the bytes of a cell below split belong to the segment numbered
  -- sequence and the rest to the next one.
  Result: record
    valid: boolean;
    context: ContextId;
    word: ContextWord;
    fill: FillLevel;
    pointer: boolean;
    read: ReadPointer;
    length: CellLength;
    row: RowId;
    offset: RowOffset;
    next_row: RowId;
    sequence: Sequence;
    split: CellSplit;
  end;

  -- sequence is a checker field, the number of the segment whose bytes the entry stands for
  QueueEntry: record
    context: ContextId;
    length: SegmentLength;
    short: boolean;
    row: RowId;
    offset: RowOffset;
    sequence: Sequence;
  end;

  QueueInput: record
    valid: boolean;
    entry: QueueEntry;
  end;

  Egress: record
    valid: boolean;
    entry: QueueEntry;
    window: WindowId;
    start: RowOffset;
    row: RowId;
    row_index: ChainIndex;
  end;

var
  lookup2: Lookup;
  lookup3: Lookup;
  result4: Result;
  result5: Result;
  context_word: array [ContextId] of ContextWord;
  fill: array [ContextId] of FillLevel;
  read_pointer: array [ContextId] of ReadPointer;
  expired: array [ContextId] of boolean;
  free: array [RowId] of boolean;
  next_row: array [RowId] of RowId;
  prefetched: array [PrefetchIndex] of RowId;

  -- flush pick, select and close
  picked: Owner;
  closing: Owner;
  closing_fill: FillLevel;
  closing_cancelled: boolean;

  -- ready queue, with an input register for the cell's entry and one for the flush's
  cell_input: QueueInput;
  flush_input: QueueInput;
  queue: array [QueueIndex] of QueueEntry;
  queue_count: QueueCount;
  egress: Egress;
  egress_sequence: array [ContextId] of Sequence;

  -- checker state: row owners, the number of each context's open segment, and for each
  -- staged byte not yet read its segment number
  owner: array [RowId] of Owner;
  staged: array [RowId] of array [RowOffset] of Sequence;
  open_sequence: array [ContextId] of Sequence;

function free_rows(): RowCount;
var
  count: RowCount;
begin
  count := 0;
  for r: RowId do
    if free[r] then
      count := count + 1;
    end;
  end;
  return count;
end;

function cells_in_flight(): OperationCount;
begin
  return (lookup2.valid ? 1 : 0) + (lookup3.valid ? 1 : 0);
end;

-- the two input registers, the store and the head
function queue_used(): HeldCount;
begin
  return queue_count + (cell_input.valid ? 1 : 0) + (flush_input.valid ? 1 : 0);
end;

-- Held entries and flushes in flight leave four entries for the cells in I2 and I3, a cell
-- taken now and a flush picked beside it.
function queue_room(): boolean;
begin
  return queue_used() + (picked < CONTEXTS ? 1 : 0) + (closing < CONTEXTS ? 1 : 0)
       <= QUEUE_ENTRIES - QUEUE_RESERVE;
end;

function is_cell(operation: Lookup; c: ContextId): boolean;
begin
  return operation.valid & operation.context = c;
end;

function flush_closes(): boolean;
begin
  return closing < CONTEXTS & !closing_cancelled & closing_fill > 0;
end;

function chain_row(row: RowId; steps: ChainIndex): RowId;
var
  r: RowId;
  k: ChainIndex;
begin
  r := row;
  k := 0;
  while k < steps do
    assert !isundefined(next_row[r]) "row chain ends before a byte that is read";
    r := next_row[r];
    k := k + 1;
  end;
  return r;
end;

function row_empty(r: RowId): boolean;
begin
  for b: RowOffset do
    if !isundefined(staged[r][b]) then
      return false;
    end;
  end;
  return true;
end;

-- distance from a segment's first byte to the next lane boundary
function lead(start: RowOffset): 0..WORD_BYTES - 1;
begin
  return (WORD_BYTES - start % WORD_BYTES) % WORD_BYTES;
end;

procedure return_row(r: RowId; c: ContextId);
begin
  assert owner[r] = c "egress returns a row that its context does not own";
  assert row_empty(r) "row returned with bytes not yet read";
  free[r] := true;
  owner[r] := CONTEXTS;
  undefine next_row[r];
end;

-- window read (E1 to E4), rows read past, segment end and the take of the head (E0)
procedure egress_cycle(hold: boolean);
var
  entry: QueueEntry;
  c: ContextId;
  position: 0..ROW_BYTES + SEGMENT_BYTES;
  row: RowId;
  offset: RowOffset;
  consumed: 0..WINDOWS * ROW_BYTES + WORD_BYTES;
  passed: ChainIndex;
  following: RowId;
  taking: boolean;
begin
  taking := !egress.valid;

  if egress.valid then
    entry := egress.entry;
    c := entry.context;

    -- window read
    for p: 0..SEGMENT_BYTES - 1 do
      if p < entry.length & (p + HEADER_BYTES - lead(egress.start)) / ROW_BYTES = egress.window then
        position := egress.start + p;
        assert position / ROW_BYTES >= egress.row_index "byte read from a returned row";
        row := chain_row(egress.row, position / ROW_BYTES - egress.row_index);
        offset := position % ROW_BYTES;
        assert owner[row] = c "egress reads a row that its context does not own";
        assert !isundefined(staged[row][offset]) "byte read before it was written";
        assert staged[row][offset] = entry.sequence "byte read belongs to another segment";
        undefine staged[row][offset];
      end;
    end;

    -- rows read past their end
    consumed := (egress.window + 1) * ROW_BYTES + lead(egress.start) - HEADER_BYTES;
    if consumed > entry.length then
      consumed := entry.length;
    end;
    passed := (egress.start + consumed) / ROW_BYTES;
    while egress.row_index < passed do
      assert !isundefined(next_row[egress.row]) "row chain ends at a row that is returned";
      following := next_row[egress.row];
      return_row(egress.row, c);
      egress.row := following;
      egress.row_index := egress.row_index + 1;
    end;

    if egress.window = WINDOWS - 1 then
      assert entry.short | entry.length = SEGMENT_BYTES "full segment with a wrong length";
      undefine egress;
      egress.valid := false;
      taking := true;
    else
      egress.window := egress.window + 1;
    end;
  end;

  -- E0 takes the head, oldest first, unless the output holds it back, and numbers it from the
  -- context's sequence count
  if taking & queue_count > 0 & !hold then
    c := queue[0].context;
    assert queue[0].sequence = egress_sequence[c] "segment leaves out of order";
    egress_sequence[c] := 1 - egress_sequence[c];
    egress.valid := true;
    egress.entry := queue[0];
    egress.window := 0;
    egress.start := queue[0].offset;
    egress.row := queue[0].row;
    egress.row_index := 0;
    if egress.start + queue[0].length > ROW_BYTES then
      assert !isundefined(next_row[egress.row]) "first next-row link not written when the egress takes the head";
    end;
    for i: QueueIndex do
      if i + 1 < queue_count then
        queue[i] := queue[i + 1];
      end;
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
  end;
end;

-- A picked flush is cancelled by the select when a cell of its context is in I3, and does
-- nothing when the select finds the segment empty.
function picked_counts(x: ContextId): boolean;
begin
  return picked = x & !is_cell(lookup3, x) & fill[x] > 0;
end;

function closing_counts(x: ContextId): boolean;
begin
  return flush_closes() & closing = x;
end;

-- outstanding work, weighted so that every cycle without new cells lowers the total
function work(): 0..511;
var
  total: 0..511;
begin
  total := 0;
  total := total + (lookup2.valid ? 31 : 0) + (lookup3.valid ? 30 : 0);
  total := total + (result4.valid ? 2 : 0) + (result5.valid ? 1 : 0);
  total := total + (cell_input.valid ? 6 : 0) + (flush_input.valid ? 6 : 0) + 5 * queue_count;
  if egress.valid then
    total := total + WINDOWS - egress.window;
  end;
  for x: ContextId do
    if picked_counts(x) then
      total := total + 18;
    elsif closing_counts(x) then
      total := total + 17;
    elsif fill[x] > 0 then
      total := total + (expired[x] & !is_cell(lookup2, x) & !is_cell(lookup3, x) ? 20 : 21);
    end;
  end;
  return total;
end;

function may_expire(c: ContextId): boolean;
begin
  return !expired[c] & fill[c] > 0;
end;

-- timer input of an idle cycle: the lowest context that can expire does
function idle_expiry(): Expiry;
begin
  for x: ContextId do
    if may_expire(x) then
      return x;
    end;
  end;
  return CONTEXTS;
end;

-- fill level that the cell in I3 finds, forwarded from the cell one slot ahead
function level_in_three(): FillLevel;
begin
  if result4.valid & result4.context = lookup3.context then
    return result4.fill;
  end;
  return lookup3.fill;
end;

-- The map fields are not modeled, so a cell in I3 may find other fields than its segment's
-- bytes unless a flush beside it has taken the segment. Only the last context cuts, which
-- keeps the state count within the time limit.
function may_cut(): boolean;
begin
  return lookup3.valid & lookup3.context = CONTEXTS - 1 & level_in_three() > 0
       & !(flush_closes() & closing = lookup3.context);
end;

function allocates(): boolean;
var
  word: ContextWord;
begin
  if !lookup3.valid then
    return false;
  end;
  if result4.valid & result4.context = lookup3.context then
    word := result4.word;
  elsif result5.valid & result5.context = lookup3.context then
    word := result5.word;
  else
    word := lookup3.word;
  end;
  return word.offset + lookup3.length >= ROW_BYTES;
end;

-- a refill may take any free row that is not prefetched, which covers find-first;
-- with no candidate one fixed value of spare stands for all
function spare_allowed(spare: RowId): boolean;
var
  refill: boolean;
  candidates: boolean;
begin
  refill := allocates() | isundefined(prefetched[PREFETCHED - 1]);
  candidates := false;
  for r: RowId do
    if free[r] & !(!isundefined(prefetched[0]) & r = prefetched[0])
       & !(!isundefined(prefetched[1]) & r = prefetched[1]) then
      candidates := true;
    end;
  end;
  if !refill | !candidates then
    return spare = context_word[0].row;
  end;
  return free[spare] & !(!isundefined(prefetched[0]) & spare = prefetched[0])
       & !(!isundefined(prefetched[1]) & spare = prefetched[1]);
end;

procedure cycle(offer: Offer; cut: boolean; expiry: Expiry; spare: RowId; hold: boolean);
var
  idle: boolean;
  work_before: 0..511;
  free_before: array [RowId] of boolean;
  prefetched_before: array [PrefetchIndex] of RowId;
  read_before: array [ContextId] of ReadPointer;
  free_count: RowCount;
  cells_before: OperationCount;
  room: boolean;
  expired_before: array [ContextId] of boolean;
  fill_before: array [ContextId] of FillLevel;
  restarted: array [ContextId] of boolean;
  next_lookup3: Lookup;
  next_result4: Result;
  next_picked: Owner;
  next_closing: Owner;
  next_closing_fill: FillLevel;
  next_closing_cancelled: boolean;
  flushed: boolean;
  word: ContextWord;
  read: ReadPointer;
  level: 0..SEGMENT_BYTES + CELL_BYTES;
  end_offset: 0..ROW_BYTES + CELL_BYTES;
  position: 0..ROW_BYTES + CELL_BYTES;
  row: RowId;
  offset: RowOffset;
  c: ContextId;
  f: ContextId;
  taken: boolean;
  candidate: boolean;
begin
  -- state before the edge
  idle := offer = 0 & !cut & expiry = idle_expiry() & !hold;
  work_before := work();
  free_before := free;
  prefetched_before := prefetched;
  read_before := read_pointer;
  free_count := free_rows();
  cells_before := cells_in_flight();
  room := queue_room();
  expired_before := expired;
  fill_before := fill;
  for x: ContextId do
    restarted[x] := false;
  end;

  -- flush pick: the lowest expired context with bytes and no flush in flight, while the queue
  -- has room
  next_picked := CONTEXTS;
  if room then
    for x: ContextId do
      if next_picked = CONTEXTS & expired_before[x] & fill_before[x] > 0 & picked != x & closing != x then
        next_picked := x;
      end;
    end;
  end;

  -- flush select: the picked context's fill level from its flops, and the cancel by a cell of
  -- that context in I3
  next_closing := picked;
  if picked < CONTEXTS then
    next_closing_fill := fill_before[picked];
    next_closing_cancelled := is_cell(lookup3, picked);
  end;

  -- End of I2: context macro read and context flops. A word written back on this edge is not
  -- seen. The read pointer written late on this edge is taken from I4, and a flush that closes
  -- the context on this edge has emptied it.
  next_lookup3 := lookup2;
  if lookup2.valid then
    c := lookup2.context;
    next_lookup3.word := context_word[c];
    if flush_closes() & closing = c then
      next_lookup3.fill := 0;
    else
      next_lookup3.fill := fill[c];
    end;
    if result4.valid & result4.pointer & result4.context = c then
      next_lookup3.read := result4.read;
    else
      next_lookup3.read := read_pointer[c];
    end;
  end;

  -- egress: a window read sees the staging words before this edge's write
  egress_cycle(hold);

  -- end of I5: staging write
  if result5.valid then
    for i: CellLength do
      if i <= result5.length then
        position := result5.offset + i - 1;
        if position < ROW_BYTES then
          row := result5.row;
          offset := position;
        else
          row := result5.next_row;
          offset := position - ROW_BYTES;
        end;
        assert owner[row] = result5.context "staging write to a row that its context does not own";
        assert isundefined(staged[row][offset]) "staging write over a byte not yet read";
        staged[row][offset] := i <= result5.split ? result5.sequence : 1 - result5.sequence;
      end;
    end;
  end;

  -- end of I4: context word write-back, next-row link and the read pointer
  if result4.valid then
    context_word[result4.context] := result4.word;
    if !isundefined(result4.next_row) then
      next_row[result4.row] := result4.next_row;
    end;
    if result4.pointer then
      read_pointer[result4.context] := result4.read;
    end;
  end;

  -- ready queue: the input registers move behind the older entries, the cell's entry first
  if cell_input.valid then
    queue[queue_count] := cell_input.entry;
    queue_count := queue_count + 1;
  end;
  if flush_input.valid then
    queue[queue_count] := flush_input.entry;
    queue_count := queue_count + 1;
  end;
  undefine cell_input;
  cell_input.valid := false;
  undefine flush_input;
  flush_input.valid := false;

  -- I3, flush close: the entry comes from the context's flops as they were before the edge
  flushed := flush_closes();
  if flushed then
    f := closing;
    flush_input.valid := true;
    flush_input.entry.context := f;
    flush_input.entry.length := closing_fill;
    flush_input.entry.short := true;
    flush_input.entry.row := read_before[f].row;
    flush_input.entry.offset := read_before[f].offset;
    flush_input.entry.sequence := open_sequence[f];
    open_sequence[f] := 1 - open_sequence[f];
    fill[f] := 0;
  end;

  -- I3, cell: pointer loop, with the word of the cell one or two slots ahead
  taken := false;
  undefine next_result4;
  next_result4.valid := false;
  if lookup3.valid then
    c := lookup3.context;
    if result4.valid & result4.context = c then
      word := result4.word;
      level := result4.fill;
    elsif result5.valid & result5.context = c then
      word := result5.word;
      level := lookup3.fill;
    else
      word := lookup3.word;
      level := lookup3.fill;
    end;
    if result4.valid & result4.context = c & result4.pointer then
      read := result4.read;
    else
      read := lookup3.read;
    end;
    next_result4.valid := true;
    next_result4.context := c;
    next_result4.length := lookup3.length;
    next_result4.row := word.row;
    next_result4.offset := word.offset;
    next_result4.pointer := false;

    -- a flush of this context beside the cell has taken the segment, or the cell cuts it
    if flushed & closing = c then
      level := 0;
    elsif cut then
      cell_input.valid := true;
      cell_input.entry.context := c;
      cell_input.entry.length := level;
      cell_input.entry.short := true;
      cell_input.entry.row := read.row;
      cell_input.entry.offset := read.offset;
      cell_input.entry.sequence := open_sequence[c];
      open_sequence[c] := 1 - open_sequence[c];
      level := 0;
    end;

    -- a cell into an empty segment starts it at its write pointer
    if level = 0 then
      next_result4.pointer := true;
      next_result4.read.row := word.row;
      next_result4.read.offset := word.offset;
    end;
    next_result4.sequence := open_sequence[c];
    next_result4.split := lookup3.length;

    end_offset := word.offset + lookup3.length;
    if end_offset >= ROW_BYTES then
      assert !isundefined(prefetched[0]) "row allocation finds no prefetched row";
      assert owner[prefetched[0]] = CONTEXTS "prefetched row is owned";
      taken := true;
      free[prefetched[0]] := false;
      owner[prefetched[0]] := c;
      next_result4.next_row := prefetched[0];
      word.row := prefetched[0];
      word.offset := end_offset - ROW_BYTES;
    else
      word.offset := end_offset;
    end;

    -- full segment: the next one starts inside the cell or at its end
    level := level + lookup3.length;
    if level >= SEGMENT_BYTES then
      cell_input.valid := true;
      cell_input.entry.context := c;
      cell_input.entry.length := SEGMENT_BYTES;
      cell_input.entry.short := false;
      cell_input.entry.row := read.row;
      cell_input.entry.offset := read.offset;
      cell_input.entry.sequence := open_sequence[c];
      open_sequence[c] := 1 - open_sequence[c];
      next_result4.split := SEGMENT_BYTES - (level - lookup3.length);
      level := level - SEGMENT_BYTES;
      next_result4.pointer := true;
      position := next_result4.offset + next_result4.split;
      if position < ROW_BYTES then
        next_result4.read.row := next_result4.row;
        next_result4.read.offset := position;
      else
        next_result4.read.row := next_result4.next_row;
        next_result4.read.offset := position - ROW_BYTES;
      end;
    end;

    expired[c] := false;
    restarted[c] := true;
    fill[c] := level;
    next_result4.word := word;
    next_result4.fill := level;
  end;
  assert queue_used() <= QUEUE_ENTRIES "ready queue overflow";

  -- prefetched rows: the first is taken, the second moves up and a free row refills
  if taken then
    if isundefined(prefetched[1]) then
      undefine prefetched[0];
    else
      prefetched[0] := prefetched[1];
      undefine prefetched[1];
    end;
  end;
  for k: PrefetchIndex do
    if isundefined(prefetched[k]) then
      candidate := free_before[spare];
      for j: PrefetchIndex do
        if !isundefined(prefetched_before[j]) & spare = prefetched_before[j] then
          candidate := false;
        end;
      end;
      if !isundefined(prefetched[0]) & spare = prefetched[0] then
        candidate := false;
      end;
      if candidate then
        prefetched[k] := spare;
      end;
    end;
  end;

  -- stage registers, with only what the staging write and the word forwarding need in I5
  result5 := result4;
  if result5.valid then
    undefine result5.fill;
    undefine result5.pointer;
    undefine result5.read;
  end;
  result4 := next_result4;
  lookup3 := next_lookup3;
  picked := next_picked;
  -- the fill level of a cancelled flush is not used
  closing := next_closing;
  undefine closing_fill;
  undefine closing_cancelled;
  if closing < CONTEXTS then
    closing_cancelled := next_closing_cancelled;
    if !closing_cancelled then
      closing_fill := next_closing_fill;
    end;
  end;

  -- I1: a cell that passes admission takes the lookup slot
  undefine lookup2;
  lookup2.valid := false;
  if room & offer > 0 & free_count > cells_before then
    lookup2.valid := true;
    lookup2.context := (offer - 1) / CELL_BYTES;
    lookup2.length := (offer - 1) % CELL_BYTES + 1;
  end;

  -- flush timers, cleared for an empty context, where an expired timer has no effect
  if expiry < CONTEXTS then
    if !restarted[expiry] then
      expired[expiry] := true;
    end;
  end;
  for x: ContextId do
    if fill[x] = 0 then
      expired[x] := false;
    end;
  end;

  -- with no new cells and the output running, the block drains
  if idle & work_before > 0 then
    assert work() < work_before "no progress in a cycle without new cells";
  end;
end;

function drained(): boolean;
begin
  if lookup2.valid | lookup3.valid | result4.valid | result5.valid then
    return false;
  end;
  if picked < CONTEXTS | closing < CONTEXTS then
    return false;
  end;
  if cell_input.valid | flush_input.valid | queue_count > 0 | egress.valid then
    return false;
  end;
  for x: ContextId do
    if fill[x] > 0 then
      return false;
    end;
  end;
  return true;
end;

ruleset offer: Offer; cut: boolean; expiry: Expiry; spare: RowId; hold: boolean do
  rule "clock edge"
    (!hold | (queue_count > 0 & (!egress.valid | egress.window = WINDOWS - 1))) &
    (!cut | may_cut()) &
    (expiry = CONTEXTS | may_expire(expiry)) &
    spare_allowed(spare)
  ==>
  begin
    cycle(offer, cut, expiry, spare, hold);
  end;
end;

-- state after the reset sweep: each context owns one row
startstate
var
  placed: boolean;
  k: 0..PREFETCHED;
begin
  undefine lookup2;
  lookup2.valid := false;
  undefine lookup3;
  lookup3.valid := false;
  undefine result4;
  result4.valid := false;
  undefine result5;
  result5.valid := false;
  for x: ContextId do
    context_word[x].offset := 0;
    fill[x] := 0;
    read_pointer[x].offset := 0;
    expired[x] := false;
    egress_sequence[x] := 0;
    open_sequence[x] := 0;
  end;
  for r: RowId do
    free[r] := true;
    owner[r] := CONTEXTS;
    undefine next_row[r];
    undefine staged[r];
  end;
  for x: ContextId do
    placed := false;
    for r: RowId do
      if !placed & free[r] then
        free[r] := false;
        owner[r] := x;
        context_word[x].row := r;
        read_pointer[x].row := r;
        placed := true;
      end;
    end;
  end;
  undefine prefetched;
  k := 0;
  for r: RowId do
    if free[r] & k < PREFETCHED then
      prefetched[k] := r;
      k := k + 1;
    end;
  end;
  picked := CONTEXTS;
  closing := CONTEXTS;
  undefine closing_fill;
  undefine closing_cancelled;
  undefine cell_input;
  cell_input.valid := false;
  undefine flush_input;
  flush_input.valid := false;
  undefine queue;
  queue_count := 0;
  undefine egress;
  egress.valid := false;
end;

invariant "drained pool holds one row for each context and no unread byte"
  drained() -> (free_rows() = ROWS - CONTEXTS & forall r: RowId do row_empty(r) end);
