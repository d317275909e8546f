// Reset repeater

module rpu_reset_repeater (
  input  logic clk,
  input  logic reset_n,
  output logic repeated_reset_n
);

  // Register the reset on its way along the spine
  always_ff @(posedge clk) begin
    repeated_reset_n <= reset_n;
  end

endmodule
