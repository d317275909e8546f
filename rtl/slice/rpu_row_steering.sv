// Row steering into the line banks

module rpu_row_steering #(
  parameter  int PARTITIONS = 256,
  localparam int RADIX_BITS = $clog2(PARTITIONS),
  localparam int BANKS = PARTITIONS / 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  row32,
  input  logic                  append_fire,
  input  logic [RADIX_BITS-1:0] append_partition,
  input  logic                  append_line,
  input  logic [1:0]            append_offset,
  input  logic [255:0]          append_data,
  input  logic [BANKS-1:0]      flush_want,
  input  logic [7:0]            flush_address,
  output logic [BANKS-1:0]      flush_grant,
  output logic [BANKS*128-1:0]  capture,
  output logic                  active
);

  logic [7:0]       append_address;
  logic [127:0]     odd_data;
  logic [BANKS-1:0] append_bank;
  logic [BANKS-1:0] bank_active;

  // Bank address of the append
  if (BANKS == 8) begin : g_address_256
    assign append_address = 8'(append_partition);
  end else begin : g_address_128
    assign append_address = {append_line, append_partition};
  end

  // Odd segments take the upper half of a 32 B row
  assign odd_data = row32 ? append_data[255:128] : append_data[127:0];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    localparam logic [1:0] SEGMENT = 2'(bank % 4);
    localparam logic       LINE = (bank / 4) == 1;

    logic segment_hit;
    logic line_hit;

    assign segment_hit = (append_offset == SEGMENT) | (row32 & SEGMENT[0] & (append_offset[1] == SEGMENT[1]));
    assign line_hit = (BANKS == 4) | (append_line == LINE);
    assign append_bank[bank] = append_fire & segment_hit & line_hit;

    // Appends win every bank conflict
    assign flush_grant[bank] = flush_want[bank] & ~append_bank[bank];

    rpu_line_bank u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .write_request (append_bank[bank]),
      .read_request  (flush_grant[bank]),
      .write_address (append_address),
      .read_address  (flush_address),
      .write_data    (SEGMENT[0] ? odd_data : append_data[127:0]),
      .capture       (capture[128 * bank +: 128]),
      .active        (bank_active[bank])
    );
  end

  assign active = bank_active != '0;

endmodule
