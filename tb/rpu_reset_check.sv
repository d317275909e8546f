// Handshake outputs during reset

module rpu_reset_check
  import rpu_ref_pkg::*;
(
  input logic core_clk,
  input logic sched_clk,
  input logic core_rst_n,
  input logic sched_rst_n,
  input logic m0_arvalid,
  input logic m0_awvalid,
  input logic m0_wvalid,
  input logic m0_rready,
  input logic m0_bready,
  input logic m1_arvalid,
  input logic m1_awvalid,
  input logic m1_wvalid,
  input logic m1_rready,
  input logic m1_bready,
  input logic cmd_ready,
  input logic rsp_valid
);

  timeunit 1ns;
  timeprecision 1ps;

  int sched_edges_in_core_reset = 0;
  int core_edges_after_core_reset = 2;
  longint unsigned checks = 0;

  function automatic string core_outputs();
    string high = "";
    if (m0_arvalid) high = {high, " m0_arvalid"};
    if (m0_awvalid) high = {high, " m0_awvalid"};
    if (m0_wvalid) high = {high, " m0_wvalid"};
    if (m0_rready) high = {high, " m0_rready"};
    if (m0_bready) high = {high, " m0_bready"};
    if (m1_arvalid) high = {high, " m1_arvalid"};
    if (m1_awvalid) high = {high, " m1_awvalid"};
    if (m1_wvalid) high = {high, " m1_wvalid"};
    if (m1_rready) high = {high, " m1_rready"};
    if (m1_bready) high = {high, " m1_bready"};
    return high;
  endfunction

  function automatic string sched_outputs();
    string high = "";
    if (cmd_ready) high = {high, " cmd_ready"};
    if (rsp_valid) high = {high, " rsp_valid"};
    return high;
  endfunction

  function automatic void check(string where);
    checks++;
    if (!core_rst_n && core_outputs() != "")
      fail($sformatf("%s high while core_rst_n is low (%s)", core_outputs(), where));
    if (!sched_rst_n && sched_outputs() != "")
      fail($sformatf("%s high while sched_rst_n is low (%s)", sched_outputs(), where));
  endfunction

  // Every edge of both clocks
  always @(core_clk)
    check("core_clk edge");
  always @(sched_clk)
    check("sched_clk edge");

  // Right after each reset pin falls
  always @(negedge core_rst_n) begin
    #1ps;
    check("core_rst_n fall");
  end
  always @(negedge sched_rst_n) begin
    #1ps;
    check("sched_rst_n fall");
  end

  // Close the streams within 3 sched_clk cycles of a core reset
  always @(posedge sched_clk) begin
    if (!core_rst_n) begin
      sched_edges_in_core_reset++;
      if (sched_edges_in_core_reset > 3 && sched_outputs() != "")
        fail($sformatf("%s high %0d sched_clk cycles into a core reset", sched_outputs(),
                       sched_edges_in_core_reset - 1));
    end else begin
      sched_edges_in_core_reset = 0;
    end
  end

  // Keep the AXI outputs low in the first core_clk cycle after core_rst_n ends
  always @(posedge core_rst_n)
    core_edges_after_core_reset = 0;
  always @(posedge core_clk) begin
    if (core_rst_n && core_edges_after_core_reset < 2) begin
      core_edges_after_core_reset++;
      if (core_outputs() != "")
        fail($sformatf("%s rose in the first core_clk cycle after core_rst_n ended", core_outputs()));
    end
  end

endmodule
