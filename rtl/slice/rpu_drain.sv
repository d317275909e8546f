// Row count and drain walk

module rpu_drain #(
  parameter  int PARTITIONS = 256,
  localparam int RADIX_BITS = $clog2(PARTITIONS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rows_write,
  input  logic [31:0]           rows_value,
  input  logic                  row_read,
  input  logic                  hold,
  input  logic                  pipeline_busy,
  output logic                  row_enable,
  output logic                  row_last,
  output logic                  in_job,
  output logic                  draining,
  output logic                  drain_valid,
  output logic [RADIX_BITS-1:0] drain_partition
);

  logic [31:0] rows_left;
  logic        walking;
  logic        start;
  logic        token_taken;

  assign row_enable = rows_left != 32'd0;
  assign row_last = rows_left == 32'd1;

  // Start the walk once the last row has left F2
  assign start = in_job & ~row_enable & ~pipeline_busy;
  assign drain_valid = walking;
  assign token_taken = walking & ~hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_left <= 32'd0;
      in_job <= 1'b0;
      walking <= 1'b0;
      draining <= 1'b0;
      drain_partition <= '0;
    end else begin
      if (rows_write)
        rows_left <= rows_value;
      else if (row_read)
        rows_left <= rows_left - 32'd1;

      if (rows_write)
        in_job <= rows_value != 32'd0;
      else if (start)
        in_job <= 1'b0;

      if (start)
        walking <= 1'b1;
      else if (token_taken && drain_partition == RADIX_BITS'(PARTITIONS - 1))
        walking <= 1'b0;

      if (start)
        drain_partition <= '0;
      else if (token_taken)
        drain_partition <= drain_partition + 1'b1;

      if (start)
        draining <= 1'b1;
      else if (!walking && !pipeline_busy)
        draining <= 1'b0;
    end
  end

endmodule
