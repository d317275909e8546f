// Configuration repeater

module rpu_config_repeater (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [3:0]  select,
  input  logic        write_n,
  input  logic [15:0] addr_n,
  input  logic [63:0] wdata_n,
  output logic [3:0]  select_q,
  output logic        write_q_n,
  output logic [15:0] addr_q_n,
  output logic [63:0] wdata_q_n
);

  // Register the access for the slices of one half
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_q <= 4'd0;
    end else begin
      select_q <= select;
    end
  end

  always_ff @(posedge clk) begin
    write_q_n <= write_n;
    addr_q_n <= addr_n;
    wdata_q_n <= wdata_n;
  end

endmodule
