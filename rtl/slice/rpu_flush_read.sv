// Cursor read and update

module rpu_flush_read #(
  parameter  int PARTITIONS = 256,
  localparam int RADIX_BITS = $clog2(PARTITIONS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  flush_read,
  input  logic [RADIX_BITS-1:0] flush_partition,
  output logic                  flush_ready,
  output logic [31:0]           line_cursor,
  input  logic                  cfg_access,
  input  logic                  cfg_write,
  input  logic [RADIX_BITS-1:0] cfg_partition,
  input  logic [31:0]           cfg_data,
  output logic                  cfg_answer,
  output logic [31:0]           cfg_value,
  output logic                  active
);

  // Configuration accesses waiting for the port
  logic                  pending_valid [2];
  logic                  pending_write [2];
  logic [RADIX_BITS-1:0] pending_partition [2];
  logic [31:0]           pending_data [2];

  // Reads in flight: 1 at the macro inputs, 2 at its outputs, 3 captured
  logic                  read_valid [3];
  logic                  read_flush [3];
  logic                  read_forward [3];
  logic [RADIX_BITS-1:0] read_partition [3];

  // Macro input registers
  logic                  chip_enable;
  logic                  write_enable;
  logic [7:0]            address;
  logic [31:0]           data;

  logic [31:0]           read_data;
  logic [31:0]           cursor_capture;
  logic                  write_back;
  logic                  conflict;
  logic                  cfg_go;
  logic                  forward;
  logic [31:0]           cursor_value;
  logic [31:0]           cursor_next;
  logic [31:0]           flush_cursor;
  logic                  push_slot;

  // A flush writes its cursor three cycles after the read.
  assign write_back = read_valid[2] & read_flush[2];

  // The next flush read may follow two cycles after the previous one. It
  // then predates that flush's write, so it takes the forwarded value.
  assign flush_ready = ~pending_valid[0] & ~(read_valid[0] & read_flush[0]) & ~write_back;
  assign forward = read_valid[1] & read_flush[1] & (read_partition[1] == flush_partition);

  // Configuration access waits for an open update of the same cursor
  assign conflict = (read_valid[0] & read_flush[0] & (read_partition[0] == pending_partition[0]))
                  | (read_valid[1] & read_flush[1] & (read_partition[1] == pending_partition[0]));
  assign cfg_go = pending_valid[0] & ~write_back & ~conflict;

  assign cursor_value = read_forward[2] ? flush_cursor + 32'd1 : cursor_capture;
  assign cursor_next = read_forward[2] ? flush_cursor + 32'd2 : cursor_capture + 32'd1;

  // A line that moves to egress in its write-back cycle takes the new value
  assign line_cursor = write_back ? cursor_value : flush_cursor;
  assign cfg_answer = read_valid[2] & ~read_flush[2];
  assign cfg_value = cursor_capture;

  // Macro port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chip_enable <= 1'b0;
      write_enable <= 1'b0;
      address <= 8'd0;
      data <= 32'd0;
    end else begin
      chip_enable <= write_back | cfg_go | flush_read;
      write_enable <= write_back | (cfg_go & pending_write[0]);
      if (write_back) begin
        address <= 8'(read_partition[2]);
        data <= cursor_next;
      end else if (cfg_go) begin
        address <= 8'(pending_partition[0]);
        data <= pending_data[0];
      end else begin
        address <= 8'(flush_partition);
      end
    end
  end

  rpu_sram_256x32 u_sram (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (data),
    .read_data    (read_data)
  );

  // Read pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        read_valid[stage] <= 1'b0;
        read_flush[stage] <= 1'b0;
        read_forward[stage] <= 1'b0;
        read_partition[stage] <= '0;
      end
    end else begin
      read_valid[0] <= flush_read | (cfg_go & ~pending_write[0]);
      read_flush[0] <= flush_read;
      read_forward[0] <= flush_read & forward;
      read_partition[0] <= flush_read ? flush_partition : pending_partition[0];
      for (int stage = 1; stage < 3; stage++) begin
        read_valid[stage] <= read_valid[stage - 1];
        read_flush[stage] <= read_flush[stage - 1];
        read_forward[stage] <= read_forward[stage - 1];
        read_partition[stage] <= read_partition[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid[1])
      cursor_capture <= read_data;
  end

  // Cursor of the flushed line
  always_ff @(posedge clk) begin
    if (!rst_n)
      flush_cursor <= 32'd0;
    else if (write_back)
      flush_cursor <= cursor_value;
  end

  // Two-entry wait queue
  assign push_slot = pending_valid[0] & ~cfg_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 2; slot++) begin
        pending_valid[slot] <= 1'b0;
        pending_write[slot] <= 1'b0;
        pending_partition[slot] <= '0;
        pending_data[slot] <= 32'd0;
      end
    end else begin
      if (cfg_go) begin
        pending_valid[0] <= pending_valid[1];
        pending_write[0] <= pending_write[1];
        pending_partition[0] <= pending_partition[1];
        pending_data[0] <= pending_data[1];
        pending_valid[1] <= 1'b0;
      end
      if (cfg_access) begin
        if (push_slot || (cfg_go && pending_valid[1])) begin
          pending_valid[1] <= 1'b1;
          pending_write[1] <= cfg_write;
          pending_partition[1] <= cfg_partition;
          pending_data[1] <= cfg_data;
        end else begin
          pending_valid[0] <= 1'b1;
          pending_write[0] <= cfg_write;
          pending_partition[0] <= cfg_partition;
          pending_data[0] <= cfg_data;
        end
      end
    end
  end

  assign active = pending_valid[0] | read_valid[0] | read_valid[1] | read_valid[2] | chip_enable;

endmodule
