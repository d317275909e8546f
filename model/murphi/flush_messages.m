-- Slice flush protocol, message model

const
  PARTITIONS: 2;
  LINES: 2;
  SEGMENTS: 4;
  ROW_SEGMENTS: 1;
  ROWS: 9;
  QUEUE_DEPTH: 2;
  QUEUE_STALL: 2;
  FLUSH_CREDITS: 4;
  MERGE_LINES: 2;

  -- Set to true for a merge that frees a line buffer only after both AW and
  -- W, while it returns the credits on W. It overflows, as make model expects.
  MERGE_FREES_AFTER_AW: false;

  SEQUENCES: ROWS * ROW_SEGMENTS;
  LINES_MAX: (SEQUENCES + SEGMENTS - 1) / SEGMENTS;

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
  credit_t: 0..FLUSH_CREDITS;
  queue_length_t: 0..QUEUE_DEPTH;
  queue_index_t: 0..QUEUE_DEPTH - 1;
  merge_length_t: 0..MERGE_LINES;
  merge_index_t: 0..MERGE_LINES - 1;
  beat_t: 0..1;
  half_t: 0..1;

  line_data_t: array[segment_t] of sequence_t;

  table_entry_t: record
    active: line_t;
    offset: offset_t;
    busy: array[line_t] of boolean;
  end;

  flush_entry_t: record
    partition: partition_t;
    line: line_t;
    count: count_t;
  end;

  flush_state_t: enum { FLUSH_IDLE, FLUSH_READING, FLUSH_HOLDING };
  egress_state_t: enum { EGRESS_EMPTY, EGRESS_BEAT0, EGRESS_BEAT1 };

  flush_beat_t: record
    partition: partition_t;
    address: cursor_t;
    beat: beat_t;
    count: count_t;
    data: array[half_t] of sequence_t;
  end;

  merge_buffer_t: record
    partition: partition_t;
    address: cursor_t;
    count: count_t;
    beats: 0..2;
    data: line_data_t;
  end;

var
  -- row source and append path
  sent: array[partition_t] of row_count_t;
  row_waiting: boolean;
  row_partition: partition_t;
  rows_ended: boolean;
  drain_next: walk_t;
  fill_table: array[partition_t] of table_entry_t;
  bank: array[partition_t] of array[line_t] of line_data_t;

  -- pending-flush queue
  queue: array[queue_index_t] of flush_entry_t;
  queue_length: queue_length_t;

  -- flush read and cursor
  flush_state: flush_state_t;
  flush_head: flush_entry_t;
  flush_captured: array[segment_t] of boolean;
  flush_data: line_data_t;
  flush_address: cursor_t;
  cursor: array[partition_t] of cursor_t;
  clear_pending: array[partition_t] of array[line_t] of boolean;

  -- egress and its credits
  egress_state: egress_state_t;
  egress_line: merge_buffer_t;
  credits: credit_t;
  credits_returning: credit_t;

  -- spine stage to the merge
  beat_channel: array[0..FLUSH_CREDITS - 1] of flush_beat_t;
  beat_channel_length: credit_t;

  -- top merge
  merge: array[merge_index_t] of merge_buffer_t;
  merge_length: merge_length_t;
  aw_valid: boolean;
  aw_partition: partition_t;
  aw_address: cursor_t;
  w_valid: boolean;
  w_done: boolean;
  aw_written: array[partition_t] of cursor_t;
  w_written: array[partition_t] of cursor_t;

function bank_segments(p: partition_t): 0..SEQUENCES;
begin
  return sent[p] * ROW_SEGMENTS;
end;

function lines_expected(p: partition_t): cursor_t;
begin
  return (bank_segments(p) + SEGMENTS - 1) / SEGMENTS;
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
  return flush_state = FLUSH_READING & flush_head.partition = p & flush_head.line = l;
end;

procedure push_flush(p: partition_t; l: line_t; n: count_t);
begin
  -- the queue has no ready, so a push into a full queue is lost
  assert queue_length < QUEUE_DEPTH "push into a full pending-flush queue";
  queue[queue_length].partition := p;
  queue[queue_length].line := l;
  queue[queue_length].count := n;
  queue_length := queue_length + 1;
end;

procedure send_credit();
begin
  assert credits_returning < FLUSH_CREDITS "more credits returned than beats sent";
  credits_returning := credits_returning + 1;
end;

procedure free_merge_buffer();
begin
  for i := 0 to MERGE_LINES - 2 do
    if i + 1 < merge_length then
      merge[i] := merge[i + 1];
    end;
  end;
  merge_length := merge_length - 1;
  undefine merge[merge_length];
end;

function job_done(): boolean;
begin
  return rows_ended
       & !row_waiting
       & drain_next = PARTITIONS
       & queue_length = 0
       & flush_state = FLUSH_IDLE
       & egress_state = EGRESS_EMPTY
       & beat_channel_length = 0
       & merge_length = 0
       & !aw_valid
       & !w_valid
       & !w_done
       & credits_returning = 0
       & forall p: partition_t do forall l: line_t do !clear_pending[p][l] end end;
end;

startstate "reset"
begin
  for p: partition_t do
    sent[p] := 0;
    fill_table[p].active := 0;
    fill_table[p].offset := 0;
    cursor[p] := 0;
    aw_written[p] := 0;
    w_written[p] := 0;
    for l: line_t do
      fill_table[p].busy[l] := false;
      clear_pending[p][l] := false;
      undefine bank[p][l];
    end;
  end;
  row_waiting := false;
  undefine row_partition;
  rows_ended := false;
  drain_next := 0;

  undefine queue;
  queue_length := 0;

  flush_state := FLUSH_IDLE;
  undefine flush_head;
  undefine flush_data;
  undefine flush_address;
  for k: segment_t do
    flush_captured[k] := false;
  end;

  egress_state := EGRESS_EMPTY;
  undefine egress_line;
  credits := FLUSH_CREDITS;
  credits_returning := 0;

  undefine beat_channel;
  beat_channel_length := 0;

  undefine merge;
  merge_length := 0;
  aw_valid := false;
  undefine aw_partition;
  undefine aw_address;
  w_valid := false;
  w_done := false;
end;

-- Row source

ruleset p: partition_t do
  rule "row arrives"
    !row_waiting & !rows_ended & sent[p] < ROWS
  ==>
  begin
    row_waiting := true;
    row_partition := p;
  end;
end;

rule "last row appended"
  !row_waiting & !rows_ended
==>
begin
  rows_ended := true;
end;

-- Append in F2

rule "append row"
  row_waiting
  & !fill_table[row_partition].busy[fill_table[row_partition].active]
  & queue_length < QUEUE_STALL
==>
var
  p: partition_t;
  l: line_t;
  k: 0..SEGMENTS;
begin
  p := row_partition;
  l := fill_table[p].active;
  k := fill_table[p].offset;
  assert !flush_holds(p, l) & queued_count(p, l) = 0 "append to a line that the flush owns";

  -- write the row's segments
  for j := 0 to ROW_SEGMENTS - 1 do
    bank[p][l][k + j] := bank_segments(p) + j;
  end;
  sent[p] := sent[p] + 1;
  k := k + ROW_SEGMENTS;

  -- hand a full line to the queue
  if k = SEGMENTS then
    fill_table[p].offset := 0;
    fill_table[p].busy[l] := true;
    fill_table[p].active := 1 - l;
    push_flush(p, l, SEGMENTS);
  else
    fill_table[p].offset := k;
  end;

  row_waiting := false;
  undefine row_partition;
end;

-- Drain walk

rule "drain partition"
  rows_ended & !row_waiting & drain_next < PARTITIONS & queue_length < QUEUE_STALL
==>
var
  p: partition_t;
  l: line_t;
begin
  p := drain_next;
  l := fill_table[p].active;
  if fill_table[p].offset != 0 then
    assert !fill_table[p].busy[l] "partial line already busy";
    fill_table[p].busy[l] := true;
    push_flush(p, l, fill_table[p].offset);
  end;
  drain_next := drain_next + 1;
end;

-- Flush arbiter

rule "take queue head"
  flush_state = FLUSH_IDLE & queue_length > 0
==>
begin
  flush_head := queue[0];
  for i: queue_index_t do
    if i + 1 < queue_length then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_length := queue_length - 1;
  undefine queue[queue_length];

  -- read the cursor and write it back incremented
  flush_address := cursor[flush_head.partition];
  assert cursor[flush_head.partition] < LINES_MAX "cursor past the last line";
  cursor[flush_head.partition] := cursor[flush_head.partition] + 1;

  for k: segment_t do
    flush_captured[k] := false;
  end;
  flush_state := FLUSH_READING;
end;

-- Flush read

-- A segment read can wait any number of steps, which covers every pattern of
-- appends that win its bank.
ruleset k: segment_t do
  rule "read segment"
    flush_state = FLUSH_READING & k < flush_head.count & !flush_captured[k]
  ==>
  begin
    assert fill_table[flush_head.partition].busy[flush_head.line] "flush reads a line that is not busy";
    flush_data[k] := bank[flush_head.partition][flush_head.line][k];
    flush_captured[k] := true;
  end;
end;

rule "line captured"
  flush_state = FLUSH_READING
  & forall k: segment_t do k >= flush_head.count | flush_captured[k] end
==>
begin
  assert !clear_pending[flush_head.partition][flush_head.line] "second busy clear for one line";
  clear_pending[flush_head.partition][flush_head.line] := true;
  flush_state := FLUSH_HOLDING;
end;

rule "line to egress"
  flush_state = FLUSH_HOLDING & egress_state = EGRESS_EMPTY
==>
begin
  egress_line.partition := flush_head.partition;
  egress_line.address := flush_address;
  egress_line.count := flush_head.count;
  egress_line.beats := 0;
  egress_line.data := flush_data;
  egress_state := EGRESS_BEAT0;

  flush_state := FLUSH_IDLE;
  undefine flush_head;
  undefine flush_data;
  undefine flush_address;
  for k: segment_t do
    flush_captured[k] := false;
  end;
end;

-- Busy clear at the table

ruleset p: partition_t; l: line_t do
  rule "apply busy clear"
    clear_pending[p][l]
  ==>
  begin
    assert fill_table[p].busy[l] "busy clear for a line that is not busy";
    fill_table[p].busy[l] := false;
    clear_pending[p][l] := false;
    undefine bank[p][l];
  end;
end;

-- Egress

rule "send flush beat"
  egress_state != EGRESS_EMPTY & credits > 0
==>
var
  b: beat_t;
begin
  assert beat_channel_length < FLUSH_CREDITS "flush link holds more beats than credits";
  b := (egress_state = EGRESS_BEAT0) ? 0 : 1;
  beat_channel[beat_channel_length].partition := egress_line.partition;
  beat_channel[beat_channel_length].address := egress_line.address;
  beat_channel[beat_channel_length].beat := b;
  beat_channel[beat_channel_length].count := egress_line.count;
  for h: half_t do
    if 2 * b + h < egress_line.count then
      beat_channel[beat_channel_length].data[h] := egress_line.data[2 * b + h];
    else
      undefine beat_channel[beat_channel_length].data[h];
    end;
  end;
  beat_channel_length := beat_channel_length + 1;
  credits := credits - 1;

  if b = 0 then
    egress_state := EGRESS_BEAT1;
  else
    egress_state := EGRESS_EMPTY;
    undefine egress_line;
  end;
end;

rule "receive flush credit"
  credits_returning > 0
==>
begin
  assert credits < FLUSH_CREDITS "credit returned to a full count";
  credits := credits + 1;
  credits_returning := credits_returning - 1;
end;

-- Merge receives beats

rule "merge takes beat"
  beat_channel_length > 0
==>
var
  beat: flush_beat_t;
  m: merge_index_t;
begin
  beat := beat_channel[0];
  for i := 0 to FLUSH_CREDITS - 2 do
    if i + 1 < beat_channel_length then
      beat_channel[i] := beat_channel[i + 1];
    end;
  end;
  beat_channel_length := beat_channel_length - 1;
  undefine beat_channel[beat_channel_length];

  if beat.beat = 0 then
    assert merge_length < MERGE_LINES "beat 0 without a free line buffer";
    m := merge_length;
    merge[m].partition := beat.partition;
    merge[m].address := beat.address;
    merge[m].count := beat.count;
    merge[m].beats := 1;
    merge_length := merge_length + 1;
  else
    assert merge_length > 0 "beat 1 without its beat 0";
    m := merge_length - 1;
    assert merge[m].beats = 1 "beat 1 without its beat 0";
    assert merge[m].partition = beat.partition & merge[m].address = beat.address "beats of one line disagree";
    merge[m].beats := 2;
  end;

  for h: half_t do
    if 2 * beat.beat + h < beat.count then
      merge[m].data[2 * beat.beat + h] := beat.data[h];
    end;
  end;
end;

-- Merge sends AW and W

rule "present line"
  !aw_valid & !w_valid & !w_done & merge_length > 0 & merge[0].beats = 2
==>
begin
  aw_valid := true;
  aw_partition := merge[0].partition;
  aw_address := merge[0].address;
  w_valid := true;
end;

rule "aw handshake"
  aw_valid
==>
var
  p: partition_t;
begin
  p := aw_partition;
  assert aw_address = aw_written[p] "AW cursors of a partition out of order";
  aw_written[p] := aw_written[p] + 1;
  aw_valid := false;
  if w_done then
    free_merge_buffer();
    w_done := false;
  end;
  undefine aw_partition;
  undefine aw_address;
end;

-- The line buffer frees on W, while its address waits in the AW register.
rule "w handshake"
  w_valid
==>
var
  p: partition_t;
  n: cursor_t;
begin
  p := merge[0].partition;
  n := w_written[p];
  assert merge[0].address = n "W lines of a partition out of order";

  -- check the line against the rows appended
  if merge[0].count < SEGMENTS then
    assert rows_ended & n + 1 = lines_expected(p) "partial line before the drain";
    assert merge[0].count = bank_segments(p) % SEGMENTS "strobes disagree with the final offset";
  end;
  for k: segment_t do
    if k < merge[0].count then
      assert merge[0].data[k] = n * SEGMENTS + k "line holds a wrong row";
    end;
  end;
  w_written[p] := n + 1;

  -- free the buffer and return both credits
  if MERGE_FREES_AFTER_AW & aw_valid then
    w_done := true;
  else
    free_merge_buffer();
  end;
  w_valid := false;
  send_credit();
  send_credit();
end;

rule "job finished"
  job_done()
==>
begin
end;

-- Ownership

invariant "line owned once"
  forall p: partition_t do
    forall l: line_t do
      (queued_count(p, l) + (flush_holds(p, l) ? 1 : 0) + (clear_pending[p][l] ? 1 : 0) <= 1)
      & (fill_table[p].busy[l]
         = (queued_count(p, l) + (flush_holds(p, l) ? 1 : 0) + (clear_pending[p][l] ? 1 : 0) = 1))
    end
  end;

invariant "credits conserved"
  credits + beat_channel_length + credits_returning
  + 2 * merge_length - (merge_length > 0 & merge[merge_length - 1].beats = 1 ? 1 : 0)
  - (w_done ? 2 : 0)
  = FLUSH_CREDITS;

-- Completion

invariant "every row leaves"
  job_done() ->
    forall p: partition_t do
      w_written[p] = lines_expected(p) & aw_written[p] = lines_expected(p)
      & !fill_table[p].busy[0] & !fill_table[p].busy[1]
    end;

liveness "job completes"
  job_done();
