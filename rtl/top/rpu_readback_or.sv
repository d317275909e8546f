// Read-back OR

module rpu_readback_or (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [7:0]       slice_valid,
  input  logic [7:0][63:0] slice_data_n,
  output logic             rb_valid,
  output logic [63:0]      rb_data
);

  logic [1:0]       far_valid_q;
  logic [1:0][63:0] far_data_n_q;
  logic [1:0]       row_valid;
  logic [1:0][63:0] row_data;

  // Register the OR of each row's two far slices half way along the row, so
  // that no read-back wire spans the die in one cycle. Those slices answer
  // one cycle later, and the decoder waits for rb_valid in any case.
  for (genvar r = 0; r < 2; r++) begin : gen_row
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        far_valid_q[r] <= 1'b0;
      end else begin
        far_valid_q[r] <= slice_valid[4*r+2] | slice_valid[4*r+3];
      end
    end

    always_ff @(posedge clk) begin
      far_data_n_q[r] <= slice_data_n[4*r+2] & slice_data_n[4*r+3];
    end

    // OR the near slices with the far pair
    assign row_valid[r] = slice_valid[4*r] | slice_valid[4*r+1] | far_valid_q[r];
    assign row_data[r] = ~slice_data_n[4*r] | ~slice_data_n[4*r+1] | ~far_data_n_q[r];
  end

  // Join the two rows
  assign rb_valid = row_valid[0] | row_valid[1];
  assign rb_data = row_data[0] | row_data[1];

endmodule
