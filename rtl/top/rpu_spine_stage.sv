// Spine stage beside one slice

module rpu_spine_stage (
  input  logic         clk,
  input  logic         reset_n,
  output logic         slice_rst_n,
  input  logic         deal_col_valid,
  input  logic [255:0] deal_col_data,
  input  logic [1:0]   deal_col_column,
  input  logic         deal_col_last,
  output logic         deal_col_credit,
  output logic         slice_col_valid,
  output logic [255:0] slice_col_data,
  output logic [1:0]   slice_col_column,
  output logic         slice_col_last,
  input  logic         slice_col_credit,
  input  logic         slice_fl_valid,
  input  logic [255:0] slice_fl_data,
  input  logic [31:0]  slice_fl_addr,
  input  logic [31:0]  slice_fl_strb,
  input  logic         slice_fl_last,
  output logic         slice_fl_credit,
  output logic         merge_fl_valid,
  output logic [255:0] merge_fl_data,
  output logic [31:0]  merge_fl_addr,
  output logic [31:0]  merge_fl_strb,
  output logic         merge_fl_last,
  input  logic         merge_fl_credit,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [15:0]  cfg_addr,
  input  logic [63:0]  cfg_wdata,
  output logic         slice_cfg_valid,
  output logic         slice_cfg_write,
  output logic [15:0]  slice_cfg_addr,
  output logic [63:0]  slice_cfg_wdata,
  input  logic         slice_rb_valid,
  input  logic [63:0]  slice_rb_data,
  output logic         rb_valid,
  output logic [63:0]  rb_data,
  input  logic         slice_busy,
  output logic         busy
);

  // Register the handshake bits under reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slice_col_valid <= 1'b0;
      deal_col_credit <= 1'b0;
      merge_fl_valid <= 1'b0;
      slice_fl_credit <= 1'b0;
      slice_cfg_valid <= 1'b0;
      rb_valid <= 1'b0;
      busy <= 1'b0;
    end else begin
      slice_col_valid <= deal_col_valid;
      deal_col_credit <= slice_col_credit;
      merge_fl_valid <= slice_fl_valid;
      slice_fl_credit <= merge_fl_credit;
      slice_cfg_valid <= cfg_valid;
      rb_valid <= slice_rb_valid;
      busy <= slice_busy;
    end
  end

  // Register the payloads
  always_ff @(posedge clk) begin
    slice_rst_n <= reset_n;
    slice_col_data <= deal_col_data;
    slice_col_column <= deal_col_column;
    slice_col_last <= deal_col_last;
    merge_fl_data <= slice_fl_data;
    merge_fl_addr <= slice_fl_addr;
    merge_fl_strb <= slice_fl_strb;
    merge_fl_last <= slice_fl_last;
    slice_cfg_write <= cfg_write;
    slice_cfg_addr <= cfg_addr;
    slice_cfg_wdata <= cfg_wdata;
    rb_data <= slice_rb_data;
  end

endmodule
