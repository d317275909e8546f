// Write merge

module rpu_merge #(
  parameter logic PORT = 1'b0
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              job_start,
  input  logic [33:0]       output_base,
  input  logic [3:0]        fl_valid,
  input  logic [3:0][255:0] fl_data,
  input  logic [3:0][31:0]  fl_addr,
  input  logic [3:0][31:0]  fl_strb,
  input  logic [3:0]        fl_last,
  output logic [3:0]        fl_credit,
  output logic              awvalid,
  input  logic              awready,
  output logic [3:0]        awid,
  output logic [39:0]       awaddr,
  output logic              wvalid,
  input  logic              wready,
  output logic [511:0]      wdata,
  output logic [63:0]       wstrb,
  input  logic              bvalid,
  output logic              bready,
  input  logic [1:0]        bresp,
  output logic              line_written,
  output logic              write_error,
  output logic              merge_empty
);

  logic [3:0][1:0][511:0] line_data_q;
  logic [3:0][1:0][63:0]  line_strb_q;
  logic [3:0][1:0][33:0]  line_address_q;
  logic [3:0][1:0]        complete_q;
  logic [3:0]             partial_q;
  logic [3:0]             fill_q;
  logic [3:0]             head_q;
  logic [3:0][2:0]        pending_credit_q;
  logic [1:0]             pointer_q;

  logic [3:0]             head_complete;
  logic [3:0]             grant;
  logic [1:0]             grant_index;
  logic                   load;
  logic [3:0][1:0]        select;
  logic [7:0][511:0]      masked_data;
  logic [7:0][63:0]       masked_strb;
  logic [7:0][33:0]       masked_address;
  logic [511:0]           pick_data;
  logic [63:0]            pick_strb;
  logic [33:0]            pick_address;

  logic [1:0]             awid_local;
  logic [33:0]            awaddr_line;
  logic [15:0]            outstanding_q;
  logic                   loaded_q;

  // Collect the two flush beats of each line
  for (genvar i = 0; i < 4; i++) begin : gen_slice
    logic first_beat;
    logic second_beat;
    logic send_here;
    logic [33:0] beat_address;

    assign first_beat = fl_valid[i] & ~fl_last[i];
    assign second_beat = fl_valid[i] & fl_last[i];
    assign send_here = load & grant[i];
    assign beat_address = output_base + {2'd0, fl_addr[i]};

    for (genvar b = 0; b < 2; b++) begin : gen_line
      always_ff @(posedge clk) begin
        if (first_beat & (fill_q[i] == 1'(b))) begin
          line_data_q[i][b][255:0] <= fl_data[i];
          line_strb_q[i][b][31:0] <= fl_strb[i];
          line_address_q[i][b] <= beat_address;
        end
        if (second_beat & (fill_q[i] == 1'(b))) begin
          line_data_q[i][b][511:256] <= fl_data[i];
          line_strb_q[i][b][63:32] <= fl_strb[i];
        end
      end

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          complete_q[i][b] <= 1'b0;
        end else if (second_beat & (fill_q[i] == 1'(b))) begin
          complete_q[i][b] <= 1'b1;
        end else if (send_here & (head_q[i] == 1'(b))) begin
          complete_q[i][b] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        partial_q[i] <= 1'b0;
        fill_q[i] <= 1'b0;
        head_q[i] <= 1'b0;
      end else begin
        partial_q[i] <= first_beat | (partial_q[i] & ~second_beat);
        fill_q[i] <= fill_q[i] ^ second_beat;
        head_q[i] <= head_q[i] ^ send_here;
      end
    end

    // Return both beat credits of a sent line, one per cycle
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        pending_credit_q[i] <= 3'd0;
      end else begin
        pending_credit_q[i] <= pending_credit_q[i]
                             - {2'd0, fl_credit[i]}
                             + {1'b0, send_here, 1'b0};
      end
    end

    assign fl_credit[i] = pending_credit_q[i] != 3'd0;

    assign head_complete[i] = complete_q[i][head_q[i]];
    assign select[i][0] = grant[i] & ~head_q[i];
    assign select[i][1] = grant[i] & head_q[i];

    for (genvar b = 0; b < 2; b++) begin : gen_mask
      assign masked_data[2*i+b] = line_data_q[i][b] & {512{select[i][b]}};
      assign masked_strb[2*i+b] = line_strb_q[i][b] & {64{select[i][b]}};
      assign masked_address[2*i+b] = line_address_q[i][b] & {34{select[i][b]}};
    end
  end

  // Pick the next complete line
  rpu_round_robin u_round_robin (
    .request     (head_complete),
    .pointer     (pointer_q),
    .grant       (grant),
    .grant_index (grant_index)
  );

  always_ff @(posedge clk) begin
    if (!reset_n | job_start) begin
      pointer_q <= 2'd0;
    end else if (load) begin
      pointer_q <= grant_index + 2'd1;
    end
  end

  // OR the one selected line
  assign pick_data = masked_data[0] | masked_data[1] | masked_data[2] | masked_data[3]
                   | masked_data[4] | masked_data[5] | masked_data[6] | masked_data[7];
  assign pick_strb = masked_strb[0] | masked_strb[1] | masked_strb[2] | masked_strb[3]
                   | masked_strb[4] | masked_strb[5] | masked_strb[6] | masked_strb[7];
  assign pick_address = masked_address[0] | masked_address[1] | masked_address[2] | masked_address[3]
                      | masked_address[4] | masked_address[5] | masked_address[6] | masked_address[7];

  // Present AW and W together once both channels are free
  assign load = (~awvalid | awready) & (~wvalid | wready) & (|head_complete);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      awvalid <= 1'b0;
      wvalid <= 1'b0;
    end else begin
      awvalid <= load | (awvalid & ~awready);
      wvalid <= load | (wvalid & ~wready);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      awid_local <= grant_index;
      awaddr_line <= pick_address;
      wdata <= pick_data;
      wstrb <= pick_strb;
    end
  end

  assign awid = {1'b0, PORT, awid_local};
  assign awaddr = {awaddr_line, 6'd0};

  // Take every B response
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bready <= 1'b0;
      line_written <= 1'b0;
      write_error <= 1'b0;
    end else begin
      bready <= 1'b1;
      line_written <= bvalid & bready;
      write_error <= bvalid & bready & (bresp != 2'd0);
    end
  end

  // Count lines sent and not yet answered. The count follows a registered
  // copy of the load, so WREADY does not reach the adder, and AWVALID covers
  // the cycle in which the count lags.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      loaded_q <= 1'b0;
      outstanding_q <= 16'd0;
    end else begin
      loaded_q <= load;
      outstanding_q <= outstanding_q + {15'd0, loaded_q} - {15'd0, line_written};
    end
  end

  assign merge_empty = (complete_q == '0)
                     & (partial_q == '0)
                     & ~awvalid
                     & ~wvalid
                     & (outstanding_q == 16'd0);

endmodule
