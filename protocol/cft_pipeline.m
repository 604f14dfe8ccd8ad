const
  CONTEXTS: 2;
  ROWS: 5;
  ROW_BYTES: 2;
  WORD_BYTES: 2;
  HEADER_BYTES: 1;
  CELL_BYTES: 2;
  SEGMENT_BYTES: 6;
  WINDOWS: 4;
  QUEUE_ENTRIES: 2;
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
  PrefetchIndex: 0..PREFETCHED - 1;
  OperationCount: 0..2;
  Offer: 0..CONTEXTS * CELL_BYTES;
  Expiry: 0..CONTEXTS;

  ContextWord: record
    row: RowId;
    offset: RowOffset;
    sequence: Sequence;
  end;

  OperationKind: enum { Cell, Flush };

  -- I2 and I3; word and fill hold what the macro and the flops gave at the end of I2
  Lookup: record
    valid: boolean;
    kind: OperationKind;
    context: ContextId;
    length: CellLength;
    word: ContextWord;
    fill: FillLevel;
  end;

  -- I4 and I5: registered results of I3; the bytes of a cell below split belong to the
  -- segment numbered sequence, the rest to the next one
  Result: record
    valid: boolean;
    kind: OperationKind;
    context: ContextId;
    word: ContextWord;
    fill: FillLevel;
    length: CellLength;
    row: RowId;
    offset: RowOffset;
    next_row: RowId;
    sequence: Sequence;
    split: CellSplit;
  end;

  QueueEntry: record
    context: ContextId;
    length: SegmentLength;
    sequence: Sequence;
    flushed: boolean;
  end;

  ReadPointer: record
    row: RowId;
    offset: RowOffset;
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
  queue_input: boolean;
  queue_input_entry: QueueEntry;
  queue: array [QueueIndex] of QueueEntry;
  queue_count: QueueCount;
  egress: Egress;

  -- checker state: row owners, and for each staged byte not yet read its segment number
  owner: array [RowId] of Owner;
  staged: array [RowId] of array [RowOffset] of Sequence;
  expected_sequence: array [ContextId] of Sequence;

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

function operations_in_flight(cells_only: boolean): OperationCount;
var
  count: OperationCount;
begin
  count := 0;
  if lookup2.valid & (!cells_only | lookup2.kind = Cell) then
    count := count + 1;
  end;
  if lookup3.valid & (!cells_only | lookup3.kind = Cell) then
    count := count + 1;
  end;
  return count;
end;

function queue_used(): 0..QUEUE_ENTRIES + 1;
begin
  return queue_count + (queue_input ? 1 : 0);
end;

function is_cell(operation: Lookup; c: ContextId): boolean;
begin
  return operation.valid & operation.kind = Cell & operation.context = c;
end;

function is_flush(operation: Lookup; c: ContextId): boolean;
begin
  return operation.valid & operation.kind = Flush & operation.context = c;
end;

function flush_in_flight(c: ContextId): boolean;
begin
  return is_flush(lookup2, c) | is_flush(lookup3, c);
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
      assert entry.sequence = expected_sequence[c] "segment leaves out of order";
      expected_sequence[c] := 1 - expected_sequence[c];
      assert entry.flushed | entry.length = SEGMENT_BYTES "full segment with a wrong length";
      read_pointer[c].row := egress.row;
      read_pointer[c].offset := (egress.start + entry.length) % ROW_BYTES;
      undefine egress;
      egress.valid := false;
      taking := true;
    else
      egress.window := egress.window + 1;
    end;
  end;

  -- E0 takes the head, oldest first, unless the output holds it back
  if taking & queue_count > 0 & !hold then
    egress.valid := true;
    egress.entry := queue[0];
    egress.window := 0;
    egress.start := read_pointer[queue[0].context].offset;
    egress.row := read_pointer[queue[0].context].row;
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

-- a flush right behind an accepted cell of its context is cancelled in I3
function doomed2(): boolean;
begin
  return lookup2.valid & lookup2.kind = Flush & is_cell(lookup3, lookup2.context);
end;

function doomed3(): boolean;
begin
  return lookup3.valid & lookup3.kind = Flush & result4.valid & result4.kind = Cell
       & result4.context = lookup3.context;
end;

function flush_pending(c: ContextId): boolean;
begin
  return (is_flush(lookup2, c) & !doomed2()) | (is_flush(lookup3, c) & !doomed3());
end;

-- outstanding work, weighted so that every cycle without new cells lowers the total
function work(): 0..511;
var
  total: 0..511;
begin
  total := 0;
  if lookup2.valid then
    total := total + (lookup2.kind = Cell ? 31 : (doomed2() ? 0 : 18));
  end;
  if lookup3.valid then
    total := total + (lookup3.kind = Cell ? 30 : (doomed3() ? 0 : 17));
  end;
  total := total + (result4.valid & result4.kind = Cell ? 2 : 0);
  total := total + (result5.valid & result5.kind = Cell ? 1 : 0);
  total := total + (queue_input ? 6 : 0) + 5 * queue_count;
  if egress.valid then
    total := total + WINDOWS - egress.window;
  end;
  for x: ContextId do
    if fill[x] > 0 & !flush_pending(x) then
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

function allocates(): boolean;
var
  word: ContextWord;
begin
  if !lookup3.valid | lookup3.kind != Cell then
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

procedure cycle(offer: Offer; expiry: Expiry; spare: RowId; hold: boolean);
var
  idle: boolean;
  work_before: 0..511;
  free_before: array [RowId] of boolean;
  prefetched_before: array [PrefetchIndex] of RowId;
  free_count: RowCount;
  cells_before: OperationCount;
  operations_before: OperationCount;
  queue_before: 0..QUEUE_ENTRIES + 1;
  expired_before: array [ContextId] of boolean;
  fill_before: array [ContextId] of FillLevel;
  flushing_before: array [ContextId] of boolean;
  restarted: array [ContextId] of boolean;
  next_lookup3: Lookup;
  next_result4: Result;
  word: ContextWord;
  level: 0..SEGMENT_BYTES + CELL_BYTES;
  end_offset: 0..ROW_BYTES + CELL_BYTES;
  position: 0..ROW_BYTES + CELL_BYTES;
  row: RowId;
  offset: RowOffset;
  c: ContextId;
  taken: boolean;
  candidate: boolean;
  flush_context: Owner;
begin
  -- state before the edge
  idle := offer = 0 & expiry = idle_expiry() & !hold;
  work_before := work();
  free_before := free;
  prefetched_before := prefetched;
  free_count := free_rows();
  cells_before := operations_in_flight(true);
  operations_before := operations_in_flight(false);
  queue_before := queue_used();
  expired_before := expired;
  fill_before := fill;
  for x: ContextId do
    flushing_before[x] := flush_in_flight(x);
    restarted[x] := false;
  end;

  -- end of I2: context macro read and context flops; a write-back on this edge is not seen
  next_lookup3 := lookup2;
  if lookup2.valid then
    next_lookup3.word := context_word[lookup2.context];
    next_lookup3.fill := fill[lookup2.context];
  end;

  -- egress: a window read sees the staging words before this edge's write
  egress_cycle(hold);

  -- end of I5: staging write
  if result5.valid & result5.kind = Cell then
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

  -- end of I4: context word write-back and next-row link
  if result4.valid then
    context_word[result4.context] := result4.word;
    if result4.kind = Cell & !isundefined(result4.next_row) then
      next_row[result4.row] := result4.next_row;
    end;
  end;

  -- ready queue: the input register moves behind the older entries
  if queue_input then
    queue[queue_count] := queue_input_entry;
    queue_count := queue_count + 1;
    queue_input := false;
    undefine queue_input_entry;
  end;

  -- I3: pointer loop, with the word of the operation one or two slots ahead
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
    next_result4.valid := true;
    next_result4.kind := lookup3.kind;
    next_result4.context := c;

    if lookup3.kind = Cell then
      next_result4.length := lookup3.length;
      next_result4.row := word.row;
      next_result4.offset := word.offset;
      next_result4.sequence := word.sequence;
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
      level := level + lookup3.length;
      if level >= SEGMENT_BYTES then
        assert queue_before < QUEUE_ENTRIES "ready queue overflow";
        queue_input := true;
        queue_input_entry.context := c;
        queue_input_entry.length := SEGMENT_BYTES;
        queue_input_entry.sequence := word.sequence;
        queue_input_entry.flushed := false;
        next_result4.split := SEGMENT_BYTES - (level - lookup3.length);
        word.sequence := 1 - word.sequence;
        level := level - SEGMENT_BYTES;
      end;
      expired[c] := false;
      restarted[c] := true;
    elsif result4.valid & result4.kind = Cell & result4.context = c then
      -- cancelled: the accepted cell one slot ahead has restarted the timer
    elsif level > 0 then
      assert queue_before < QUEUE_ENTRIES "ready queue overflow";
      queue_input := true;
      queue_input_entry.context := c;
      queue_input_entry.length := level;
      queue_input_entry.sequence := word.sequence;
      queue_input_entry.flushed := true;
      word.sequence := 1 - word.sequence;
      level := 0;
    end;

    fill[c] := level;
    next_result4.word := word;
    next_result4.fill := level;
  end;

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

  -- stage registers
  result5 := result4;
  result4 := next_result4;
  lookup3 := next_lookup3;

  -- I1: lookup slot, a flush first, then a cell that passes admission
  flush_context := CONTEXTS;
  for x: ContextId do
    if flush_context = CONTEXTS & expired_before[x] & fill_before[x] > 0 & !flushing_before[x] then
      flush_context := x;
    end;
  end;
  undefine lookup2;
  lookup2.valid := false;
  if queue_before + operations_before < QUEUE_ENTRIES then
    if flush_context < CONTEXTS then
      lookup2.valid := true;
      lookup2.kind := Flush;
      lookup2.context := flush_context;
    elsif offer > 0 & free_count > cells_before then
      lookup2.valid := true;
      lookup2.kind := Cell;
      lookup2.context := (offer - 1) / CELL_BYTES;
      lookup2.length := (offer - 1) % CELL_BYTES + 1;
    end;
  end;

  -- flush timers
  if expiry < CONTEXTS then
    if !restarted[expiry] then
      expired[expiry] := true;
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
  if queue_input | queue_count > 0 | egress.valid then
    return false;
  end;
  for x: ContextId do
    if fill[x] > 0 then
      return false;
    end;
  end;
  return true;
end;

ruleset offer: Offer; expiry: Expiry; spare: RowId; hold: boolean do
  rule "clock edge"
    (!hold | (queue_count > 0 & (!egress.valid | egress.window = WINDOWS - 1))) &
    (expiry = CONTEXTS | may_expire(expiry)) &
    spare_allowed(spare)
  ==>
  begin
    cycle(offer, expiry, spare, hold);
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
    context_word[x].sequence := 0;
    fill[x] := 0;
    read_pointer[x].offset := 0;
    expired[x] := false;
    expected_sequence[x] := 0;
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
  queue_input := false;
  undefine queue_input_entry;
  undefine queue;
  queue_count := 0;
  undefine egress;
  egress.valid := false;
end;

invariant "drained pool holds one row for each context and no unread byte"
  drained() -> (free_rows() = ROWS - CONTEXTS & forall r: RowId do row_empty(r) end);
