// Reset synchronizers

module rpu_reset (
  input  logic core_clk,
  input  logic sched_clk,
  input  logic core_rst_n,
  input  logic sched_rst_n,
  input  logic test_mode,
  output logic core_reset_n,
  output logic core_link_reset_n,
  output logic sched_reset_n,
  output logic sched_link_reset_n
);

  logic core_in_core;
  logic sched_in_core;
  logic core_in_sched;
  logic sched_in_sched;

  // Synchronize each reset into both domains
  rpu_sync u_core_in_core (
    .clk   (core_clk),
    .clear (1'b0),
    .d     (core_rst_n),
    .q     (core_in_core)
  );

  rpu_sync u_sched_in_core (
    .clk   (core_clk),
    .clear (1'b0),
    .d     (sched_rst_n),
    .q     (sched_in_core)
  );

  rpu_sync u_core_in_sched (
    .clk   (sched_clk),
    .clear (1'b0),
    .d     (core_rst_n),
    .q     (core_in_sched)
  );

  rpu_sync u_sched_in_sched (
    .clk   (sched_clk),
    .clear (1'b0),
    .d     (sched_rst_n),
    .q     (sched_in_sched)
  );

  // Bypass the synchronizers in test mode
  assign core_reset_n = test_mode ? core_rst_n : core_in_core;
  assign sched_reset_n = test_mode ? sched_rst_n : sched_in_sched;

  // Hold the link while either domain is in reset
  assign core_link_reset_n = core_reset_n & (test_mode ? sched_rst_n : sched_in_core);
  assign sched_link_reset_n = sched_reset_n & (test_mode ? core_rst_n : core_in_sched);

endmodule
