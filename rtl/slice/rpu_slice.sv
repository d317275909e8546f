// Jollytail-RPU slice

module rpu_slice #(
  parameter int PARTITIONS = 128
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         col_valid,
  input  logic [255:0] col_data,
  input  logic [1:0]   col_column,
  input  logic         col_last,
  output logic         col_credit,
  output logic         fl_valid,
  output logic [255:0] fl_data,
  output logic [31:0]  fl_addr,
  output logic [31:0]  fl_strb,
  output logic         fl_last,
  input  logic         fl_credit,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [15:0]  cfg_addr,
  input  logic [63:0]  cfg_wdata,
  output logic         rb_valid,
  output logic [63:0]  rb_data,
  output logic         busy,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int RADIX_BITS = $clog2(PARTITIONS);
  localparam int BANKS = PARTITIONS / 32;
  localparam int ENTRY_BITS = RADIX_BITS + 3;

  logic                  datapath_clk;
  logic                  datapath_enable;
  logic                  busy_now;

  // Configuration
  logic                  row32;
  logic                  hash;
  logic [5:0]            shift;
  logic                  rows_write;
  logic [31:0]           rows_value;
  logic                  cursor_access;
  logic                  cursor_write;
  logic [RADIX_BITS-1:0] cursor_cfg_partition;
  logic [31:0]           cursor_data;
  logic                  fill_read;
  logic [RADIX_BITS-1:0] fill_partition;
  logic                  fill_answer;
  logic [4:0]            fill_value;
  logic                  cursor_answer;
  logic [31:0]           cursor_value;

  // Ingress and transpose
  logic                  head_valid;
  logic [255:0]          head_data;
  logic [1:0]            head_column;
  logic                  head_last;
  logic                  take;
  logic                  credit_pulse;
  logic                  ingress_active;
  logic                  row_enable;
  logic                  row_last;
  logic                  row_valid;
  logic                  row_read;
  logic [255:0]          row_data;
  logic                  transpose_active;

  // Radix, fill state and drain
  logic                  hold;
  logic                  h_valid;
  logic [RADIX_BITS-1:0] h_partition;
  logic [255:0]          h_data;
  logic                  f1_valid;
  logic                  f2_valid;
  logic                  in_job;
  logic                  draining;
  logic                  drain_valid;
  logic [RADIX_BITS-1:0] drain_partition;
  logic                  fill_active;

  // Appends and pushes
  logic                  append_fire;
  logic [RADIX_BITS-1:0] append_partition;
  logic                  append_line;
  logic [1:0]            append_offset;
  logic [255:0]          append_data;
  logic                  append_event;
  logic                  push_valid;
  logic [RADIX_BITS-1:0] push_partition;
  logic                  push_line;
  logic [1:0]            push_count;
  logic                  hurry;
  logic [RADIX_BITS-1:0] hurry_partition;
  logic                  hurry_line;

  // Flush
  logic                  queue_valid;
  logic [ENTRY_BITS-1:0] queue_entry;
  logic                  queue_full;
  logic [5:0]            peak;
  logic                  pop;
  logic [BANKS-1:0]      flush_want;
  logic [7:0]            flush_address;
  logic [BANKS-1:0]      flush_grant;
  logic [BANKS*128-1:0]  capture;
  logic                  steering_active;
  logic                  cursor_ready;
  logic                  cursor_read;
  logic [RADIX_BITS-1:0] cursor_partition;
  logic [31:0]           line_cursor;
  logic                  cursor_active;
  logic                  clear_valid;
  logic [RADIX_BITS-1:0] clear_partition;
  logic                  clear_line;
  logic                  egress_accept;
  logic                  egress_soon;
  logic                  move;
  logic                  move_line;
  logic [3:0]            move_segments;
  logic                  arbiter_active;
  logic                  line_sent;
  logic                  egress_active;

  // Scan chains are stitched in the layout
  logic unused_scan;
  assign unused_scan = ^{scan_in, test_mode, cfg_wdata[63:32]};
  assign scan_out = 8'd0;

  // The datapath clock runs while any of its state can change, and while
  // it holds a pulse that the configuration block samples on the free clock.
  assign datapath_enable = ~rst_n | col_valid | fl_credit | rows_write | cursor_access | fill_read
                         | ingress_active | transpose_active | h_valid | fill_active | in_job | draining
                         | queue_valid | arbiter_active | steering_active | cursor_active | egress_active;

  rpu_clock_gate u_root_gate (
    .clk         (core_clk),
    .enable      (datapath_enable),
    .scan_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  assign busy_now = in_job | draining | h_valid | f1_valid | f2_valid | queue_valid | arbiter_active | egress_active;

  rpu_slice_config #(
    .PARTITIONS (PARTITIONS)
  ) u_config (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata[31:0]),
    .busy_now         (busy_now),
    .draining         (draining),
    .peak             (peak),
    .append_event     (append_event),
    .line_sent        (line_sent),
    .fill_answer      (fill_answer),
    .fill_value       (fill_value),
    .cursor_answer    (cursor_answer),
    .cursor_value     (cursor_value),
    .row32            (row32),
    .hash             (hash),
    .shift            (shift),
    .rows_write       (rows_write),
    .rows_value       (rows_value),
    .cursor_access    (cursor_access),
    .cursor_write     (cursor_write),
    .cursor_partition (cursor_cfg_partition),
    .cursor_data      (cursor_data),
    .fill_read        (fill_read),
    .fill_partition   (fill_partition),
    .rb_valid         (rb_valid),
    .rb_data          (rb_data),
    .busy             (busy)
  );

  rpu_ingress u_ingress (
    .clk          (datapath_clk),
    .rst_n        (rst_n),
    .col_valid    (col_valid),
    .col_data     (col_data),
    .col_column   (col_column),
    .col_last     (col_last),
    .take         (take),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_column  (head_column),
    .head_last    (head_last),
    .credit_pulse (credit_pulse),
    .active       (ingress_active)
  );

  assign col_credit = credit_pulse & rst_n;

  rpu_transpose u_transpose (
    .clk         (datapath_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .row32       (row32),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_column (head_column),
    .head_last   (head_last),
    .take        (take),
    .hold        (hold),
    .row_enable  (row_enable),
    .row_last    (row_last),
    .row_valid   (row_valid),
    .row_read    (row_read),
    .row_data    (row_data),
    .active      (transpose_active)
  );

  rpu_radix #(
    .PARTITIONS (PARTITIONS)
  ) u_radix (
    .clk         (datapath_clk),
    .rst_n       (rst_n),
    .hash        (hash),
    .shift       (shift),
    .hold        (hold),
    .row_valid   (row_valid),
    .row_data    (row_data),
    .h_valid     (h_valid),
    .h_partition (h_partition),
    .h_data      (h_data)
  );

  rpu_drain #(
    .PARTITIONS (PARTITIONS)
  ) u_drain (
    .clk             (datapath_clk),
    .rst_n           (rst_n),
    .rows_write      (rows_write),
    .rows_value      (rows_value),
    .row_read        (row_read),
    .hold            (hold),
    .pipeline_busy   (h_valid | f1_valid | f2_valid),
    .row_enable      (row_enable),
    .row_last        (row_last),
    .in_job          (in_job),
    .draining        (draining),
    .drain_valid     (drain_valid),
    .drain_partition (drain_partition)
  );

  rpu_fill_state #(
    .PARTITIONS (PARTITIONS)
  ) u_fill_state (
    .clk              (datapath_clk),
    .rst_n            (rst_n),
    .row32            (row32),
    .table_clear      (rows_write),
    .h_valid          (h_valid),
    .h_partition      (h_partition),
    .h_data           (h_data),
    .drain_valid      (drain_valid),
    .drain_partition  (drain_partition),
    .hold             (hold),
    .f1_valid         (f1_valid),
    .f2_valid         (f2_valid),
    .queue_full       (queue_full),
    .clear_valid      (clear_valid),
    .clear_partition  (clear_partition),
    .clear_line       (clear_line),
    .push_valid       (push_valid),
    .push_partition   (push_partition),
    .push_line        (push_line),
    .push_count       (push_count),
    .append_fire      (append_fire),
    .append_partition (append_partition),
    .append_line      (append_line),
    .append_offset    (append_offset),
    .append_data      (append_data),
    .append_event     (append_event),
    .fill_read        (fill_read),
    .fill_partition   (fill_partition),
    .fill_answer      (fill_answer),
    .fill_value       (fill_value),
    .hurry            (hurry),
    .hurry_partition  (hurry_partition),
    .hurry_line       (hurry_line),
    .active           (fill_active)
  );

  rpu_flush_queue #(
    .ENTRY_BITS (ENTRY_BITS)
  ) u_flush_queue (
    .clk         (datapath_clk),
    .rst_n       (rst_n),
    .peak_clear  (rows_write),
    .push        (push_valid),
    .push_entry  ({push_partition, push_line, push_count}),
    .pop         (pop),
    .hurry       (hurry),
    .hurry_line  ({hurry_partition, hurry_line}),
    .head_valid  (queue_valid),
    .head_entry  (queue_entry),
    .nearly_full (queue_full),
    .peak        (peak)
  );

  rpu_row_steering #(
    .PARTITIONS (PARTITIONS)
  ) u_row_steering (
    .clk              (datapath_clk),
    .rst_n            (rst_n),
    .row32            (row32),
    .append_fire      (append_fire),
    .append_partition (append_partition),
    .append_line      (append_line),
    .append_offset    (append_offset),
    .append_data      (append_data),
    .flush_want       (flush_want),
    .flush_address    (flush_address),
    .flush_grant      (flush_grant),
    .capture          (capture),
    .active           (steering_active)
  );

  rpu_flush_arbiter #(
    .PARTITIONS (PARTITIONS)
  ) u_flush_arbiter (
    .clk              (datapath_clk),
    .rst_n            (rst_n),
    .queue_valid      (queue_valid),
    .queue_partition  (queue_entry[ENTRY_BITS-1:3]),
    .queue_line       (queue_entry[2]),
    .queue_count      (queue_entry[1:0]),
    .pop              (pop),
    .flush_want       (flush_want),
    .flush_address    (flush_address),
    .flush_grant      (flush_grant),
    .cursor_ready     (cursor_ready),
    .cursor_read      (cursor_read),
    .cursor_partition (cursor_partition),
    .clear_valid      (clear_valid),
    .clear_partition  (clear_partition),
    .clear_line       (clear_line),
    .egress_accept    (egress_accept),
    .egress_soon      (egress_soon),
    .move             (move),
    .move_line        (move_line),
    .move_segments    (move_segments),
    .active           (arbiter_active)
  );

  rpu_flush_read #(
    .PARTITIONS (PARTITIONS)
  ) u_flush_read (
    .clk             (datapath_clk),
    .rst_n           (rst_n),
    .flush_read      (cursor_read),
    .flush_partition (cursor_partition),
    .flush_ready     (cursor_ready),
    .line_cursor     (line_cursor),
    .cfg_access      (cursor_access),
    .cfg_write       (cursor_write),
    .cfg_partition   (cursor_cfg_partition),
    .cfg_data        (cursor_data),
    .cfg_answer      (cursor_answer),
    .cfg_value       (cursor_value),
    .active          (cursor_active)
  );

  rpu_egress #(
    .BANKS (BANKS)
  ) u_egress (
    .clk           (datapath_clk),
    .rst_n         (rst_n),
    .move          (move),
    .move_line     (move_line),
    .move_segments (move_segments),
    .capture       (capture),
    .move_cursor   (line_cursor),
    .fl_credit     (fl_credit),
    .fl_valid      (fl_valid),
    .fl_data       (fl_data),
    .fl_addr       (fl_addr),
    .fl_strb       (fl_strb),
    .fl_last       (fl_last),
    .accept        (egress_accept),
    .soon          (egress_soon),
    .line_sent     (line_sent),
    .active        (egress_active)
  );

  // Check the flush bound on lines that complete alone. The credit term
  // reads the egress count by name, since no egress port shows it. A reset
  // of any length inside the bound removes the line, so the check counts
  // only lines whose eight cycles all ran out of reset.
  property flush_bound;
    @(posedge core_clk) disable iff (!rst_n)
      $past(append_fire & push_valid & ~queue_valid & ~arbiter_active & ~egress_active & (u_egress.credits == 3'd4)
            & ~head_valid & ~(transpose_active & row_enable) & ~h_valid & ~f1_valid, 8)
      & $past(rst_n, 1) & $past(rst_n, 2) & $past(rst_n, 3) & $past(rst_n, 4)
      & $past(rst_n, 5) & $past(rst_n, 6) & $past(rst_n, 7) & $past(rst_n, 8)
      |-> |{fl_valid, $past(fl_valid, 1), $past(fl_valid, 2), $past(fl_valid, 3), $past(fl_valid, 4),
            $past(fl_valid, 5), $past(fl_valid, 6), $past(fl_valid, 7)};
  endproperty

  assert property (flush_bound)
    else $error("flush bound: partition %0d line %0d showed no fl_valid within 8 cycles of its last append",
                $past(append_partition, 8), $past(append_line, 8));

endmodule
