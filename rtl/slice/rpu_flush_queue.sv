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

  always_ff @(posedge clk) begin
    if (push)
      entry[write_pointer] <= push_entry;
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

  assign head_valid = count != 6'd0;
  assign head_entry = entry[read_pointer];
  assign nearly_full = count >= STALL_COUNT;

endmodule
