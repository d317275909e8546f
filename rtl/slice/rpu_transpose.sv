// Column to row transpose

module rpu_transpose (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         row32,
  input  logic         head_valid,
  input  logic [255:0] head_data,
  input  logic [1:0]   head_column,
  input  logic         head_last,
  output logic         take,
  input  logic         hold,
  input  logic         row_enable,
  input  logic         row_last,
  output logic         row_valid,
  output logic         row_read,
  output logic [255:0] row_data,
  output logic         active
);

  logic [1:0]   half_full;
  logic         write_half;
  logic         read_half;

  // Row and half being read, one hot
  logic [15:0]  read_position;
  logic         group_done;
  logic         release_half;
  logic [255:0] half_row [2];

  // Fill the half that is not full
  assign take = head_valid & ~half_full[write_half];
  assign group_done = head_last & (head_column == (row32 ? 2'd3 : 2'd1));

  // Read rows while the job has rows left
  assign row_valid = half_full[read_half] & row_enable;
  assign row_read = row_valid & ~hold;

  // Rows past the last one of the job are dropped with their half.
  assign release_half = (row_read & (read_position[7] | read_position[15] | row_last)) | (half_full[read_half] & ~row_enable);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_full <= 2'b00;
      write_half <= 1'b0;
      read_half <= 1'b0;
      read_position <= 16'd1;
    end else begin
      if (take && group_done) begin
        half_full[write_half] <= 1'b1;
        write_half <= ~write_half;
      end
      if (release_half) begin
        half_full[read_half] <= 1'b0;
        read_half <= ~read_half;
        read_position <= read_half ? 16'h0001 : 16'h0100;
      end else if (row_read) begin
        read_position <= {read_position[14:0], 1'b0};
      end
    end
  end

  // Halves
  for (genvar half = 0; half < 2; half++) begin : g_half
    rpu_transpose_half u_half (
      .clk          (clk),
      .scan_en      (scan_en),
      .write_enable (take && write_half == 1'(half)),
      .write_column (head_column),
      .write_upper  (head_last),
      .write_data   (head_data),
      .read_select  (read_position[8 * half +: 8]),
      .read_data    (half_row[half])
    );
  end

  assign row_data = half_row[0] | half_row[1];
  assign active = half_full != 2'b00;

endmodule
