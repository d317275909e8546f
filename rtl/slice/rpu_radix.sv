// Radix stage

module rpu_radix #(
  parameter  int PARTITIONS = 256,
  localparam int RADIX_BITS = $clog2(PARTITIONS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  hash,
  input  logic [5:0]            shift,
  input  logic                  hold,
  input  logic                  row_valid,
  input  logic [255:0]          row_data,
  output logic                  h_valid,
  output logic [RADIX_BITS-1:0] h_partition,
  output logic [255:0]          h_data
);

  logic [63:0]           key;
  logic [7:0]            folded;
  logic [RADIX_BITS-1:0] radix;

  assign key = row_data[63:0];

  // Fold the key bytes
  always_comb begin
    folded = 8'h00;
    for (int byte_index = 0; byte_index < 8; byte_index++)
      folded = folded ^ key[8 * byte_index +: 8];
  end

  assign radix = hash ? RADIX_BITS'(folded) : RADIX_BITS'(key >> shift);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h_valid <= 1'b0;
      h_partition <= '0;
    end else if (!hold) begin
      h_valid <= row_valid;
      h_partition <= radix;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold)
      h_data <= row_data;
  end

endmodule
