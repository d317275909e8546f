// Column beat ingress

module rpu_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         col_valid,
  input  logic [255:0] col_data,
  input  logic [1:0]   col_column,
  input  logic         col_last,
  input  logic         take,
  output logic         head_valid,
  output logic [255:0] head_data,
  output logic [1:0]   head_column,
  output logic         head_last,
  output logic         credit_pulse,
  output logic         active
);

  logic [255:0] beat_data [4];
  logic [1:0]   beat_column [4];
  logic         beat_last [4];
  logic [1:0]   write_pointer;
  logic [3:0]   read_select;
  logic [2:0]   count;

  // Store arriving beats
  always_ff @(posedge clk) begin
    if (col_valid) begin
      beat_data[write_pointer] <= col_data;
      beat_column[write_pointer] <= col_column;
      beat_last[write_pointer] <= col_last;
    end
  end

  // Pointers, count and credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_select <= 4'b0001;
      count <= 3'd0;
      credit_pulse <= 1'b0;
    end else begin
      if (col_valid)
        write_pointer <= write_pointer + 2'd1;
      if (take)
        read_select <= {read_select[2:0], read_select[3]};
      count <= count + {2'b00, col_valid} - {2'b00, take};
      credit_pulse <= take;
    end
  end

  assign head_valid = count != 3'd0;
  // Head beat, selected one hot
  always_comb begin
    head_data = 256'd0;
    head_column = 2'd0;
    head_last = 1'b0;
    for (int slot = 0; slot < 4; slot++) begin
      head_data = head_data | (beat_data[slot] & {256{read_select[slot]}});
      head_column = head_column | (beat_column[slot] & {2{read_select[slot]}});
      head_last = head_last | (beat_last[slot] & read_select[slot]);
    end
  end
  assign active = head_valid | credit_pulse;

endmodule
