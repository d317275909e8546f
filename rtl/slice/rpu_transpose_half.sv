// Transpose half, 8 rows x 4 columns

module rpu_transpose_half (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         write_enable,
  input  logic [1:0]   write_column,
  input  logic         write_upper,
  input  logic [255:0] write_data,
  input  logic [7:0]   read_select,
  output logic [255:0] read_data
);

  logic        half_clk;
  logic [63:0] element [8][4];

  rpu_clock_gate u_gate (
    .clk         (clk),
    .enable      (write_enable),
    .scan_enable (scan_en),
    .gated_clk   (half_clk)
  );

  // Write one column of four rows
  always_ff @(posedge half_clk) begin
    for (int row = 0; row < 8; row++) begin
      for (int column = 0; column < 4; column++) begin
        if (write_column == 2'(column) && write_upper == (row >= 4))
          element[row][column] <= write_data[64 * (row % 4) +: 64];
      end
    end
  end

  // Read the selected row, all zero when none is selected
  always_comb begin
    read_data = 256'd0;
    for (int row = 0; row < 8; row++)
      for (int column = 0; column < 4; column++)
        read_data[64 * column +: 64] = read_data[64 * column +: 64] | (element[row][column] & {64{read_select[row]}});
  end

endmodule
