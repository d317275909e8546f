// Fill-state table, stages F1 and F2

module rpu_fill_state #(
  parameter  int PARTITIONS = 256,
  localparam int RADIX_BITS = $clog2(PARTITIONS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  row32,
  input  logic                  table_clear,
  input  logic                  h_valid,
  input  logic [RADIX_BITS-1:0] h_partition,
  input  logic [255:0]          h_data,
  input  logic                  drain_valid,
  input  logic [RADIX_BITS-1:0] drain_partition,
  output logic                  hold,
  output logic                  f1_valid,
  output logic                  f2_valid,
  input  logic                  queue_full,
  input  logic                  clear_valid,
  input  logic [RADIX_BITS-1:0] clear_partition,
  input  logic                  clear_line,
  output logic                  push_valid,
  output logic [RADIX_BITS-1:0] push_partition,
  output logic                  push_line,
  output logic [1:0]            push_count,
  output logic                  append_fire,
  output logic [RADIX_BITS-1:0] append_partition,
  output logic                  append_line,
  output logic [1:0]            append_offset,
  output logic [255:0]          append_data,
  output logic                  append_event,
  input  logic                  fill_read,
  input  logic [RADIX_BITS-1:0] fill_partition,
  output logic                  fill_answer,
  output logic [4:0]            fill_value,
  output logic                  hurry,
  output logic [RADIX_BITS-1:0] hurry_partition,
  output logic                  hurry_line,
  output logic                  active
);

  // Table
  logic [PARTITIONS-1:0]      table_active;
  logic [PARTITIONS-1:0][1:0] table_offset;
  logic [PARTITIONS-1:0]      table_busy0;
  logic [PARTITIONS-1:0]      table_busy1;

  // F1 stage
  logic                  f1_drain;
  logic [RADIX_BITS-1:0] f1_partition;
  logic [255:0]          f1_data;

  // F2 stage
  logic                  f2_drain;
  logic                  f2_match;
  logic [RADIX_BITS-1:0] f2_partition;
  logic [255:0]          f2_data;
  logic                  f2_active;
  logic [1:0]            f2_offset;
  logic [1:0]            f2_busy;

  // Entry written by the last row that left F2
  logic                  last_valid;
  logic [RADIX_BITS-1:0] last_partition;
  logic                  last_active;
  logic [1:0]            last_offset;
  logic [1:0]            last_busy;

  // FILL read slot
  logic                  fill_slot;
  logic [RADIX_BITS-1:0] fill_slot_partition;

  logic [RADIX_BITS-1:0] lookup_partition;
  logic                  lookup_active;
  logic [1:0]            lookup_offset;
  logic [1:0]            lookup_busy;
  logic [1:0]            clear_mask;
  logic                  clear_hit_f1;
  logic                  clear_hit_f2;
  logic                  clear_hit_last;
  logic [1:0]            capture_busy;
  logic                  current_active;
  logic [1:0]            current_offset;
  logic [1:0]            current_busy;
  logic                  stall;
  logic                  fire;
  logic                  row_in_f2;
  logic [2:0]            offset_sum;
  logic                  line_full;
  logic                  new_active;
  logic [1:0]            new_offset;
  logic [1:0]            set_mask;
  logic [1:0]            new_busy;
  logic                  next_active;
  logic [1:0]            next_offset;

  // A FILL read borrows the F1 lookup for one cycle and holds the rows
  // behind it, so a FILL read during a job costs one append cycle.
  assign lookup_partition = fill_slot ? fill_slot_partition : f1_partition;
  assign lookup_active = table_active[lookup_partition];
  assign lookup_offset = table_offset[lookup_partition];
  assign lookup_busy = {table_busy1[lookup_partition], table_busy0[lookup_partition]};

  assign fill_answer = fill_slot;
  assign fill_value = {lookup_busy, lookup_active, lookup_offset};

  // Busy clear of this cycle
  assign clear_mask = clear_line ? 2'b10 : 2'b01;
  assign clear_hit_f1 = clear_valid & (clear_partition == f1_partition);
  assign clear_hit_f2 = clear_valid & (clear_partition == f2_partition);
  assign clear_hit_last = clear_valid & (clear_partition == last_partition);
  assign capture_busy = lookup_busy & ~(clear_hit_f1 ? clear_mask : 2'b00);

  // Correct the F2 copy
  assign current_active = f2_match ? last_active : f2_active;
  assign current_offset = f2_match ? last_offset : f2_offset;
  assign current_busy = (f2_match ? last_busy : f2_busy) & ~(clear_hit_f2 ? clear_mask : 2'b00);

  // Stall on a busy active line or a nearly full queue
  assign stall = queue_full | (~f2_drain & (current_active ? current_busy[1] : current_busy[0]));
  assign fire = f2_valid & ~stall;
  assign row_in_f2 = f2_valid & ~f2_drain;
  assign hold = (f2_valid & stall) | fill_slot;

  // Add the row
  assign offset_sum = {1'b0, current_offset} + (row32 ? 3'd2 : 3'd1);
  assign line_full = offset_sum[2];
  assign new_offset = offset_sum[1:0];
  assign new_active = current_active ^ line_full;
  assign set_mask = line_full ? (current_active ? 2'b10 : 2'b01) : 2'b00;
  assign new_busy = current_busy | set_mask;
  assign next_active = fire ? new_active : current_active;
  assign next_offset = fire ? new_offset : current_offset;

  // Push full lines, and partial lines of the drain
  assign push_valid = fire & (f2_drain ? current_offset != 2'd0 : line_full);
  assign push_partition = f2_partition;
  assign push_line = current_active;
  assign push_count = f2_drain ? current_offset : 2'd0;

  assign append_fire = fire & ~f2_drain;
  assign append_partition = f2_partition;
  assign append_line = current_active;
  assign append_offset = current_offset;
  assign append_data = f2_data;

  // F1 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
      f1_drain <= 1'b0;
      f1_partition <= '0;
    end else if (!hold) begin
      f1_valid <= h_valid | drain_valid;
      f1_drain <= drain_valid;
      f1_partition <= drain_valid ? drain_partition : h_partition;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold)
      f1_data <= h_data;
  end

  // F2 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f2_valid <= 1'b0;
      f2_drain <= 1'b0;
      f2_match <= 1'b0;
      f2_partition <= '0;
      f2_active <= 1'b0;
      f2_offset <= 2'd0;
      f2_busy <= 2'b00;
    end else if (hold) begin
      f2_valid <= f2_valid & stall;
      f2_match <= 1'b0;
      f2_active <= current_active;
      f2_offset <= current_offset;
      f2_busy <= current_busy;
    end else begin
      f2_valid <= f1_valid;
      f2_drain <= f1_drain;
      f2_partition <= f1_partition;
      f2_match <= append_fire ? (f1_partition == f2_partition) : (last_valid & (f1_partition == last_partition));
      f2_active <= lookup_active;
      f2_offset <= lookup_offset;
      f2_busy <= capture_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold)
      f2_data <= f1_data;
  end

  // Last-row entry
  always_ff @(posedge clk) begin
    if (!rst_n || table_clear) begin
      last_valid <= 1'b0;
      last_partition <= '0;
      last_active <= 1'b0;
      last_offset <= 2'd0;
      last_busy <= 2'b00;
    end else if (append_fire) begin
      last_valid <= 1'b1;
      last_partition <= f2_partition;
      last_active <= new_active;
      last_offset <= new_offset;
      last_busy <= new_busy;
    end else if (clear_hit_last) begin
      last_busy <= last_busy & ~clear_mask;
    end
  end

  // Table writes. A stalled row writes back its own entry, so the select
  // of the written value is the only load on the late fire signal.
  always_ff @(posedge clk) begin
    if (!rst_n || table_clear) begin
      table_active <= '0;
      table_offset <= '0;
      table_busy0 <= '0;
      table_busy1 <= '0;
    end else begin
      for (int entry = 0; entry < PARTITIONS; entry++) begin
        if (row_in_f2 && f2_partition == RADIX_BITS'(entry)) begin
          table_active[entry] <= next_active;
          table_offset[entry] <= next_offset;
        end
        if (append_fire && set_mask[0] && f2_partition == RADIX_BITS'(entry))
          table_busy0[entry] <= 1'b1;
        else if (clear_valid && !clear_line && clear_partition == RADIX_BITS'(entry))
          table_busy0[entry] <= 1'b0;
        if (append_fire && set_mask[1] && f2_partition == RADIX_BITS'(entry))
          table_busy1[entry] <= 1'b1;
        else if (clear_valid && clear_line && clear_partition == RADIX_BITS'(entry))
          table_busy1[entry] <= 1'b0;
      end
    end
  end

  // Ask the flush queue to move the line that a stalled row waits for to
  // its head. Behind the other queued lines the wait grows with the queue,
  // and the column buffers at the top cover only about 24 cycles of it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hurry <= 1'b0;
    end else begin
      hurry <= f2_valid & ~f2_drain & (current_active ? current_busy[1] : current_busy[0]);
    end
  end

  always_ff @(posedge clk) begin
    hurry_partition <= f2_partition;
    hurry_line <= current_active;
  end

  // FILL slot and append event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_slot <= 1'b0;
      fill_slot_partition <= '0;
      append_event <= 1'b0;
    end else begin
      fill_slot <= fill_read;
      fill_slot_partition <= fill_partition;
      append_event <= append_fire;
    end
  end

  assign active = f1_valid | f2_valid | fill_slot | append_event;

endmodule
