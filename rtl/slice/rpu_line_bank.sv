// Line bank with write registers and read capture

module rpu_line_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         write_request,
  input  logic         read_request,
  input  logic [7:0]   write_address,
  input  logic [7:0]   read_address,
  input  logic [127:0] write_data,
  output logic [127:0] capture,
  output logic         active
);

  logic         chip_enable;
  logic         write_enable;
  logic [7:0]   address;
  logic [127:0] data;
  logic         read_return;
  logic [127:0] read_data;

  // Macro input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chip_enable <= 1'b0;
      write_enable <= 1'b0;
      address <= 8'd0;
      read_return <= 1'b0;
    end else begin
      chip_enable <= write_request | read_request;
      write_enable <= write_request;
      address <= write_request ? write_address : read_address;
      read_return <= chip_enable & ~write_enable;
    end
  end

  // Write data is loaded every cycle, since only a write request uses it.
  always_ff @(posedge clk) begin
    data <= write_data;
  end

  rpu_sram_256x128 u_sram (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (data),
    .read_data    (read_data)
  );

  // Read capture
  always_ff @(posedge clk) begin
    if (read_return)
      capture <= read_data;
  end

  assign active = chip_enable | read_return;

endmodule
