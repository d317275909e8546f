// Slice configuration and read-back

module rpu_slice_config #(
  parameter  int PARTITIONS = 256,
  localparam int RADIX_BITS = $clog2(PARTITIONS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [15:0]           cfg_addr,
  input  logic [31:0]           cfg_wdata,
  input  logic                  busy_now,
  input  logic                  draining,
  input  logic [5:0]            peak,
  input  logic                  append_event,
  input  logic                  line_sent,
  input  logic                  fill_answer,
  input  logic [4:0]            fill_value,
  input  logic                  cursor_answer,
  input  logic [31:0]           cursor_value,
  output logic                  row32,
  output logic                  hash,
  output logic [5:0]            shift,
  output logic                  rows_write,
  output logic [31:0]           rows_value,
  output logic                  cursor_access,
  output logic                  cursor_write,
  output logic [RADIX_BITS-1:0] cursor_partition,
  output logic [31:0]           cursor_data,
  output logic                  fill_read,
  output logic [RADIX_BITS-1:0] fill_partition,
  output logic                  rb_valid,
  output logic [63:0]           rb_data,
  output logic                  busy
);

  localparam logic [15:0] CONTROL        = 16'h0800;
  localparam logic [15:0] ROWS           = 16'h0801;
  localparam logic [15:0] STATUS         = 16'h0802;
  localparam logic [15:0] LINES          = 16'h0803;
  localparam logic [15:0] APPEND_FIRST   = 16'h0805;
  localparam logic [15:0] APPEND_LAST    = 16'h0806;
  localparam logic [15:0] WINDOW_START   = 16'h0807;
  localparam logic [15:0] WINDOW_END     = 16'h0808;
  localparam logic [15:0] WINDOW_APPENDS = 16'h0809;
  localparam logic [15:0] FILL_BASE      = 16'h0400;

  // Registered access
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;

  // Registers
  logic [31:0] rows;
  logic [31:0] job_cycle;
  logic [31:0] lines;
  logic        first_seen;
  logic [31:0] append_first;
  logic [31:0] append_last;
  logic [31:0] window_start;
  logic [31:0] window_end;
  logic [31:0] window_appends;

  logic        cursor_hit;
  logic        fill_hit;
  logic        write;
  logic        read;
  logic        control_take;
  logic        register_answer;
  logic [63:0] register_value;
  logic        in_window;
  logic        window_append;
  logic        line_counted;
  logic        rb_valid_reg;
  logic [63:0] rb_data_reg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_address <= 16'd0;
      access_data <= 32'd0;
    end else begin
      access_valid <= cfg_valid;
      access_write <= cfg_write;
      access_address <= cfg_addr;
      access_data <= cfg_wdata;
    end
  end

  // Decode
  assign cursor_hit = access_address[15:RADIX_BITS] == '0;
  assign fill_hit = access_address[15:RADIX_BITS] == FILL_BASE[15:RADIX_BITS];
  assign write = access_valid & access_write;
  assign read = access_valid & ~access_write;

  // CONTROL and ROWS are ignored while the slice is busy
  assign control_take = write & (access_address == CONTROL) & ~busy_now;
  assign rows_write = write & (access_address == ROWS) & ~busy_now;
  assign rows_value = access_data;

  assign cursor_access = access_valid & cursor_hit;
  assign cursor_write = access_write;
  assign cursor_partition = access_address[RADIX_BITS-1:0];
  assign cursor_data = access_data;
  assign fill_read = read & fill_hit;
  assign fill_partition = access_address[RADIX_BITS-1:0];

  // Writable registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row32 <= 1'b0;
      hash <= 1'b0;
      shift <= 6'd0;
      rows <= 32'd0;
      window_start <= 32'd0;
      window_end <= 32'd0;
    end else begin
      if (control_take) begin
        row32 <= access_data[0];
        hash <= access_data[1];
        shift <= access_data[7:2];
      end
      if (rows_write)
        rows <= access_data;
      if (write && access_address == WINDOW_START)
        window_start <= access_data;
      if (write && access_address == WINDOW_END)
        window_end <= access_data;
    end
  end

  // Job cycle, append stamps and counts
  assign in_window = (job_cycle >= window_start) & (job_cycle <= window_end);

  // The window compare and the count take one cycle each. No append is
  // pending when CONTROL clears the count, since appends keep the slice busy.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_cycle <= 32'd0;
      window_append <= 1'b0;
      window_appends <= 32'd0;
    end else if (control_take) begin
      job_cycle <= 32'd0;
      window_append <= 1'b0;
      window_appends <= 32'd0;
    end else begin
      job_cycle <= job_cycle + 32'd1;
      window_append <= append_event & in_window;
      if (window_append)
        window_appends <= window_appends + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      line_counted <= 1'b0;
    else
      line_counted <= line_sent;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || rows_write) begin
      first_seen <= 1'b0;
      append_first <= 32'd0;
      append_last <= 32'd0;
      lines <= 32'd0;
    end else begin
      if (append_event) begin
        first_seen <= 1'b1;
        append_last <= job_cycle;
      end
      if (append_event && !first_seen)
        append_first <= job_cycle;
      if (line_counted)
        lines <= lines + 32'd1;
    end
  end

  // Read-back
  always_comb begin
    case (access_address)
      CONTROL:        register_value = {56'd0, shift, hash, row32};
      ROWS:           register_value = {32'd0, rows};
      STATUS:         register_value = {48'd0, 2'b00, peak, 6'd0, draining, busy};
      LINES:          register_value = {32'd0, lines};
      APPEND_FIRST:   register_value = {32'd0, append_first};
      APPEND_LAST:    register_value = {32'd0, append_last};
      WINDOW_START:   register_value = {32'd0, window_start};
      WINDOW_END:     register_value = {32'd0, window_end};
      WINDOW_APPENDS: register_value = {32'd0, window_appends};
      default:        register_value = 64'd0;
    endcase
  end

  assign register_answer = read & ~cursor_hit & ~fill_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_valid_reg <= 1'b0;
      rb_data_reg <= 64'd0;
      busy <= 1'b0;
    end else begin
      rb_valid_reg <= register_answer | fill_answer | cursor_answer;
      rb_data_reg <= (register_answer ? register_value : 64'd0)
                   | (fill_answer ? {59'd0, fill_value} : 64'd0)
                   | (cursor_answer ? {32'd0, cursor_value} : 64'd0);
      busy <= busy_now | rows_write;
    end
  end

  assign rb_valid = rb_valid_reg & rst_n;
  assign rb_data = rst_n ? rb_data_reg : 64'd0;

endmodule
