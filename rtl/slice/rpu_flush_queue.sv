// Pending-flush queue

module rpu_flush_queue #(
  parameter int ENTRY_BITS = 11
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  peak_clear,
  input  logic                  push,
  input  logic [ENTRY_BITS-1:0] push_entry,
  input  logic                  pop,
  input  logic                  hurry,
  input  logic [ENTRY_BITS-3:0] hurry_line,
  output logic                  head_valid,
  output logic [ENTRY_BITS-1:0] head_entry,
  output logic                  nearly_full,
  output logic [5:0]            peak
);

  localparam int DEPTH = 32;

  // Room for the row in F2 and the push of the cycle before
  localparam logic [5:0] STALL_COUNT = 6'd29;

  logic [ENTRY_BITS-1:0] entry [DEPTH];
  logic [4:0]            write_pointer;
  logic [4:0]            read_pointer;
  logic [5:0]            count;
  logic [4:0]            offset [DEPTH];
  logic [DEPTH-1:0]      match;
  logic [4:0]            rank;
  logic [ENTRY_BITS-1:0] hurried_entry;
  logic                  promote;

  // Find the line that a stalled row waits for. A line is queued at most
  // once, since its busy bit holds it out of F2 until its flush starts.
  always_comb begin
    rank = '0;
    hurried_entry = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      offset[slot] = 5'(slot) - read_pointer;
      match[slot] = hurry & ({1'b0, offset[slot]} < count) & (entry[slot][ENTRY_BITS-1:2] == hurry_line);
      rank = rank | (match[slot] ? offset[slot] : 5'd0);
      hurried_entry = hurried_entry | (match[slot] ? entry[slot] : '0);
    end
  end

  // Move that line to the head and the lines ahead of it back by one, in a
  // cycle without a pop. The other line of its partition, if queued, was
  // pushed later and stays behind it, so the partition's lines keep their order.
  assign promote = (rank != 5'd0) & ~pop;

  always_ff @(posedge clk) begin
    if (push)
      entry[write_pointer] <= push_entry;
    if (promote) begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (offset[slot] == 5'd0)
          entry[slot] <= hurried_entry;
        else if (offset[slot] <= rank)
          entry[slot] <= entry[(slot + DEPTH - 1) % DEPTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
      count <= 6'd0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 5'd1;
      if (pop)
        read_pointer <= read_pointer + 5'd1;
      count <= count + {5'd0, push} - {5'd0, pop};
    end
  end

  // Peak depth since the job started
  always_ff @(posedge clk) begin
    if (!rst_n || peak_clear)
      peak <= 6'd0;
    else if (count > peak)
      peak <= count;
  end

`ifndef SYNTHESIS
  // Check that a line is queued at most once, and that a promoted line
  // passes no line of its own partition
  always_ff @(posedge clk) begin
    if (rst_n && $countones(match) > 1)
      $error("flush queue: line %0d of partition %0d is queued %0d times", hurry_line[0],
             hurry_line[ENTRY_BITS-3:1], $countones(match));
    if (rst_n && promote) begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (offset[slot] < rank && entry[slot][ENTRY_BITS-1:3] == hurry_line[ENTRY_BITS-3:1])
          $error("flush queue: line %0d of partition %0d passed an older line of its partition",
                 hurry_line[0], hurry_line[ENTRY_BITS-3:1]);
      end
    end
  end
`endif

  assign head_valid = count != 6'd0;
  assign head_entry = entry[read_pointer];
  assign nearly_full = count >= STALL_COUNT;

endmodule
