// Flush egress

module rpu_egress #(
  parameter int BANKS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 move,
  input  logic                 move_line,
  input  logic [3:0]           move_segments,
  input  logic [BANKS*128-1:0] capture,
  input  logic [31:0]          move_cursor,
  input  logic                 fl_credit,
  output logic                 fl_valid,
  output logic [255:0]         fl_data,
  output logic [31:0]          fl_addr,
  output logic [31:0]          fl_strb,
  output logic                 fl_last,
  output logic                 accept,
  output logic                 soon,
  output logic                 line_sent,
  output logic                 active
);

  logic         line_valid;
  logic         beat;
  logic [511:0] line_data;
  logic [31:0]  line_cursor;
  logic [3:0]   line_segments;
  logic [2:0]   credits;
  logic         send;
  logic [511:0] captured_line;
  logic [1:0]   beat_segments;

  // Line from the capture registers of its banks
  if (BANKS == 8) begin : g_select_256
    assign captured_line = move_line ? capture[1023:512] : capture[511:0];
  end else begin : g_select_128
    logic unused_line;
    assign unused_line = move_line;
    assign captured_line = capture;
  end

  assign send = line_valid & (credits != 3'd0);
  assign line_sent = send & beat;
  assign accept = ~line_valid | line_sent;

  // Both remaining beats leave without waiting for a credit
  assign soon = ~line_valid | (beat ? credits != 3'd0 : credits[2:1] != 2'b00);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      beat <= 1'b0;
      credits <= 3'd4;
    end else begin
      credits <= credits - {2'b00, send} + {2'b00, fl_credit};
      if (move) begin
        line_valid <= 1'b1;
        beat <= 1'b0;
      end else if (line_sent) begin
        line_valid <= 1'b0;
        beat <= 1'b0;
      end else if (send) begin
        beat <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_cursor <= 32'd0;
      line_segments <= 4'd0;
    end else if (move) begin
      line_cursor <= move_cursor;
      line_segments <= move_segments;
    end
  end

  always_ff @(posedge clk) begin
    if (move)
      line_data <= captured_line;
  end

  // Beat outputs
  assign beat_segments = beat ? line_segments[3:2] : line_segments[1:0];
  assign fl_valid = send & rst_n;
  assign fl_data = beat ? line_data[511:256] : line_data[255:0];
  assign fl_addr = line_cursor;
  assign fl_strb = {{16{beat_segments[1]}}, {16{beat_segments[0]}}};
  assign fl_last = beat;
  assign active = line_valid;

endmodule
