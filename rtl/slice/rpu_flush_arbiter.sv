// Flush arbiter

module rpu_flush_arbiter #(
  parameter  int PARTITIONS = 256,
  localparam int RADIX_BITS = $clog2(PARTITIONS),
  localparam int BANKS = PARTITIONS / 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  queue_valid,
  input  logic [RADIX_BITS-1:0] queue_partition,
  input  logic                  queue_line,
  input  logic [1:0]            queue_count,
  output logic                  pop,
  output logic [BANKS-1:0]      flush_want,
  output logic [7:0]            flush_address,
  input  logic [BANKS-1:0]      flush_grant,
  input  logic                  cursor_ready,
  output logic                  cursor_read,
  output logic [RADIX_BITS-1:0] cursor_partition,
  output logic                  clear_valid,
  output logic [RADIX_BITS-1:0] clear_partition,
  output logic                  clear_line,
  input  logic                  egress_accept,
  input  logic                  egress_soon,
  output logic                  move,
  output logic                  move_line,
  output logic [3:0]            move_segments,
  output logic                  active
);

  // Lines that were started and have not yet moved to egress, oldest in
  // slot 0. Age counts the cycles since the last segment read was issued,
  // and its cursor is read in the first of those cycles or earlier.
  logic                  record_valid [2];
  logic [RADIX_BITS-1:0] record_partition [2];
  logic                  record_line [2];
  logic [3:0]            record_segments [2];
  logic [3:0]            record_need [2];
  logic [1:0]            record_age [2];

  logic                  young;
  logic                  granting;
  logic                  complete;
  logic                  room;
  logic                  start;
  logic [3:0]            head_segments;
  logic [RADIX_BITS-1:0] request_partition;
  logic                  request_line;
  logic [3:0]            request_need;
  logic [3:0]            segment_grant;
  logic [3:0]            need_left;
  logic                  line_done;
  logic [3:0]            updated_need [2];
  logic [1:0]            updated_age [2];

  // Segments of the queue head
  always_comb begin
    case (queue_count)
      2'd1:    head_segments = 4'b0001;
      2'd2:    head_segments = 4'b0011;
      2'd3:    head_segments = 4'b0111;
      default: head_segments = 4'b1111;
    endcase
  end

  // Oldest line ready for egress
  assign young = record_valid[1];
  assign granting = record_valid[young] & (record_need[young] != 4'd0);
  assign complete = record_valid[0] & (record_need[0] == 4'd0) & (record_age[0] == 2'd3);
  assign move = complete & egress_accept;
  assign move_line = record_line[0];
  assign move_segments = record_segments[0];

  // A new line may start only if the line before it leaves the capture
  // registers before the new line's first read data arrives.
  assign room = ~record_valid[0] | (~record_valid[1] & (egress_soon | move));
  assign start = queue_valid & cursor_ready & ~granting & room;
  assign pop = start;
  assign cursor_read = start;
  assign cursor_partition = queue_partition;

  // Segments requested this cycle
  assign request_partition = start ? queue_partition : record_partition[young];
  assign request_line = start ? queue_line : record_line[young];
  assign request_need = start ? head_segments : (granting ? record_need[young] : 4'd0);

  if (BANKS == 8) begin : g_map_256
    assign flush_want = request_line ? {request_need, 4'd0} : {4'd0, request_need};
    assign flush_address = 8'(request_partition);
    assign segment_grant = request_line ? flush_grant[7:4] : flush_grant[3:0];
  end else begin : g_map_128
    assign flush_want = request_need;
    assign flush_address = {request_line, request_partition};
    assign segment_grant = flush_grant;
  end

  assign need_left = request_need & ~segment_grant;
  assign line_done = (start | granting) & (need_left == 4'd0);

  // Grant progress and age
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      updated_need[slot] = record_need[slot];
      updated_age[slot] = record_age[slot];
      if (granting && young == 1'(slot))
        updated_need[slot] = need_left;
      if (record_need[slot] != 4'd0)
        updated_age[slot] = updated_need[slot] == 4'd0 ? 2'd1 : 2'd0;
      else if (record_age[slot] != 2'd3)
        updated_age[slot] = record_age[slot] + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 2; slot++) begin
        record_valid[slot] <= 1'b0;
        record_partition[slot] <= '0;
        record_line[slot] <= 1'b0;
        record_segments[slot] <= 4'd0;
        record_need[slot] <= 4'd0;
        record_age[slot] <= 2'd0;
      end
    end else begin
      // Advance both slots, shifting on a move
      if (move) begin
        record_valid[0] <= record_valid[1];
        record_partition[0] <= record_partition[1];
        record_line[0] <= record_line[1];
        record_segments[0] <= record_segments[1];
        record_need[0] <= updated_need[1];
        record_age[0] <= updated_age[1];
        record_valid[1] <= 1'b0;
      end else begin
        record_need[0] <= updated_need[0];
        record_age[0] <= updated_age[0];
        record_need[1] <= updated_need[1];
        record_age[1] <= updated_age[1];
      end

      // Insert a started line behind the others
      if (start) begin
        if (!record_valid[0] || move) begin
          record_valid[0] <= 1'b1;
          record_partition[0] <= queue_partition;
          record_line[0] <= queue_line;
          record_segments[0] <= head_segments;
          record_need[0] <= need_left;
          record_age[0] <= need_left == 4'd0 ? 2'd1 : 2'd0;
        end else begin
          record_valid[1] <= 1'b1;
          record_partition[1] <= queue_partition;
          record_line[1] <= queue_line;
          record_segments[1] <= head_segments;
          record_need[1] <= need_left;
          record_age[1] <= need_left == 4'd0 ? 2'd1 : 2'd0;
        end
      end
    end
  end

  // Clear the busy bit once every segment read has been issued. The
  // first append to the freed line reaches its bank after those reads.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_valid <= 1'b0;
      clear_partition <= '0;
      clear_line <= 1'b0;
    end else begin
      clear_valid <= line_done;
      clear_partition <= request_partition;
      clear_line <= request_line;
    end
  end

  assign active = record_valid[0] | clear_valid;

endmodule
