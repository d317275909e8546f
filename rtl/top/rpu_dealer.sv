// Column dealer

module rpu_dealer #(
  // R beats that each slice's buffer holds
  parameter int DEPTH = 6
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic              job_start,
  input  logic              four_columns,
  input  logic              rvalid,
  output logic              rready,
  input  logic [1:0]        rid,
  input  logic [511:0]      rdata,
  input  logic [1:0]        rresp,
  output logic              return_valid,
  output logic [1:0]        return_slice,
  output logic              read_error,
  output logic [3:0]        col_valid,
  output logic [3:0][255:0] col_data_n,
  output logic [3:0][1:0]   col_column_n,
  output logic [3:0]        col_last_n,
  input  logic [3:0]        col_credit,
  output logic              dealer_empty
);

  logic              local_reset_n;

  logic [511:0]      head_data;
  logic [1:0]        head_slice;
  logic [511:0]      spare_data;
  logic [1:0]        spare_slice;
  logic [1:0]        count_q;
  logic [1:0]        count_next;
  logic              capture;
  logic              head_load;
  logic              spare_load;
  logic              head_clk;
  logic              spare_clk;

  logic [3:0]        room_q;
  logic              move;
  logic [3:0]        holding_q;

  // Take a local copy of the reset. A module of its own keeps synthesis from
  // merging the copies of all units into one flop.
  rpu_reset_repeater u_local_reset (
    .clk              (clk),
    .reset_n          (reset_n),
    .repeated_reset_n (local_reset_n)
  );

  // Capture R beats into the skid buffer. The head entry always holds the
  // oldest beat, so the slices' buffers read it from flops and no entry
  // select fans out across the spine. The spare entry moves up behind it.
  assign capture = rvalid & rready;
  assign head_load = (capture & ((count_q == 2'd0) | ((count_q == 2'd1) & move)))
                   | (move & (count_q == 2'd2));
  assign spare_load = capture & (count_q == 2'd1) & ~move;

  rpu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .scan_enable (scan_en),
    .gated_clk   (head_clk)
  );

  rpu_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .scan_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= count_q[1] ? spare_data : rdata;
    head_slice <= count_q[1] ? spare_slice : rid;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= rdata;
    spare_slice <= rid;
  end

  always_ff @(posedge clk) begin
    return_valid <= capture;
    return_slice <= rid;
    read_error <= capture & (rresp != 2'd0);
  end

  // Move the head beat into its slice's buffer. Each slice has a buffer of
  // its own, so a slice that takes no column beats holds up the other slices
  // of the port only once its buffer is full and its next beat reaches the
  // head.
  assign move = (count_q != 2'd0) & room_q[head_slice];

  // RREADY stays high only while a beat taken next cycle has room.
  assign count_next = count_q + {1'b0, capture} - {1'b0, move};

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      count_q <= 2'd0;
      rready <= 1'b0;
    end else begin
      count_q <= count_next;
      rready <= ~count_next[1];
    end
  end

  // Each slice has a buffer of DEPTH R beats beside its stage and sends each
  // beat as two column beats, each on a column credit of its own
  for (genvar i = 0; i < 4; i++) begin : gen_slice
    logic                   move_here;
    logic [DEPTH-1:0]       write_select_q;
    logic [DEPTH-1:0]       read_select_q;
    logic [DEPTH-1:0][511:0] entry_q;
    logic [$clog2(DEPTH+1)-1:0] fill_q;
    logic [$clog2(DEPTH+1)-1:0] fill_next;
    logic [511:0]           oldest;
    logic                   upper_q;
    logic                   credit_return_q;
    logic [2:0]             credit_q;
    logic                   send;
    logic                   pop;
    logic [1:0]             next_column_q;

    assign move_here = move & (head_slice == 2'(i));

    // Each entry loads the head when the beat moves to it
    for (genvar k = 0; k < DEPTH; k++) begin : gen_entry
      logic entry_clk;
      rpu_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (move_here & write_select_q[k]),
        .scan_enable (scan_en),
        .gated_clk   (entry_clk)
      );
      always_ff @(posedge entry_clk) begin
        entry_q[k] <= head_data;
      end
    end

    always_comb begin
      oldest = '0;
      for (int k = 0; k < DEPTH; k++)
        oldest = oldest | (entry_q[k] & {512{read_select_q[k]}});
    end

    // Register returned credits beside the buffer
    always_ff @(posedge clk) begin
      if (!local_reset_n) begin
        credit_return_q <= 1'b0;
      end else begin
        credit_return_q <= col_credit[i];
      end
    end

    // Send a half whenever the buffer holds a beat and a credit is at hand,
    // including one that returns in this cycle. The lower half goes first.
    assign send = (fill_q != '0) & ((credit_q != 3'd0) | credit_return_q);
    assign pop = send & upper_q;
    assign fill_next = fill_q + move_here - pop;

    always_ff @(posedge clk) begin
      if (!local_reset_n) begin
        write_select_q <= DEPTH'(1);
        read_select_q <= DEPTH'(1);
        fill_q <= '0;
        upper_q <= 1'b0;
        credit_q <= 3'd4;
        room_q[i] <= 1'b1;
        holding_q[i] <= 1'b0;
      end else begin
        if (move_here)
          write_select_q <= {write_select_q[DEPTH-2:0], write_select_q[DEPTH-1]};
        if (pop)
          read_select_q <= {read_select_q[DEPTH-2:0], read_select_q[DEPTH-1]};
        fill_q <= fill_next;
        upper_q <= upper_q ^ send;
        credit_q <= credit_q - {2'd0, send} + {2'd0, credit_return_q};
        room_q[i] <= fill_next < DEPTH;
        holding_q[i] <= fill_next != '0;
      end
    end

    // Track the column of the oldest beat
    always_ff @(posedge clk) begin
      if (job_start) begin
        next_column_q <= 2'd0;
      end else if (pop) begin
        if (next_column_q == {four_columns, 1'b1}) begin
          next_column_q <= 2'd0;
        end else begin
          next_column_q <= next_column_q + 2'd1;
        end
      end
    end

    // Drive the spine stage in complement, straight from the oldest entry,
    // so that a credit that returns in cycle c carries a half in cycle c
    assign col_valid[i] = send;
    assign col_data_n[i] = ~(upper_q ? oldest[511:256] : oldest[255:0]);
    assign col_column_n[i] = ~next_column_q;
    assign col_last_n[i] = ~upper_q;

`ifndef SYNTHESIS
    // A beat moves only into a buffer with room, and credits never exceed the
    // slice's four ingress slots. Judge only after a reset has acted, since a
    // gate-level run starts every register at random.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
      if (!local_reset_n) begin
        reset_seen <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (local_reset_n && reset_seen) begin
        if (move_here && fill_q == DEPTH)
          $error("dealer: a beat moved into the full buffer of slice %0d", i);
        if (credit_q + {2'd0, credit_return_q} > 3'd4)
          $error("dealer: slice %0d holds more than four column credits", i);
      end
    end
`endif
  end

  assign dealer_empty = (count_q == 2'd0) & ~(|holding_q);

endmodule
