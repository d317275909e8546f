-- Slice fill-state pipeline, cycle model

const
  PARTITIONS: 2;
  LINES: 2;
  SEGMENTS: 4;
  ROW_SEGMENTS: 1;
  ROWS: 12;
  QUEUE_DEPTH: 3;
  QUEUE_STALL: 2;
  BANK_MAP: 256;

  -- Set either switch for a variant that deadlocks, as make model expects.
  -- The first applies a busy clear only to the row in F2 of the same cycle.
  -- The second applies it everywhere except to the entry that a row leaving
  -- F2 writes into the last-row register in that cycle.
  CLEAR_BYPASS_ONLY: false;
  CLEAR_MISSES_NEW_LAST_ROW: false;

  SEQUENCES: ROWS * ROW_SEGMENTS;
  LINES_MAX: (SEQUENCES + SEGMENTS - 1) / SEGMENTS;
  OFFERS: PARTITIONS + 2;

type
  partition_t: 0..PARTITIONS - 1;
  line_t: 0..LINES - 1;
  segment_t: 0..SEGMENTS - 1;
  offset_t: 0..SEGMENTS - 1;
  count_t: 1..SEGMENTS;
  sequence_t: 0..SEQUENCES - 1;
  row_count_t: 0..ROWS;
  walk_t: 0..PARTITIONS;
  cursor_t: 0..LINES_MAX;
  queue_length_t: 0..QUEUE_DEPTH;
  queue_index_t: 0..QUEUE_DEPTH - 1;
  bank_t: 0..LINES * SEGMENTS - 1;
  offer_t: 0..OFFERS - 1;

  table_entry_t: record
    active: line_t;
    offset: offset_t;
    busy: array[line_t] of boolean;
  end;

  f1_stage_t: record
    valid: boolean;
    drain: boolean;
    partition: partition_t;
    sequence: sequence_t;
  end;

  f2_stage_t: record
    valid: boolean;
    drain: boolean;
    partition: partition_t;
    sequence: sequence_t;
    copy: table_entry_t;
  end;

  last_row_t: record
    valid: boolean;
    partition: partition_t;
    entry: table_entry_t;
  end;

  bank_write_t: record
    valid: boolean;
    partition: partition_t;
    line: line_t;
    offset: offset_t;
    sequence: sequence_t;
  end;

  flush_entry_t: record
    partition: partition_t;
    line: line_t;
    count: count_t;
  end;

  flush_head_t: record
    partition: partition_t;
    line: line_t;
    count: count_t;
    cursor: cursor_t;
  end;

var
  -- row source and drain walk
  sent: array[partition_t] of row_count_t;
  rows_ended: boolean;
  drain_next: walk_t;

  -- F1, F2, last-row entry, table and W
  f1: f1_stage_t;
  f2: f2_stage_t;
  last_row: last_row_t;
  fill_table: array[partition_t] of table_entry_t;
  bank_write: bank_write_t;
  bank: array[partition_t] of array[line_t] of array[segment_t] of sequence_t;

  -- pending-flush queue and its registered count
  queue: array[queue_index_t] of flush_entry_t;
  queue_length: queue_length_t;
  queue_count: queue_length_t;

  -- flush read, line register and egress
  flush_open: boolean;
  flush_head: flush_head_t;
  requested: array[segment_t] of boolean;
  line_held: boolean;
  egress_full: boolean;
  cursor: array[partition_t] of cursor_t;

function bank_of(l: line_t; k: segment_t): bank_t;
begin
  if BANK_MAP = 256 then
    return l * SEGMENTS + k;
  else
    return k;
  end;
end;

function write_uses_bank(b: bank_t): boolean;
begin
  if !bank_write.valid then
    return false;
  end;
  for j := 0 to ROW_SEGMENTS - 1 do
    if bank_of(bank_write.line, bank_write.offset + j) = b then
      return true;
    end;
  end;
  return false;
end;

function lines_expected(p: partition_t): cursor_t;
begin
  return (sent[p] * ROW_SEGMENTS + SEGMENTS - 1) / SEGMENTS;
end;

function queued_count(p: partition_t; l: line_t): 0..QUEUE_DEPTH;
var n: 0..QUEUE_DEPTH;
begin
  n := 0;
  for i: queue_index_t do
    if i < queue_length & queue[i].partition = p & queue[i].line = l then
      n := n + 1;
    end;
  end;
  return n;
end;

function flush_holds(p: partition_t; l: line_t): boolean;
begin
  return flush_open & flush_head.partition = p & flush_head.line = l;
end;

function job_done(): boolean;
begin
  return rows_ended
       & drain_next = PARTITIONS
       & !f1.valid
       & !f2.valid
       & !bank_write.valid
       & queue_length = 0
       & !flush_open
       & !line_held
       & !egress_full;
end;

startstate "reset"
begin
  for p: partition_t do
    sent[p] := 0;
    cursor[p] := 0;
    fill_table[p].active := 0;
    fill_table[p].offset := 0;
    for l: line_t do
      fill_table[p].busy[l] := false;
    end;
  end;
  undefine bank;
  rows_ended := false;
  drain_next := 0;

  undefine f1;
  f1.valid := false;
  undefine f2;
  f2.valid := false;
  undefine last_row;
  last_row.valid := false;
  undefine bank_write;
  bank_write.valid := false;

  undefine queue;
  queue_length := 0;
  queue_count := 0;

  flush_open := false;
  undefine flush_head;
  for k: segment_t do
    requested[k] := false;
  end;
  line_held := false;
  egress_full := false;
end;

-- Every firing is one core_clk cycle. The source offers a row for a
-- partition, nothing, or the end of the rows, and egress may or may not
-- send its line on.
ruleset offer: offer_t; egress_go: boolean do
  rule "cycle"
    (offer < PARTITIONS -> !rows_ended & sent[offer] < ROWS)
    & (offer = PARTITIONS + 1 -> !rows_ended)
  ==>
  var
    clear_now: boolean;
    clear_partition: partition_t;
    clear_line: line_t;
    egress_leaves: boolean;
    egress_room: boolean;
    held_to_egress: boolean;
    flush_to_egress: boolean;
    take_head: boolean;
    working: table_entry_t;
    result: table_entry_t;
    f2_leaves: boolean;
    f2_writes: boolean;
    f2_push: boolean;
    push_entry: flush_entry_t;
    f1_moves: boolean;
    f1_free: boolean;
    next_f1: f1_stage_t;
    next_f2: f2_stage_t;
    next_last: last_row_t;
    next_write: bank_write_t;
    next_table: array[partition_t] of table_entry_t;
    p: partition_t;
    l: line_t;
    k: 0..SEGMENTS;
  begin
    -- find the busy clear of this cycle
    clear_now := flush_open
               & forall s: segment_t do s >= flush_head.count | requested[s] end;
    if clear_now then
      clear_partition := flush_head.partition;
      clear_line := flush_head.line;
    else
      undefine clear_partition;
      undefine clear_line;
    end;

    -- move lines towards egress
    egress_leaves := egress_full & egress_go;
    egress_room := !egress_full | egress_leaves;
    held_to_egress := line_held & egress_room;
    flush_to_egress := clear_now & egress_room & !line_held;
    assert !(clear_now & line_held) "line register taken twice";

    -- arbitrate for the queue head
    take_head := !flush_open & queue_length > 0 & (!line_held | held_to_egress);

    -- evaluate F2 with its bypasses
    f2_leaves := false;
    f2_writes := false;
    f2_push := false;
    undefine push_entry;
    undefine working;
    undefine result;
    next_table := fill_table;
    next_last := last_row;
    undefine next_write;
    next_write.valid := false;

    if f2.valid then
      p := f2.partition;
      if last_row.valid & last_row.partition = p then
        working := last_row.entry;
      else
        working := f2.copy;
      end;
      if CLEAR_BYPASS_ONLY & clear_now & clear_partition = p then
        working.busy[clear_line] := false;
      end;
      l := working.active;

      if queue_count >= QUEUE_STALL then
        f2_leaves := false;
      elsif f2.drain then
        f2_leaves := true;
      else
        f2_leaves := !working.busy[l];
      end;

      if f2_leaves & (!f2.drain | working.offset != 0) then
        -- check the copy against the table
        assert working.active = fill_table[p].active & working.offset = fill_table[p].offset
          "F2 works on a stale fill offset";
        assert !fill_table[p].busy[l] | (clear_now & clear_partition = p & clear_line = l)
          "F2 writes a line that is still busy";
        f2_writes := true;
        result := working;

        if f2.drain then
          -- queue the partial line with its segment count
          result.busy[l] := true;
          f2_push := true;
          push_entry.partition := p;
          push_entry.line := l;
          push_entry.count := working.offset;
        else
          next_write.valid := true;
          next_write.partition := p;
          next_write.line := l;
          next_write.offset := working.offset;
          next_write.sequence := f2.sequence;
          k := working.offset + ROW_SEGMENTS;
          if k = SEGMENTS then
            result.offset := 0;
            result.busy[l] := true;
            result.active := 1 - l;
            f2_push := true;
            push_entry.partition := p;
            push_entry.line := l;
            push_entry.count := SEGMENTS;
          else
            result.offset := k;
          end;
        end;

        -- write only the fields that changed, each busy bit on its own enable
        next_table[p].active := result.active;
        next_table[p].offset := result.offset;
        if result.busy[l] then
          next_table[p].busy[l] := true;
        end;
        next_last.valid := true;
        next_last.partition := p;
        next_last.entry := result;
      end;
    end;

    -- move F1 into F2
    f1_moves := f1.valid & (!f2.valid | f2_leaves);
    f1_free := !f1.valid | f1_moves;
    if f1_moves then
      next_f2.valid := true;
      next_f2.drain := f1.drain;
      next_f2.partition := f1.partition;
      if f1.drain then
        undefine next_f2.sequence;
      else
        next_f2.sequence := f1.sequence;
      end;
      next_f2.copy := fill_table[f1.partition];
      if !CLEAR_BYPASS_ONLY & clear_now & clear_partition = f1.partition then
        next_f2.copy.busy[clear_line] := false;
      end;
    elsif f2.valid & !f2_leaves then
      next_f2 := f2;
      if !CLEAR_BYPASS_ONLY & clear_now & clear_partition = f2.partition then
        next_f2.copy.busy[clear_line] := false;
      end;
    else
      undefine next_f2;
      next_f2.valid := false;
    end;

    -- apply the busy clear to the table and the last-row entry
    if clear_now then
      next_table[clear_partition].busy[clear_line] := false;
      if !CLEAR_BYPASS_ONLY & !(CLEAR_MISSES_NEW_LAST_ROW & f2_writes)
         & next_last.valid & next_last.partition = clear_partition then
        next_last.entry.busy[clear_line] := false;
      end;
    end;

    -- load F1 from the source or the drain walk
    next_f1 := f1;
    if f1_moves then
      undefine next_f1;
      next_f1.valid := false;
    end;
    if f1_free & offer < PARTITIONS then
      next_f1.valid := true;
      next_f1.drain := false;
      next_f1.partition := offer;
      next_f1.sequence := sent[offer] * ROW_SEGMENTS;
      sent[offer] := sent[offer] + 1;
    elsif f1_free & rows_ended & drain_next < PARTITIONS then
      next_f1.valid := true;
      next_f1.drain := true;
      next_f1.partition := drain_next;
      undefine next_f1.sequence;
      drain_next := drain_next + 1;
    end;
    if offer = PARTITIONS + 1 then
      rows_ended := true;
    end;

    -- read free segments of the open line in R1
    if flush_open & !clear_now then
      for s: segment_t do
        if s < flush_head.count & !requested[s] & !write_uses_bank(bank_of(flush_head.line, s)) then
          assert bank[flush_head.partition][flush_head.line][s] = flush_head.cursor * SEGMENTS + s
            "flushed line holds a wrong row";
          requested[s] := true;
        end;
      end;
    end;

    -- write the row of W into its banks
    if bank_write.valid then
      assert !flush_holds(bank_write.partition, bank_write.line) "append writes a line under flush";
      for j := 0 to ROW_SEGMENTS - 1 do
        bank[bank_write.partition][bank_write.line][bank_write.offset + j] := bank_write.sequence + j;
      end;
    end;

    -- close the line captured in R2
    if clear_now then
      undefine bank[clear_partition][clear_line];
      flush_open := false;
      undefine flush_head;
      for s: segment_t do
        requested[s] := false;
      end;
    end;
    line_held := (line_held & !egress_room) | (clear_now & !egress_room);
    egress_full := (egress_full & !egress_go) | held_to_egress | flush_to_egress;

    -- update the registered count, then pop and push
    assert !f2_push | queue_length < QUEUE_DEPTH "push into a full pending-flush queue";
    queue_count := queue_length;
    if take_head then
      flush_open := true;
      flush_head.partition := queue[0].partition;
      flush_head.line := queue[0].line;
      flush_head.count := queue[0].count;
      flush_head.cursor := cursor[queue[0].partition];
      cursor[queue[0].partition] := cursor[queue[0].partition] + 1;
      for i: queue_index_t do
        if i + 1 < queue_length then
          queue[i] := queue[i + 1];
        end;
      end;
      queue_length := queue_length - 1;
      undefine queue[queue_length];
    end;
    if f2_push then
      queue[queue_length] := push_entry;
      queue_length := queue_length + 1;
    end;

    fill_table := next_table;
    f1 := next_f1;
    f2 := next_f2;
    last_row := next_last;
    bank_write := next_write;
  end;
end;

-- Ownership

invariant "line owned once"
  forall p: partition_t do
    forall l: line_t do
      (queued_count(p, l) + (flush_holds(p, l) ? 1 : 0) <= 1)
      & (fill_table[p].busy[l] = (queued_count(p, l) + (flush_holds(p, l) ? 1 : 0) = 1))
    end
  end;

-- Completion

invariant "every row leaves"
  job_done() ->
    forall p: partition_t do
      cursor[p] = lines_expected(p)
      & !fill_table[p].busy[0] & !fill_table[p].busy[1]
    end;

liveness "job completes"
  job_done();
