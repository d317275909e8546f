// Scheduler-side packet state

module rpu_packet_state (
  input  logic        clk,
  input  logic        sched_rst_n,
  input  logic        reset_n,
  input  logic        link_reset_n,
  input  logic        cmd_valid,
  input  logic        cmd_last,
  output logic        cmd_ready,
  output logic        cmd_write,
  input  logic        cmd_full,
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [63:0] rsp_data,
  output logic        rsp_last,
  output logic        rsp_read,
  input  logic [64:0] rsp_word,
  input  logic        rsp_empty
);

  logic        cmd_take;
  logic        cmd_open;
  logic        cmd_dropping;

  logic        rsp_valid_q;
  logic        rsp_sent;
  logic        output_free;
  logic        rsp_open;
  logic        rsp_cut;
  logic [15:0] cut_header;

  // Gate the handshakes with the reset pin and the link reset
  assign cmd_ready = ~cmd_full & link_reset_n & sched_rst_n;
  assign rsp_valid = rsp_valid_q & link_reset_n & sched_rst_n;

  // Pass command words unless a cut packet is being dropped
  assign cmd_take = cmd_valid & cmd_ready;
  assign cmd_write = cmd_take & ~cmd_dropping;

  // Track the open command packet
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmd_open <= 1'b0;
      cmd_dropping <= 1'b0;
    end else begin
      if (!link_reset_n) begin
        cmd_dropping <= cmd_open;
      end else if (cmd_take & cmd_last) begin
        cmd_dropping <= 1'b0;
      end
      if (cmd_take) begin
        cmd_open <= ~cmd_last;
      end
    end
  end

  // Load the output register
  assign rsp_sent = rsp_valid & rsp_ready;
  assign output_free = ~rsp_valid_q | rsp_sent;
  assign rsp_read = output_free & ~rsp_cut;

  always_ff @(posedge clk) begin
    if (!link_reset_n) begin
      rsp_valid_q <= 1'b0;
    end else if (output_free) begin
      rsp_valid_q <= rsp_cut | ~rsp_empty;
    end
  end

  // A cut packet is closed with ERROR code 4 ahead of the FIFO.
  always_ff @(posedge clk) begin
    if (output_free) begin
      rsp_data <= rsp_cut ? {8'h8f, 8'd4, 32'd0, cut_header} : rsp_word[63:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!link_reset_n) begin
      rsp_last <= 1'b0;
    end else if (output_free) begin
      rsp_last <= rsp_cut | (~rsp_empty & rsp_word[64]);
    end
  end

  // Track the open response packet
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_open <= 1'b0;
      rsp_cut <= 1'b0;
    end else begin
      if (!link_reset_n) begin
        rsp_cut <= rsp_open;
      end else if (output_free) begin
        rsp_cut <= 1'b0;
      end
      if (rsp_sent) begin
        rsp_open <= ~rsp_last;
      end
    end
  end

  // Keep the header of the open packet
  always_ff @(posedge clk) begin
    if (rsp_sent & ~rsp_open) begin
      cut_header <= rsp_data[63:48];
    end
  end

endmodule
