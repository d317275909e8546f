// Asynchronous FIFO

module rpu_async_fifo #(
  parameter int WIDTH = 65
) (
  input  logic             write_clk,
  input  logic             write_reset_n,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,
  input  logic             read_clk,
  input  logic             read_reset_n,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             read_empty
);

  logic [WIDTH-1:0] storage [8];

  logic       write_accept;
  logic [3:0] write_binary;
  logic [3:0] write_binary_next;
  logic [3:0] write_gray;
  logic [3:0] write_gray_next;
  logic [3:0] read_gray_synced;

  logic       read_accept;
  logic [3:0] read_binary;
  logic [3:0] read_binary_next;
  logic [3:0] read_gray;
  logic [3:0] read_gray_next;
  logic [3:0] write_gray_synced;

  // Advance the write pointer
  assign write_accept = write_enable & ~write_full;
  assign write_binary_next = write_binary + {3'd0, write_accept};
  assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);

  always_ff @(posedge write_clk) begin
    if (!write_reset_n) begin
      write_binary <= 4'd0;
      write_gray <= 4'd0;
      write_full <= 1'b0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_gray_next;
      write_full <= write_gray_next == {~read_gray_synced[3:2], read_gray_synced[1:0]};
    end
  end

  // Store the word
  always_ff @(posedge write_clk) begin
    if (write_accept) begin
      storage[write_binary[2:0]] <= write_data;
    end
  end

  // Cross the pointers
  rpu_sync #(
    .WIDTH (4)
  ) u_read_gray_sync (
    .clk   (write_clk),
    .clear (~write_reset_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  rpu_sync #(
    .WIDTH (4)
  ) u_write_gray_sync (
    .clk   (read_clk),
    .clear (~read_reset_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  // Advance the read pointer
  assign read_accept = read_enable & ~read_empty;
  assign read_binary_next = read_binary + {3'd0, read_accept};
  assign read_gray_next = read_binary_next ^ (read_binary_next >> 1);

  always_ff @(posedge read_clk) begin
    if (!read_reset_n) begin
      read_binary <= 4'd0;
      read_gray <= 4'd0;
      read_empty <= 1'b1;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_gray_next;
      read_empty <= read_gray_next == write_gray_synced;
    end
  end

  // Read the head word
  assign read_data = storage[read_binary[2:0]];

endmodule
