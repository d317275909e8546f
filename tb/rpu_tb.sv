// Jollytail-RPU top-level testbench

module rpu_tb;
  import rpu_ref_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real SCHED_PERIOD = 1.25;
  localparam int  REOPEN_LIMIT = 6;
  localparam real EDGE_MARGIN = 0.03;

  // Clocks and resets
  real    core_period = 0.9375;
  real    sched_phase = 0.0;
  real    core_last_edge = -1.0;
  real    core_next_edge = 0.0;
  real    sched_last_edge = -1.0;
  real    sched_next_edge = 0.0;
  logic   core_clk = 1'b0;
  logic   sched_clk = 1'b0;
  logic   core_rst_n = 1'b0;
  logic   sched_rst_n = 1'b0;
  bit     core_reset_pin = 1'b0;
  bit     sched_reset_pin = 1'b0;
  // Drive the pins from module processes, because Verilator does not always wake the design's
  // combinational logic for a variable written only from a class task
  initial begin
    forever begin
      @(core_reset_pin);
      core_rst_n = core_reset_pin;
    end
  end
  initial begin
    forever begin
      @(sched_reset_pin);
      sched_rst_n = sched_reset_pin;
    end
  end


  // Clocks start once the run has read its period and phase
  bit     clocks_enabled = 1'b0;

  initial begin
    longint unsigned index;
    index = 0;
    wait (clocks_enabled);
    forever begin
      index++;
      core_next_edge = index * core_period / 2.0;
      #(core_next_edge - $realtime);
      core_last_edge = $realtime;
      core_clk = ~core_clk;
    end
  end

  initial begin
    longint unsigned index;
    index = 0;
    wait (clocks_enabled);
    forever begin
      sched_next_edge = sched_phase + index * SCHED_PERIOD / 2.0;
      index++;
      #(sched_next_edge - $realtime);
      sched_last_edge = $realtime;
      sched_clk = ~sched_clk;
    end
  end

  // Command and response streams
  logic        cmd_valid;
  logic        cmd_ready;
  logic [63:0] cmd_data;
  logic        cmd_last;
  logic        rsp_valid;
  logic        rsp_ready;
  logic [63:0] rsp_data;
  logic        rsp_last;

  // Manager port 0
  logic         m0_axi_awvalid;
  logic         m0_axi_awready;
  logic [3:0]   m0_axi_awid;
  logic [39:0]  m0_axi_awaddr;
  logic [7:0]   m0_axi_awlen;
  logic [2:0]   m0_axi_awsize;
  logic [1:0]   m0_axi_awburst;
  logic         m0_axi_wvalid;
  logic         m0_axi_wready;
  logic [511:0] m0_axi_wdata;
  logic [63:0]  m0_axi_wstrb;
  logic         m0_axi_wlast;
  logic         m0_axi_bvalid;
  logic         m0_axi_bready;
  logic [3:0]   m0_axi_bid;
  logic [1:0]   m0_axi_bresp;
  logic         m0_axi_arvalid;
  logic         m0_axi_arready;
  logic [3:0]   m0_axi_arid;
  logic [39:0]  m0_axi_araddr;
  logic [7:0]   m0_axi_arlen;
  logic [2:0]   m0_axi_arsize;
  logic [1:0]   m0_axi_arburst;
  logic         m0_axi_rvalid;
  logic         m0_axi_rready;
  logic [3:0]   m0_axi_rid;
  logic [511:0] m0_axi_rdata;
  logic [1:0]   m0_axi_rresp;
  logic         m0_axi_rlast;

  // Manager port 1
  logic         m1_axi_awvalid;
  logic         m1_axi_awready;
  logic [3:0]   m1_axi_awid;
  logic [39:0]  m1_axi_awaddr;
  logic [7:0]   m1_axi_awlen;
  logic [2:0]   m1_axi_awsize;
  logic [1:0]   m1_axi_awburst;
  logic         m1_axi_wvalid;
  logic         m1_axi_wready;
  logic [511:0] m1_axi_wdata;
  logic [63:0]  m1_axi_wstrb;
  logic         m1_axi_wlast;
  logic         m1_axi_bvalid;
  logic         m1_axi_bready;
  logic [3:0]   m1_axi_bid;
  logic [1:0]   m1_axi_bresp;
  logic         m1_axi_arvalid;
  logic         m1_axi_arready;
  logic [3:0]   m1_axi_arid;
  logic [39:0]  m1_axi_araddr;
  logic [7:0]   m1_axi_arlen;
  logic [2:0]   m1_axi_arsize;
  logic [1:0]   m1_axi_arburst;
  logic         m1_axi_rvalid;
  logic         m1_axi_rready;
  logic [3:0]   m1_axi_rid;
  logic [511:0] m1_axi_rdata;
  logic [1:0]   m1_axi_rresp;
  logic         m1_axi_rlast;

  // Scan, held in functional mode
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  rpu_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .sched_clk      (sched_clk),
    .sched_rst_n    (sched_rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .cmd_last       (cmd_last),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_data       (rsp_data),
    .rsp_last       (rsp_last),
    .m0_axi_awvalid (m0_axi_awvalid),
    .m0_axi_awready (m0_axi_awready),
    .m0_axi_awid    (m0_axi_awid),
    .m0_axi_awaddr  (m0_axi_awaddr),
    .m0_axi_awlen   (m0_axi_awlen),
    .m0_axi_awsize  (m0_axi_awsize),
    .m0_axi_awburst (m0_axi_awburst),
    .m0_axi_wvalid  (m0_axi_wvalid),
    .m0_axi_wready  (m0_axi_wready),
    .m0_axi_wdata   (m0_axi_wdata),
    .m0_axi_wstrb   (m0_axi_wstrb),
    .m0_axi_wlast   (m0_axi_wlast),
    .m0_axi_bvalid  (m0_axi_bvalid),
    .m0_axi_bready  (m0_axi_bready),
    .m0_axi_bid     (m0_axi_bid),
    .m0_axi_bresp   (m0_axi_bresp),
    .m0_axi_arvalid (m0_axi_arvalid),
    .m0_axi_arready (m0_axi_arready),
    .m0_axi_arid    (m0_axi_arid),
    .m0_axi_araddr  (m0_axi_araddr),
    .m0_axi_arlen   (m0_axi_arlen),
    .m0_axi_arsize  (m0_axi_arsize),
    .m0_axi_arburst (m0_axi_arburst),
    .m0_axi_rvalid  (m0_axi_rvalid),
    .m0_axi_rready  (m0_axi_rready),
    .m0_axi_rid     (m0_axi_rid),
    .m0_axi_rdata   (m0_axi_rdata),
    .m0_axi_rresp   (m0_axi_rresp),
    .m0_axi_rlast   (m0_axi_rlast),
    .m1_axi_awvalid (m1_axi_awvalid),
    .m1_axi_awready (m1_axi_awready),
    .m1_axi_awid    (m1_axi_awid),
    .m1_axi_awaddr  (m1_axi_awaddr),
    .m1_axi_awlen   (m1_axi_awlen),
    .m1_axi_awsize  (m1_axi_awsize),
    .m1_axi_awburst (m1_axi_awburst),
    .m1_axi_wvalid  (m1_axi_wvalid),
    .m1_axi_wready  (m1_axi_wready),
    .m1_axi_wdata   (m1_axi_wdata),
    .m1_axi_wstrb   (m1_axi_wstrb),
    .m1_axi_wlast   (m1_axi_wlast),
    .m1_axi_bvalid  (m1_axi_bvalid),
    .m1_axi_bready  (m1_axi_bready),
    .m1_axi_bid     (m1_axi_bid),
    .m1_axi_bresp   (m1_axi_bresp),
    .m1_axi_arvalid (m1_axi_arvalid),
    .m1_axi_arready (m1_axi_arready),
    .m1_axi_arid    (m1_axi_arid),
    .m1_axi_araddr  (m1_axi_araddr),
    .m1_axi_arlen   (m1_axi_arlen),
    .m1_axi_arsize  (m1_axi_arsize),
    .m1_axi_arburst (m1_axi_arburst),
    .m1_axi_rvalid  (m1_axi_rvalid),
    .m1_axi_rready  (m1_axi_rready),
    .m1_axi_rid     (m1_axi_rid),
    .m1_axi_rdata   (m1_axi_rdata),
    .m1_axi_rresp   (m1_axi_rresp),
    .m1_axi_rlast   (m1_axi_rlast),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  rpu_axi_mem #(.PORT(0)) u_mem0 (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .awvalid (m0_axi_awvalid),
    .awready (m0_axi_awready),
    .awid    (m0_axi_awid),
    .awaddr  (m0_axi_awaddr),
    .awlen   (m0_axi_awlen),
    .awsize  (m0_axi_awsize),
    .awburst (m0_axi_awburst),
    .wvalid  (m0_axi_wvalid),
    .wready  (m0_axi_wready),
    .wdata   (m0_axi_wdata),
    .wstrb   (m0_axi_wstrb),
    .wlast   (m0_axi_wlast),
    .bvalid  (m0_axi_bvalid),
    .bready  (m0_axi_bready),
    .bid     (m0_axi_bid),
    .bresp   (m0_axi_bresp),
    .arvalid (m0_axi_arvalid),
    .arready (m0_axi_arready),
    .arid    (m0_axi_arid),
    .araddr  (m0_axi_araddr),
    .arlen   (m0_axi_arlen),
    .arsize  (m0_axi_arsize),
    .arburst (m0_axi_arburst),
    .rvalid  (m0_axi_rvalid),
    .rready  (m0_axi_rready),
    .rid     (m0_axi_rid),
    .rdata   (m0_axi_rdata),
    .rresp   (m0_axi_rresp),
    .rlast   (m0_axi_rlast)
  );

  rpu_axi_mem #(.PORT(1)) u_mem1 (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .awvalid (m1_axi_awvalid),
    .awready (m1_axi_awready),
    .awid    (m1_axi_awid),
    .awaddr  (m1_axi_awaddr),
    .awlen   (m1_axi_awlen),
    .awsize  (m1_axi_awsize),
    .awburst (m1_axi_awburst),
    .wvalid  (m1_axi_wvalid),
    .wready  (m1_axi_wready),
    .wdata   (m1_axi_wdata),
    .wstrb   (m1_axi_wstrb),
    .wlast   (m1_axi_wlast),
    .bvalid  (m1_axi_bvalid),
    .bready  (m1_axi_bready),
    .bid     (m1_axi_bid),
    .bresp   (m1_axi_bresp),
    .arvalid (m1_axi_arvalid),
    .arready (m1_axi_arready),
    .arid    (m1_axi_arid),
    .araddr  (m1_axi_araddr),
    .arlen   (m1_axi_arlen),
    .arsize  (m1_axi_arsize),
    .arburst (m1_axi_arburst),
    .rvalid  (m1_axi_rvalid),
    .rready  (m1_axi_rready),
    .rid     (m1_axi_rid),
    .rdata   (m1_axi_rdata),
    .rresp   (m1_axi_rresp),
    .rlast   (m1_axi_rlast)
  );

  rpu_cmd_driver u_cmd (
    .clk   (sched_clk),
    .valid (cmd_valid),
    .ready (cmd_ready),
    .data  (cmd_data),
    .last  (cmd_last)
  );

  rpu_rsp_monitor u_rsp (
    .clk         (sched_clk),
    .sched_rst_n (sched_rst_n),
    .core_rst_n  (core_rst_n),
    .valid       (rsp_valid),
    .ready       (rsp_ready),
    .data        (rsp_data),
    .last        (rsp_last)
  );

  rpu_reset_check u_reset_check (
    .core_clk    (core_clk),
    .sched_clk   (sched_clk),
    .core_rst_n  (core_rst_n),
    .sched_rst_n (sched_rst_n),
    .m0_arvalid  (m0_axi_arvalid),
    .m0_awvalid  (m0_axi_awvalid),
    .m0_wvalid   (m0_axi_wvalid),
    .m0_rready   (m0_axi_rready),
    .m0_bready   (m0_axi_bready),
    .m1_arvalid  (m1_axi_arvalid),
    .m1_awvalid  (m1_axi_awvalid),
    .m1_wvalid   (m1_axi_wvalid),
    .m1_rready   (m1_axi_rready),
    .m1_bready   (m1_axi_bready),
    .cmd_ready   (cmd_ready),
    .rsp_valid   (rsp_valid)
  );

  // Column beats and line writes of each slice, in core_clk cycles
  typedef struct {
    longint unsigned cycle;
    bit [39:0]       address;
    bit              full;
  } line_write_t;

  bit              watch_slices = 0;
  longint unsigned core_count = 0;
  longint unsigned last_beat [SLICES];
  line_write_t     slice_writes [SLICES][$];

  always @(posedge core_clk) begin
    core_count++;
    if (watch_slices) begin
      if (m0_axi_rvalid && m0_axi_rready)
        last_beat[m0_axi_rid] = core_count;
      if (m1_axi_rvalid && m1_axi_rready)
        last_beat[m1_axi_rid] = core_count;
      if (m0_axi_awvalid && m0_axi_awready)
        slice_writes[m0_axi_awid].push_back('{core_count, m0_axi_awaddr, &m0_axi_wstrb});
      if (m1_axi_awvalid && m1_axi_awready)
        slice_writes[m1_axi_awid].push_back('{core_count, m1_axi_awaddr, &m1_axi_wstrb});
    end
  end

  // Tests and the tasks they share
  class rpu_bench;

    // Bench state
    rpu_ref_model  model;
    rpu_line_store store;
    string         test_name = "workload";
    int unsigned   seed = 1;
    int            partitions = MAX_PARTITIONS;
    bit [7:0]      next_tag = 8'h11;
    bit            junk_fields = 0;
    bit            job_running = 0;
    bit            core_reset_seen = 0;
    realtime       reopen_time = 0;
    int unsigned   resets_done = 0;
    int unsigned   jobs_checked = 0;
    int unsigned   registers_checked = 0;

    // Outstanding replies
    rpu_packet     read_expects [$];
    rpu_packet     error_expects [$];
    rpu_packet     done_expect;
    rpu_packet     cut_candidates [$];
    int unsigned   replies_matched = 0;

    // Replies in the order in which they left, while a test keeps them
    bit            keep_order = 0;
    rpu_packet     reply_order [$];

    function automatic void note(string message);
      $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
    endfunction

    function automatic word_t random_word();
      return {$urandom, $urandom};
    endfunction

    function automatic string show(words_t words);
      string text = "";
      foreach (words[i])
        text = {text, $sformatf(" %016x", words[i])};
      return text;
    endfunction

    // Timing

    // Step off every clock edge, so that a reset pin never changes together with a clock
    task automatic quiet_point();
      while (core_next_edge - $realtime < EDGE_MARGIN || $realtime - core_last_edge < EDGE_MARGIN ||
             sched_next_edge - $realtime < EDGE_MARGIN || $realtime - sched_last_edge < EDGE_MARGIN)
        #10ps;
    endtask

    task automatic core_cycles(int count);
      repeat (count) @(posedge core_clk);
    endtask

    task automatic sched_cycles(int count);
      repeat (count) @(posedge sched_clk);
    endtask

    // Replies

    function automatic void take_reply(ref rpu_packet expects [$], input words_t body);
      while (expects.size() > 0) begin
        rpu_packet head = expects[0];
        if (head.agrees(body, 0)) begin
          head.seen = body;
          head.done = 1;
          void'(expects.pop_front());
          replies_matched++;
          return;
        end
        if (!head.maybe)
          fail($sformatf("reply%s does not match the expected %s", show(body), head.describe()));
        head.lost = 1;
        head.done = 1;
        void'(expects.pop_front());
      end
      fail($sformatf("reply%s arrived with nothing outstanding", show(body)));
    endfunction

    function automatic void match_reply(rpu_packet seen);
      words_t body = seen.seen;
      bit [7:0] opcode;

      // A packet that a core reset cut belongs to a command from before the reset
      if (seen.cut) begin
        void'(body.pop_back());
        foreach (cut_candidates[i])
          if (cut_candidates[i].agrees(body, 1)) begin
            note($sformatf("%s was cut by the reset and closed with ERROR 4", cut_candidates[i].name));
            cut_candidates[i].cut = 1;
            cut_candidates[i].done = 1;
            cut_candidates.delete(i);
            return;
          end
        fail($sformatf("cut reply%s matches nothing outstanding at the reset", show(body)));
      end

      opcode = body[0][63:56];
      if (opcode == OP_JOB_DONE) begin
        if (done_expect == null)
          fail($sformatf("JOB_DONE%s with no job to complete", show(body)));
        if (!done_expect.agrees(body, 0))
          fail($sformatf("JOB_DONE%s does not match the expected %s", show(body), done_expect.describe()));
        done_expect.seen = body;
        done_expect.done = 1;
        done_expect = null;
        replies_matched++;
      end else if (opcode == OP_ERROR) begin
        take_reply(error_expects, body);
      end else begin
        take_reply(read_expects, body);
      end
    endfunction

    task automatic run_matcher();
      forever begin
        @(negedge sched_clk);
        while (u_rsp.packets.size() > 0) begin
          rpu_packet seen = u_rsp.packets.pop_front();
          if (keep_order)
            reply_order.push_back(seen);
          match_reply(seen);
        end
      end
    endtask

    function automatic int outstanding();
      int count = 0;
      foreach (read_expects[i])
        if (!read_expects[i].maybe)
          count++;
      foreach (error_expects[i])
        if (!error_expects[i].maybe)
          count++;
      return count;
    endfunction

    // Commands

    // Fill header bits that the decoder must ignore
    function automatic words_t dress(words_t words);
      bit [7:0] opcode = words[0][63:56];
      if (!junk_fields || words.size() != (opcode == OP_JOB ? 6 : opcode == OP_SLICE_WR ? 2 : 1))
        return words;
      case (opcode)
        OP_JOB: begin
          words[0][39:32] = 8'($urandom);
          for (int i = 1; i < 6; i++)
            words[i][63:40] = 24'($urandom);
          for (int i = 1; i < 6; i++)
            words[i][5:0] = 6'($urandom);
        end
        OP_SLICE_WR: begin
          words[0][55:51] = 5'($urandom);
          words[0][46:16] = 31'($urandom);
        end
        OP_SLICE_RD: begin
          words[0][55:51] = 5'($urandom);
          words[0][47:16] = 32'($urandom);
        end
        OP_STATUS:
          words[0][55:0] = 56'(random_word());
        default: ;
      endcase
      return words;
    endfunction

    function automatic void send(words_t words, rpu_packet reply = null);
      send_raw(dress(words), reply);
    endfunction

    function automatic void send_raw(words_t words, rpu_packet reply = null);
      u_cmd.send(words);
      if (reply != null) begin
        reply.end_word = u_cmd.queued_total;
        if (reply.opcode() == OP_ERROR)
          error_expects.push_back(reply);
        else
          read_expects.push_back(reply);
      end
    endfunction

    function automatic rpu_packet read_reg(int s, bit [15:0] address);
      word_t value;
      word_t mask;
      rpu_packet reply;
      model.expect_register(s, address, value, mask);
      reply = rd_data_reply(s, address, value, mask);
      send(slice_rd_packet(s, address), reply);
      registers_checked++;
      return reply;
    endfunction

    function automatic void write_reg(int s, bit broadcast, bit [15:0] address, word_t value,
                                      bit [7:0] busy = 8'h00);
      send(slice_wr_packet(s, broadcast, address, value));
      model.config_write(s, broadcast, address, value, busy);
    endfunction

    function automatic rpu_packet status_now(bit running, bit [7:0] busy, bit state_known);
      rpu_packet reply = status_reply(model.tag, model.tag_known, running, busy, state_known);
      send(status_packet(), reply);
      return reply;
    endfunction

    task automatic wait_reply(rpu_packet reply, string what, int limit = 20000);
      for (int n = 0; !reply.done; n++) begin
        if (n > limit)
          fail($sformatf("no reply to %s after %0d sched_clk cycles", what, limit));
        @(negedge sched_clk);
      end
      if (reply.lost)
        fail($sformatf("reply to %s was lost", what));
    endtask

    // Wait until every command is taken and every expected reply has arrived
    task automatic settle(string what);
      int limit = 4000 + 64 * (outstanding() + u_cmd.queue.size());
      for (int n = 0; !(u_cmd.idle() && outstanding() == 0); n++) begin
        if (n > limit)
          fail($sformatf("%s: %0d replies outstanding and %0d words unsent after %0d sched_clk cycles", what,
                         outstanding(), u_cmd.queue.size(), limit));
        @(negedge sched_clk);
      end
    endtask

    function automatic word_t value_of(rpu_packet reply);
      return reply.seen.size() > 1 ? reply.seen[1] : '0;
    endfunction

    // Resets

    task automatic hold_minimum();
      fork
        repeat (16) @(posedge core_clk);
        repeat (16) @(posedge sched_clk);
      join
    endtask

    function automatic bit job_complete_on_ports();
      return u_mem0.unfinished() == "" && u_mem1.unfinished() == "";
    endfunction

    task automatic reset_fall(bit core, bit sched);
      quiet_point();
      if (core) begin
        core_reset_pin = 1'b0;
        core_reset_seen = 1;

        // A job is abandoned unless its last write response was already taken
        if (job_running) begin
          if (job_complete_on_ports() && done_expect != null)
            done_expect.maybe = 1;
          else
            done_expect = null;
          job_running = 0;
        end
        model.core_reset();
      end
      if (sched)
        sched_reset_pin = 1'b0;
    endtask

    task automatic reset_rise(bit core, bit sched);
      quiet_point();
      if (core)
        core_reset_pin = 1'b1;
      if (sched)
        sched_reset_pin = 1'b1;
      if (core_reset_pin && sched_reset_pin)
        reopen();
    endtask

    // Replies to commands taken before the reset can only be closed by ERROR 4 now
    function automatic void purge_replies();
      rpu_packet kept [$];
      cut_candidates.delete();
      foreach (read_expects[i])
        if (!read_expects[i].done && read_expects[i].end_word <= u_cmd.taken_total) begin
          read_expects[i].maybe = 1;
          cut_candidates.push_back(read_expects[i]);
        end else begin
          kept.push_back(read_expects[i]);
        end
      read_expects = kept;
      kept.delete();
      foreach (error_expects[i])
        if (!error_expects[i].done && error_expects[i].end_word <= u_cmd.taken_total) begin
          error_expects[i].maybe = 1;
          cut_candidates.push_back(error_expects[i]);
        end else begin
          kept.push_back(error_expects[i]);
        end
      error_expects = kept;
      if (done_expect != null) begin
        done_expect.maybe = 1;
        if (core_reset_seen) begin
          cut_candidates.push_back(done_expect);
          done_expect = null;
        end
      end
    endfunction

    task automatic check_reopen(longint unsigned taken_before);
      for (int n = 0; n < REOPEN_LIMIT; n++) begin
        @(posedge sched_clk);
        #1ps;
        if (u_cmd.taken_total != taken_before)
          return;
      end
      fail($sformatf("a command word waited %0d sched_clk cycles after the later reset ended", REOPEN_LIMIT));
    endtask

    task automatic reopen();
      longint unsigned taken = u_cmd.taken_total;
      purge_replies();
      core_reset_seen = 0;
      reopen_time = $realtime;
      resets_done++;
      if (u_cmd.queue.size() > 0)
        fork
          check_reopen(taken);
        join_none
    endtask

    // Pulse one or both pins at the minimum length
    task automatic pulse_reset(bit core, bit sched);
      reset_fall(core, sched);
      hold_minimum();
      reset_rise(core, sched);
    endtask

    // Jobs

    function automatic job_t new_job(int unsigned rows, bit row32, bit hash, int shift);
      job_t job;
      int unsigned elements = 8 * ((rows + 7) / 8);
      job.tag = next_tag;
      next_tag++;
      job.rows = rows;
      job.row32 = row32;
      job.hash = hash;
      job.shift = 6'(shift);
      for (int c = 0; c < COLUMNS; c++) begin
        job.column_base[c] = 40'h10_0000_0000 * (c + 1) + {14'($urandom), 6'h0};
        model.column[c] = new[elements];
        foreach (model.column[c][e])
          model.column[c][e] = random_word();
      end
      job.output_base = 40'h80_0000_0000 + {16'($urandom), 6'h0};
      return job;
    endfunction

    // Key whose radix field (or byte fold) selects a partition
    function automatic bit [63:0] key_for(int partition, bit hash, int shift);
      bit [63:0] key = random_word();
      bit [7:0] folded = '0;

      // Refuse a radix that the slice would fold into another partition
      if (partition < 0 || partition >= partitions)
        fail($sformatf("radix %0d is outside the %0d partitions of the run", partition, partitions));

      if (hash) begin
        for (int b = 1; b < 8; b++)
          folded ^= key[8*b +: 8];
        key[7:0] = folded ^ 8'(partition);
        return key;
      end
      for (int b = 0; b < 8; b++)
        if (shift + b < 64)
          key[shift + b] = partition[b];
      return key;
    endfunction

    function automatic void keys_from(job_t job, int radixes [$]);
      foreach (radixes[r])
        model.column[0][r] = key_for(radixes[r], job.hash, job.shift);
    endfunction

    function automatic void load_columns(job_t job);
      int columns = job.row32 ? 4 : 2;
      store.clear();
      for (int c = 0; c < columns; c++) begin
        bit [39:0] base = {job.column_base[c][39:6], 6'h0};
        for (int e = 0; e < model.column[c].size(); e += 8) begin
          bit [511:0] line;
          for (int k = 0; k < 8; k++)
            line[64*k +: 64] = model.column[c][e + k];
          store.data[line_index(base + 40'(8 * e))] = line;
        end
      end
    endfunction

    // Give every used partition of every slice its own run of lines
    function automatic void write_cursors(bit gaps = 1);
      bit [31:0] next = $urandom_range(4095);
      for (int s = 0; s < SLICES; s++)
        for (int p = 0; p < partitions; p++)
          if (model.used(s, p)) begin
            write_reg(s, 0, REG_CURSOR + 16'(p), {32'h0, next});
            next += model.line_count(s, p);
            if (gaps && $urandom_range(7) == 0)
              next += $urandom_range(3);
          end
    endfunction

    function automatic void rewrite_start_cursors();
      for (int s = 0; s < SLICES; s++)
        for (int p = 0; p < partitions; p++)
          if (model.used(s, p))
            write_reg(s, 0, REG_CURSOR + 16'(p), {32'h0, model.start_cursor[s][p]});
    endfunction

    function automatic void start_job(job_t job);
      model.start(job);
      u_mem0.arm();
      u_mem1.arm();
      done_expect = model.job_done();
      job_running = 1;
      send(job_packet(job));
    endfunction

    task automatic prepare_and_start(job_t job);
      load_columns(job);
      model.split_rows(job);
      write_cursors();
      start_job(job);
      note($sformatf("job %02x: %0d rows of %0d B, hash %0d, shift %0d, %0d lines", job.tag, job.rows,
                     job.row32 ? 32 : 16, job.hash, job.shift, model.lines_total));
    endtask

    task automatic finish_job(int limit = 0, bit write_error = 0, bit read_error = 0, rpu_packet expected = null);
      rpu_packet reply = expected == null ? done_expect : expected;
      string port0;
      string port1;
      if (limit == 0)
        limit = 20000 + 2 * model.job.rows;
      if (write_error || read_error) begin
        reply.word[0][41] = write_error;
        reply.word[0][40] = read_error;
      end
      wait_reply(reply, $sformatf("job %02x", model.job.tag), limit);
      port0 = u_mem0.unfinished();
      port1 = u_mem1.unfinished();
      if (port0 != "")
        fail($sformatf("JOB_DONE came before the job finished: %s", port0));
      if (port1 != "")
        fail($sformatf("JOB_DONE came before the job finished: %s", port1));
      model.finish();
      job_running = 0;
      jobs_checked++;
      note($sformatf("job %02x done, %0d lines checked", model.job.tag, model.lines_total));
    endtask

    // Read back cursors, fill state and registers, and hold the stamps to their rules
    task automatic check_slices(bit every_partition, output bit [31:0] first [SLICES],
                                output bit [31:0] last [SLICES], output int peak);
      rpu_packet first_reply [SLICES];
      rpu_packet last_reply [SLICES];
      rpu_packet status_reply_of [SLICES];
      for (int s = 0; s < SLICES; s++) begin
        for (int p = 0; p < partitions; p++)
          if (every_partition || model.used(s, p) || p == 0 || p == partitions - 1 || $urandom_range(31) == 0) begin
            void'(read_reg(s, REG_CURSOR + 16'(p)));
            void'(read_reg(s, REG_FILL + 16'(p)));
          end
        void'(read_reg(s, REG_CONTROL));
        void'(read_reg(s, REG_ROWS));
        void'(read_reg(s, REG_LINES));
        void'(read_reg(s, REG_RESERVED));
        void'(read_reg(s, REG_WINDOW_START));
        void'(read_reg(s, REG_WINDOW_END));
        void'(read_reg(s, REG_WINDOW_APPENDS));
        status_reply_of[s] = read_reg(s, REG_STATUS);
        first_reply[s] = read_reg(s, REG_APPEND_FIRST);
        last_reply[s] = read_reg(s, REG_APPEND_LAST);
      end
      void'(status_now(0, 8'h00, 1));
      settle("slice read-back");

      peak = 0;
      for (int s = 0; s < SLICES; s++) begin
        int depth = int'(value_of(status_reply_of[s])[15:8]);
        first[s] = value_of(first_reply[s])[31:0];
        last[s] = value_of(last_reply[s])[31:0];
        if (depth > 32)
          fail($sformatf("slice %0d reports a flush-queue peak of %0d", s, depth));
        if (model.lines[s] != 0 && depth == 0)
          fail($sformatf("slice %0d sent %0d lines with a flush-queue peak of 0", s, model.lines[s]));
        if (depth > peak)
          peak = depth;
        if (model.slice_rows[s] != 0) begin
          if (first[s] > last[s])
            fail($sformatf("slice %0d APPEND_FIRST %0d is after APPEND_LAST %0d", s, first[s], last[s]));
          if (last[s] - first[s] + 1 < model.slice_rows[s])
            fail($sformatf("slice %0d appended %0d rows in %0d cycles", s, model.slice_rows[s],
                           last[s] - first[s] + 1));
        end
      end
    endtask

    task automatic check_job(bit every_partition = 0);
      bit [31:0] first [SLICES];
      bit [31:0] last [SLICES];
      int peak;
      check_slices(every_partition, first, last, peak);
    endtask

    function automatic int most_outstanding();
      int most = 0;
      for (int k = 0; k < 4; k++) begin
        if (u_mem0.peak_outstanding[k] > most)
          most = u_mem0.peak_outstanding[k];
        if (u_mem1.peak_outstanding[k] > most)
          most = u_mem1.peak_outstanding[k];
      end
      return most;
    endfunction

    // Count the appends of one job inside a window of its steady state, on a memory that never stalls, answers
    // each read in order one cycle more than the given read latency after its AR handshake and each write 20
    // cycles after its W
    task automatic sustained(job_t job, bit [31:0] window_start, bit [31:0] window_end, string figure, real floor,
                             int read_latency = 40);
      bit [31:0] first [SLICES];
      bit [31:0] last [SLICES];
      rpu_packet appends [SLICES];
      longint unsigned length = longint'(window_end) - longint'(window_start) + 1;
      longint unsigned total = 0;
      int peak;
      real rate;

      memory_quiet(read_latency);
      u_mem0.b_latency = 20;
      u_mem1.b_latency = 20;
      write_reg(0, 1, REG_WINDOW_START, {32'h0, window_start});
      write_reg(0, 1, REG_WINDOW_END, {32'h0, window_end});
      prepare_and_start(job);
      finish_job();
      for (int s = 0; s < SLICES; s++)
        appends[s] = read_reg(s, REG_WINDOW_APPENDS);
      check_slices(1, first, last, peak);

      // The window must lie inside every slice's appends, or it counts the ramp at either end
      for (int s = 0; s < SLICES; s++) begin
        if (first[s] >= window_start || last[s] <= window_end)
          fail($sformatf("throughput: slice %0d appended in job cycles %0d to %0d, short of the window %0d to %0d",
                         s, first[s], last[s], window_start, window_end));
        if (value_of(appends[s]) > length)
          fail($sformatf("slice %0d counted %0d appends in a window of %0d cycles", s, value_of(appends[s]),
                         length));
        total += value_of(appends[s]);
      end
      rate = real'(total) / real'(length);
      note($sformatf("%0d appends in job cycles %0d to %0d, at most %0d reads outstanding for one slice", total,
                     window_start, window_end, most_outstanding()));
      $display("FIGURE %s %0.3f", figure, rate);
      $display("FIGURE queue_peak %0d", peak);
      if (rate < floor)
        fail($sformatf("throughput: %0.4f rows per cycle in a window of %0d cycles, under the floor of %0.4f", rate,
                       length, floor));
    endtask

    function automatic void fill_uniform();
      foreach (model.column[0][e])
        model.column[0][e] = random_word();
    endfunction

    // Shift that places the radix field at the top of the key
    function automatic int top_shift();
      return 64 - $clog2(partitions);
    endfunction

    // Sorted keys with a share of one hot radix
    function automatic void fill_sorted(job_t job, int hot, int hot_percent);
      bit [63:0] keys [$];
      foreach (model.column[0][e]) begin
        bit [63:0] key = random_word();
        if (int'($urandom_range(99)) < hot_percent)
          key = key_for(hot, 0, job.shift);
        keys.push_back(key);
      end
      keys.sort();
      foreach (keys[e])
        model.column[0][e] = keys[e];
    endfunction

    task automatic memory_quiet(int latency);
      u_mem0.read_latency = latency;
      u_mem1.read_latency = latency;
      u_mem0.reorder = 0;
      u_mem1.reorder = 0;
      u_mem0.jitter = 0;
      u_mem1.jitter = 0;
      u_mem0.r_idle_percent = 0;
      u_mem1.r_idle_percent = 0;
      u_mem0.ar_stall_percent = 0;
      u_mem1.ar_stall_percent = 0;
      u_mem0.aw_stall_percent = 0;
      u_mem1.aw_stall_percent = 0;
      u_mem0.w_stall_percent = 0;
      u_mem1.w_stall_percent = 0;
    endtask

    task automatic memory_busy(int jitter, int bunch, int stall_percent);
      u_mem0.reorder = 1;
      u_mem1.reorder = 1;
      u_mem0.jitter = jitter;
      u_mem1.jitter = jitter;
      u_mem0.bunch_max = bunch;
      u_mem1.bunch_max = bunch;
      u_mem0.ar_stall_percent = stall_percent;
      u_mem1.ar_stall_percent = stall_percent;
      u_mem0.aw_stall_percent = stall_percent;
      u_mem1.aw_stall_percent = stall_percent;
      u_mem0.w_stall_percent = stall_percent;
      u_mem1.w_stall_percent = stall_percent;
    endtask

    task automatic wait_lines(int port, int unsigned count, int limit = 200000);
      for (int n = 0; (port == 0 ? u_mem0.lines_written : u_mem1.lines_written) < count; n++) begin
        if (n > limit)
          fail($sformatf("m%0d wrote fewer than %0d lines in %0d cycles", port, count, limit));
        @(posedge core_clk);
      end
    endtask

    task automatic wait_reads(int unsigned count, int limit = 200000);
      for (int n = 0; u_mem0.reads_accepted + u_mem1.reads_accepted < count; n++) begin
        if (n > limit)
          fail($sformatf("fewer than %0d reads in %0d cycles", count, limit));
        @(posedge core_clk);
      end
    endtask

    // Draw every row's radix from a small set of partitions
    function automatic void limited_radixes(job_t job, int choices [$], output int radixes [$]);
      radixes.delete();
      for (int unsigned r = 0; r < job.rows; r++)
        radixes.push_back(choices[$urandom_range(choices.size() - 1)]);
    endfunction

    // Tests

    // +read_latency=N sets the memory's read latency in place of 40 (the R beat follows the AR handshake by
    // N + 1 cycles)
    task automatic test_workload();
      job_t job = new_job(65536, 0, 0, 0);
      int latency;
      if (!$value$plusargs("read_latency=%d", latency))
        latency = 40;
      fill_uniform();
      sustained(job, 32'd1500, 32'd5595, "rows_per_cycle", 7.95, latency);
    endtask

    // A slice that sustains half a row of 32 B per cycle can lose at most one row to the window's phase at each
    // edge of the window, so the floor is 4 rows per cycle less two rows per slice over the window's length.
    // Each key set is a job of 32 B rows with uniform random keys, SHIFT 0 and no hash, whose keys and columns
    // follow from the key set's number alone, on a memory that answers each read 41 cycles after its AR
    // handshake (a read latency setting of 40). Window a is job cycles 1,500 to 5,595 of a job of 40,000 rows,
    // window b is job cycles 40,000 to 44,095 of a job of 200,000 rows, and window c is job cycles 4,000 to
    // 69,535 of a job of 300,000 rows. The key sets of window a are the six lowest of key sets 1 to 200 when
    // one slice's stall stopped the port's R channel for its other slices. Those of window b are the two lowest
    // of key sets 1 to 48, on both revisions, when a row waited for its line behind the whole flush queue.
    // +window=a, b or c with +keyset_first=N +keyset_count=M runs key sets N to N+M-1 in that window in place
    // of the lists, and +read_latency=N sets the memory's read latency, whose R beat follows the AR handshake
    // by N + 1 cycles.
    task automatic test_rows32();
      int keysets_a [$] = '{13, 17, 60, 110, 129, 150};
      int keysets_b [$] = '{26, 39};
      int keysets_c [$] = '{};
      string window;
      int first_keyset;
      int keyset_count;
      int latency;
      if (!$value$plusargs("read_latency=%d", latency))
        latency = 40;
      if ($value$plusargs("keyset_first=%d", first_keyset)) begin
        if (!$value$plusargs("keyset_count=%d", keyset_count))
          keyset_count = 1;
        if (!$value$plusargs("window=%s", window))
          window = "a";
        if (window != "a" && window != "b" && window != "c")
          fail($sformatf("rows32: no window %s", window));
        keysets_a.delete();
        keysets_b.delete();
        for (int k = 0; k < keyset_count; k++) begin
          if (window == "c")
            keysets_c.push_back(first_keyset + k);
          else if (window == "b")
            keysets_b.push_back(first_keyset + k);
          else
            keysets_a.push_back(first_keyset + k);
        end
      end
      foreach (keysets_a[k])
        rows32_keyset(keysets_a[k], "", 40000, 32'd1500, 32'd5595, latency);
      foreach (keysets_b[k])
        rows32_keyset(keysets_b[k], "_window_b", 200000, 32'd40000, 32'd44095, latency);
      foreach (keysets_c[k])
        rows32_keyset(keysets_c[k], "_window_c", 300000, 32'd4000, 32'd69535, latency);
    endtask

    task automatic rows32_keyset(int keyset, string window, int rows, bit [31:0] window_start,
                                 bit [31:0] window_end, int latency);
      job_t job;
      void'($urandom(keyset));
      job = new_job(rows, 1, 0, 0);
      fill_uniform();
      note($sformatf("rows32: key set %0d, %0d rows, window %0d to %0d", keyset, rows, window_start, window_end));
      sustained(job, window_start, window_end, $sformatf("rows_per_cycle_32b%s_keyset_%0d", window, keyset),
                4.0 - real'(2 * SLICES) / real'(window_end - window_start + 1), latency);
    endtask

    task automatic test_sorted();
      job_t job;
      memory_quiet(8 + $urandom_range(32));
      u_mem0.r_idle_percent = 5;
      u_mem1.r_idle_percent = 5;

      job = new_job(8192, 0, 0, top_shift());
      fill_sorted(job, 8'h2A, 40);
      prepare_and_start(job);
      finish_job();
      check_job();

      job = new_job(2048, 1, 0, top_shift());
      fill_sorted(job, 3 * partitions / 4 + 5, 60);
      prepare_and_start(job);
      finish_job();
      check_job();

      // Every row of a slice to one partition
      job = new_job(1024, 0, 0, 0);
      begin
        int radixes [$];
        for (int r = 0; r < 1024; r++)
          radixes.push_back(r / 128 == 3 ? 8'h77 : 8'h2A);
        keys_from(job, radixes);
      end
      prepare_and_start(job);
      finish_job();
      check_job();
    endtask

    task automatic test_ragged();
      int sizes [$] = '{0, 1, 5, 7, 8, 9, 63, 64, 65, 71, 127, 0, 200, 513, 1000};
      int previous [$];
      memory_quiet(12);
      u_mem0.reorder = 1;
      u_mem1.reorder = 1;
      u_mem0.jitter = 8;
      u_mem1.jitter = 8;
      foreach (sizes[i]) begin
        job_t job = new_job(sizes[i], i % 2, 0, $urandom_range(60));
        fill_uniform();
        prepare_and_start(job);
        finish_job();
        check_job(sizes[i] == 65);

        // A job clears the fill state that the previous job left
        foreach (previous[k])
          void'(read_reg(previous[k] / MAX_PARTITIONS, REG_FILL + 16'(previous[k] % MAX_PARTITIONS)));
        settle("fill state of the previous job");
        previous.delete();
        for (int s = 0; s < SLICES; s++)
          for (int p = 0; p < partitions; p++)
            if (model.fill[s][p] != 0)
              previous.push_back(s * MAX_PARTITIONS + p);
      end
    endtask

    task automatic test_backpressure();
      job_t job;
      memory_quiet(16);
      memory_busy(40, 12, 0);
      u_mem1.ar_stall_percent = 20;
      u_mem1.aw_stall_percent = 10;
      u_mem1.w_stall_percent = 10;
      u_rsp.ready_percent = 70;

      job = new_job(8192, 0, 0, $urandom_range(56));
      fill_uniform();
      prepare_and_start(job);
      wait_lines(0, 64);
      note("m0 WREADY low for 300 cycles");
      u_mem0.stall_writes(300, 0);
      core_cycles(420);
      note("m0 AWREADY low for 250 cycles");
      u_mem0.stall_addresses(250);
      core_cycles(360);
      note("m0 AWREADY and WREADY low for 220 cycles");
      u_mem0.stall_writes(220, 1);
      finish_job();
      note($sformatf("R beats waited on RREADY for %0d cycles on m0 and %0d on m1", u_mem0.read_stall_cycles,
                     u_mem1.read_stall_cycles));
      check_job();

      // Stall ARREADY of m0 at random in the second job
      u_mem0.ar_stall_percent = 25;
      job = new_job(4096, 1, 0, $urandom_range(56));
      fill_uniform();
      prepare_and_start(job);
      wait_lines(1, 32);
      note("m1 WREADY low for 260 cycles");
      u_mem1.stall_writes(260, 1);
      wait_lines(0, u_mem0.lines_written + 16);
      u_mem0.stall_writes(200, 0);
      finish_job();
      check_job();

      // Hold m1's AR channel while m0's share of a small job runs out, so
      // that fetcher 1 alone keeps the job from completing
      u_mem0.ar_stall_percent = 0;
      u_mem1.ar_stall_percent = 0;
      job = new_job(1024, 0, 0, 0);
      fill_uniform();
      note("m1 ARREADY low for 900 cycles from the job's start");
      u_mem1.stall_reads(900);
      prepare_and_start(job);
      finish_job();
      check_job();
    endtask

    task automatic test_config();
      job_t job;
      int radixes [$];
      int choices [$];
      rpu_packet reply;
      rpu_packet cursor_reads [$];
      bit [31:0] low;
      bit [31:0] high;
      bit [15:0] unlisted [$] = '{REG_CURSOR + 16'(partitions), 16'h03FF, REG_FILL + 16'(partitions), 16'h07FF,
                                  16'h080A, 16'h0BFF, 16'h0FFF, 16'h4000, 16'h8000, 16'hFFFF};
      bit [15:0] named [$] = '{REG_CONTROL, REG_ROWS, REG_STATUS, REG_LINES, REG_RESERVED, REG_APPEND_FIRST,
                               REG_APPEND_LAST, REG_WINDOW_START, REG_WINDOW_END, REG_WINDOW_APPENDS};
      memory_quiet(20);
      u_rsp.ready_percent = 50;
      junk_fields = 1;

      // Registers after reset
      note("every register of every slice after reset");
      for (int s = 0; s < SLICES; s++) begin
        foreach (named[i])
          void'(read_reg(s, named[i]));
        foreach (unlisted[i])
          void'(read_reg(s, unlisted[i]));
        void'(read_reg(s, REG_FILL + 16'(s)));
      end
      void'(status_now(0, 8'h00, 1));
      settle("registers after reset");

      // Cursor width, broadcast and aliases
      note("cursor writes, broadcast and unlisted addresses");
      for (int s = 0; s < SLICES; s++)
        write_reg(s, 0, REG_CURSOR + 16'(5 + s), {32'hDEAD_BEEF, 32'(s * 1000 + 17)});
      write_reg(3, 1, REG_CURSOR + 16'(partitions - 56), 64'h0000_0000_0BAD_CAFE);
      for (int s = 0; s < SLICES; s++)
        write_reg(s, 0, REG_CURSOR + 16'(100 + s), random_word());
      for (int s = 0; s < SLICES; s++) begin
        write_reg(s, 0, REG_CURSOR + 16'd0, {32'h0, 32'(s + 40)});
        write_reg(s, 0, REG_CURSOR + 16'(partitions - 1), {32'h0, 32'(s + 90)});
      end
      foreach (unlisted[i])
        write_reg(i % SLICES, i % 3 == 0, unlisted[i], random_word());
      write_reg(2, 0, REG_RESERVED, random_word());
      write_reg(2, 1, REG_RESERVED, random_word());
      for (int s = 0; s < SLICES; s++) begin
        void'(read_reg(s, REG_CURSOR + 16'(5 + s)));
        void'(read_reg(s, REG_CURSOR + 16'(100 + s)));
        void'(read_reg(s, REG_CURSOR + 16'(partitions - 56)));
        void'(read_reg(s, REG_CURSOR + 16'd0));
        void'(read_reg(s, REG_CURSOR + 16'(partitions - 1)));
        void'(read_reg(s, REG_RESERVED));
        foreach (unlisted[i])
          void'(read_reg(s, unlisted[i]));
      end
      settle("cursor and unlisted writes");

      // Window registers
      for (int s = 0; s < SLICES; s++) begin
        write_reg(s, 0, REG_WINDOW_START, {32'h0, $urandom});
        write_reg(s, 0, REG_WINDOW_END, {32'h0, $urandom});
        void'(read_reg(s, REG_WINDOW_START));
        void'(read_reg(s, REG_WINDOW_END));
      end
      settle("window registers");

      // Malformed packets, each followed by a good read
      note("malformed packets");
      for (int s = 1; s < SLICES; s++)
        write_reg(s, 0, REG_CURSOR + 16'(5 + s), {32'h0, 32'(500 + s)});
      begin
        words_t words;
        word_t header;

        // Unknown opcodes
        header = {8'h07, 8'h5A, 48'h1234_5678_9ABC};
        send_raw('{header, random_word(), random_word()}, error_reply(ERR_OPCODE, header));
        void'(read_reg(1, REG_CURSOR + 16'd6));
        header = {8'h00, 56'h0};
        send_raw('{header}, error_reply(ERR_OPCODE, header));
        header = {8'h85, 8'h03, 48'h0};
        send_raw('{header, random_word()}, error_reply(ERR_OPCODE, header));
        void'(read_reg(2, REG_CURSOR + 16'd7));

        // SLICE_WR with cmd_last on its header
        words = dress(slice_wr_packet(4, 0, REG_CURSOR + 16'd9, 64'h0));
        send_raw('{words[0]}, error_reply(ERR_LENGTH, words[0]));
        void'(read_reg(4, REG_CURSOR + 16'd9));

        // SLICE_WR without cmd_last on its data word
        words = dress(slice_wr_packet(5, 0, REG_CURSOR + 16'd10, 64'h7777));
        u_cmd.send_word(words[0], 0);
        u_cmd.send_word(words[1], 0);
        send_raw('{random_word()}, error_reply(ERR_LENGTH, words[0]));
        void'(read_reg(5, REG_CURSOR + 16'd10));

        // SLICE_RD without cmd_last, followed by a write that must be dropped with it
        words = dress(slice_rd_packet(6, REG_CURSOR + 16'd11));
        header = words[0];
        u_cmd.send_word(header, 0);
        words = dress(slice_wr_packet(6, 0, REG_CURSOR + 16'd11, 64'h4444));
        u_cmd.send_word(words[0], 0);
        send_raw('{words[1]}, error_reply(ERR_LENGTH, header));
        void'(read_reg(6, REG_CURSOR + 16'd11));

        // STATUS of two words
        header = dress(status_packet())[0];
        u_cmd.send_word(header, 0);
        send_raw('{random_word()}, error_reply(ERR_LENGTH, header));

        // JOB of five and of seven words
        job = new_job(64, 0, 0, 0);
        next_tag--;
        words = dress(job_packet(job));
        for (int i = 0; i < 4; i++)
          u_cmd.send_word(words[i], 0);
        send_raw('{words[4]}, error_reply(ERR_LENGTH, words[0]));
        for (int i = 0; i < 6; i++)
          u_cmd.send_word(words[i], 0);
        send_raw('{random_word()}, error_reply(ERR_LENGTH, words[0]));
        void'(status_now(0, 8'h00, 1));
        void'(read_reg(7, REG_CURSOR + 16'd12));
        settle("malformed packets");
        if (u_mem0.reads_accepted + u_mem1.reads_accepted != 0)
          fail("a malformed JOB started to fetch");
      end

      // Hash job with configuration traffic while it runs
      note("hash job with configuration traffic");
      for (int p = 0; p < 40; p++)
        choices.push_back((p * 7 + 3) % partitions);
      job = new_job(16384, 0, 1, 13);
      limited_radixes(job, choices, radixes);
      keys_from(job, radixes);
      load_columns(job);
      model.split_rows(job);
      write_cursors();
      write_reg(0, 1, REG_WINDOW_START, 64'hFFFF_FFF0);
      write_reg(0, 1, REG_WINDOW_END, 64'hFFFF_FFFF);
      settle("cursors of the hash job");
      start_job(job);
      wait_lines(0, 200);
      wait_lines(1, 200);

      reply = status_now(1, 8'hFF, 1);
      for (int s = 0; s < SLICES; s++) begin
        reply = read_reg(s, REG_STATUS);
        reply.word[1][0] = 1'b1;
        reply.mask[1][0] = 1'b1;
      end
      write_reg(0, 1, REG_WINDOW_START, 64'h0, 8'hFF);
      write_reg(0, 1, REG_WINDOW_END, 64'hFFFF_FFFF, 8'hFF);
      for (int s = 0; s < SLICES; s++) begin
        write_reg(s, 0, REG_CURSOR + 16'(partitions - 2), {32'h0, 32'(3000 + s)}, 8'hFF);
        void'(read_reg(s, REG_CURSOR + 16'(partitions - 2)));
        void'(read_reg(s, REG_WINDOW_START));
        void'(read_reg(s, REG_WINDOW_END));
        void'(read_reg(s, REG_RESERVED));
        foreach (named[i])
          void'(read_reg(s, named[i]));
      end
      begin
        job_t second = job;
        words_t words;
        word_t header = {8'h3C, 56'h0};
        second.tag = job.tag + 8'd1;
        second.rows = 64;
        words = dress(job_packet(second));
        send_raw(words, error_reply(ERR_JOB_RUNNING, words[0]));
        send_raw('{header}, error_reply(ERR_OPCODE, header));
      end

      // Cursors that flushes update, read twice
      for (int round = 0; round < 2; round++)
        foreach (choices[i])
          if (i < 6)
            for (int s = 0; s < SLICES; s += 3) begin
              reply = read_reg(s, REG_CURSOR + 16'(choices[i]));
              model.cursor_range(s, choices[i], low, high);
              reply.range_check = 1;
              reply.low = low;
              reply.high = high;
              cursor_reads.push_back(reply);
            end
      settle("configuration during the job");
      for (int k = 0; k < cursor_reads.size() / 2; k++)
        if (value_of(cursor_reads[k + cursor_reads.size() / 2])[31:0] < value_of(cursor_reads[k])[31:0])
          fail($sformatf("%s went back from %0d to %0d", cursor_reads[k].name, value_of(cursor_reads[k])[31:0],
                         value_of(cursor_reads[k + cursor_reads.size() / 2])[31:0]));
      finish_job();
      check_job();
      for (int s = 0; s < SLICES; s++) begin
        reply = read_reg(s, REG_WINDOW_APPENDS);
        reply.range_check = 1;
        reply.low = 1;
        reply.high = model.slice_rows[s] - 1;
      end
      settle("window appends after a mid-job window write");

      // Error flags of one job, cleared by the next
      note("write and read error flags");
      job = new_job(512, 1, 1, 0);
      fill_uniform();
      u_mem0.write_errors = 1;
      u_mem1.read_errors = 1;
      prepare_and_start(job);
      finish_job(0, 1, 1);
      check_job();
      job = new_job(512, 0, 0, 60);
      fill_uniform();
      prepare_and_start(job);
      finish_job();
      check_job();

      // A JOB of zero rows clears every slice's results, and its CONTROL write restarts the window count
      note("JOB of zero rows");
      write_reg(0, 1, REG_WINDOW_START, 64'h0);
      write_reg(0, 1, REG_WINDOW_END, 64'hFFFF_FFFF);
      job = new_job(0, 0, 1, 42);
      prepare_and_start(job);
      finish_job();
      for (int s = 4; s < 6; s++) begin
        for (int p = 0; p < partitions; p += 17)
          void'(read_reg(s, REG_FILL + 16'(p)));
        foreach (named[i]) begin
          reply = read_reg(s, named[i]);
          if (named[i] == REG_STATUS)
            reply.mask[1] = '1;
        end
      end
      settle("results of a JOB of zero rows");

      // Write two cursors of one slice and read one back while a flush holds the first
      note("cursor writes and a read of one slice back to back during flushes of the same cursor");
      memory_busy(16, 4, 0);
      cursor_pairs(new_job(16384, 0, 0, $urandom_range(56)));
    endtask

    // First of eight scratch cursors, above the known ones and unused by the reset jobs
    function automatic int scratch_base();
      return partitions - 46;
    endfunction

    // Reads of stable cursors and writes of scratch cursors, streamed across a reset
    function automatic void stream_traffic(int count, int slice);
      for (int p = scratch_base(); p < scratch_base() + 8; p++)
        if (model.used(slice, p))
          fail($sformatf("scratch cursor %0d of slice %0d is used by the job", p, slice));
      for (int i = 0; i < count; i++)
        if (i % 3 == 2)
          send(slice_wr_packet(slice, 0, REG_CURSOR + 16'(scratch_base() + i % 8), random_word()));
        else
          void'(read_reg(slice, REG_CURSOR + 16'(i % 32)));
    endfunction

    function automatic void forget_scratch(int slice);
      for (int p = scratch_base(); p < scratch_base() + 8; p++)
        model.cursor_known[slice][p] = 0;
    endfunction

    task automatic setup_known_cursors(int slice);
      for (int p = 0; p < 32; p++)
        write_reg(slice, 0, REG_CURSOR + 16'(p), {32'h0, 32'(7000 + 13 * p)});

      // Read the cursors back before any reset, because settle only waits for the words to be taken and a core
      // reset drops the writes still on their way to the slice
      for (int p = 0; p < 32; p++)
        void'(read_reg(slice, REG_CURSOR + 16'(p)));
      settle("known cursors");
    endtask

    // After a reset, write and read back one cursor as the first packets
    function automatic rpu_packet probe_after_reset(int slice, int partition);
      write_reg(slice, 0, REG_CURSOR + 16'(partition), {32'h0, $urandom});
      return read_reg(slice, REG_CURSOR + 16'(partition));
    endfunction

    task automatic reset_small_job(int rows, int choices [$]);
      job_t job = new_job(rows, 0, 0, 0);
      int radixes [$];
      limited_radixes(job, choices, radixes);
      keys_from(job, radixes);
      prepare_and_start(job);
    endtask

    task automatic test_reset_core();
      int choices [$] = '{3, 17, 40, 41, 99, partitions / 2, partitions - 76, partitions - 6};
      int unsigned cuts_before;
      rpu_packet reply;
      memory_quiet(16);
      setup_known_cursors(1);

      // Every cycle of a command word's crossing and of its reply
      note("core reset at each cycle of a read's round trip");
      for (int k = 0; k < 28; k++) begin
        longint unsigned end_word;
        reply = read_reg(1, REG_CURSOR + 16'(k % 32));
        end_word = u_cmd.queued_total;
        while (u_cmd.taken_total < end_word)
          @(posedge sched_clk);
        core_cycles(k);
        #(($urandom_range(900)) * 1ps);
        reset_fall(1, 0);
        hold_minimum();
        reply = probe_after_reset(1, k % 32);
        reset_rise(1, 0);
        settle($sformatf("probe after core reset %0d", k));
      end

      // A reply cut after its header
      note("core reset cuts a reply");
      cuts_before = u_rsp.cut_packets;
      for (int k = 0; k < 3; k++) begin
        u_rsp.hold_after_header = 1;
        reply = read_reg(1, REG_CURSOR + 16'(k));
        for (int n = 0; u_rsp.words.size() == 0; n++) begin
          if (n > 2000)
            fail("no reply header to cut");
          @(posedge sched_clk);
        end
        sched_cycles(k);
        reset_fall(1, 0);
        hold_minimum();
        u_rsp.hold_after_header = 0;
        reply = probe_after_reset(1, 20 + k);
        reset_rise(1, 0);
        settle("probe after a cut reply");
        if (u_rsp.cut_packets != cuts_before + k + 1)
          fail($sformatf("%0d cut replies closed, expected %0d", u_rsp.cut_packets - cuts_before, k + 1));
      end

      // An open SLICE_WR and an open JOB are dropped through cmd_last
      note("core reset with a command packet open");
      begin
        words_t words = slice_wr_packet(1, 0, REG_CURSOR + 16'd4, 64'h0000_0000_5555_AAAA);
        job_t job = new_job(256, 0, 0, 0);
        words_t job_words = job_packet(job);
        u_cmd.send_word(words[0], 0);
        while (!u_cmd.idle())
          @(posedge sched_clk);
        sched_cycles(4);
        reset_fall(1, 0);
        hold_minimum();
        u_cmd.send_word(words[1], 1);
        void'(read_reg(1, REG_CURSOR + 16'd4));
        reset_rise(1, 0);
        settle("open SLICE_WR");

        for (int i = 0; i < 3; i++)
          u_cmd.send_word(job_words[i], 0);
        while (!u_cmd.idle())
          @(posedge sched_clk);
        sched_cycles(2);
        reset_fall(1, 0);
        hold_minimum();
        for (int i = 3; i < 6; i++)
          u_cmd.send_word(job_words[i], i == 5);
        void'(status_now(0, 8'h00, 1));
        reset_rise(1, 0);
        settle("open JOB");
        core_cycles(200);
        if (u_mem0.reads_accepted + u_mem1.reads_accepted != 0)
          fail("the rest of a JOB cut by a core reset started a job");
      end

      // Resets in mid-job, at points through fetch, flush and drain
      for (int k = 0; k < 4; k++) begin
        int unsigned point;
        reset_small_job(2048, choices);
        stream_traffic(12, 1);
        point = (k == 0) ? 0 : (k == 1) ? 8 : (k == 2) ? 120 : model.lines_total / 2 - 4;
        if (k == 0)
          wait_reads(6);
        else
          wait_lines(k % 2, point);
        note($sformatf("core reset in mid-job, %0d lines written", u_mem0.lines_written + u_mem1.lines_written));
        reset_fall(1, 0);
        forget_scratch(1);
        hold_minimum();
        reply = probe_after_reset(1, 31);
        reset_rise(1, 0);
        settle("traffic across a core reset");
        core_cycles(100);
      end

      note("full job after the resets");
      reset_small_job(4096, choices);
      finish_job();
      check_job();
      reset_small_job(1000, '{5, 6, 7});
      finish_job();
      check_job();

      // Walk one set bit through each slice's ROWS by JOBs whose reads are never taken, so that every slice stays
      // busy until a core reset. Only the last slice's share can set bits 0 to 2, and no share reaches bit 30.
      note("JOBs whose shares walk one bit over bits 0 to 29 of ROWS, each ended by a core reset");
      u_mem0.stall_reads(100000000);
      u_mem1.stall_reads(100000000);
      for (int round = 0; round < 30; round++) begin
        job_t job = unread_job(round < 3 ? 32'd56 + (32'd1 << round) : round < 29 ? 32'd1 << (round + 3) :
                               32'hFFFF_FFFF);
        longint unsigned chunk = 8 * ((longint'(job.rows) + 63) / 64);
        send(job_packet(job));
        core_cycles(MAX_PARTITIONS + 96);
        send(status_packet(), status_reply(job.tag, 1, 1, 8'hFF, 1));
        for (int s = 0; s < SLICES; s++) begin
          longint unsigned end_row = longint'(s + 1) * chunk;
          if (end_row > longint'(job.rows))
            end_row = longint'(job.rows);
          send(slice_rd_packet(s, REG_ROWS), rd_data_reply(s, REG_ROWS, 64'(end_row - longint'(s) * chunk), '1));
        end
        send(slice_rd_packet(round % SLICES, REG_STATUS), rd_data_reply(round % SLICES, REG_STATUS, 64'h1, '1));
        send(slice_rd_packet(round % SLICES, REG_LINES), rd_data_reply(round % SLICES, REG_LINES, 64'h0, '1));
        settle($sformatf("slices waiting for the rows of a JOB of %0d rows", job.rows));
        pulse_reset(1, 0);
      end
      u_mem0.stall_reads(0);
      u_mem1.stall_reads(0);
      void'(status_now(0, 8'h00, 1));
      settle("slices after the core reset");
    endtask

    // A JOB that the model does not run, for a memory that takes none of its reads
    function automatic job_t unread_job(bit [31:0] rows);
      job_t job;
      job.tag = next_tag;
      next_tag++;
      job.rows = rows;
      job.row32 = 0;
      job.hash = 0;
      job.shift = 0;
      for (int c = 0; c < COLUMNS; c++)
        job.column_base[c] = 40'h10_0000_0000 * (c + 1);
      job.output_base = 40'h80_0000_0000;
      return job;
    endfunction

    task automatic test_reset_sched();
      int choices [$] = '{1, 2, 64, 65, partitions / 2 + 2, partitions - 66, partitions - 65, partitions - 1};
      rpu_packet reply;
      memory_quiet(16);
      setup_known_cursors(2);

      note("sched reset at each cycle of a read's round trip");
      for (int k = 0; k < 28; k++) begin
        longint unsigned end_word;
        reply = read_reg(2, REG_CURSOR + 16'(k % 32));
        end_word = u_cmd.queued_total;
        while (u_cmd.taken_total < end_word)
          @(posedge sched_clk);
        core_cycles(k);
        #(($urandom_range(900)) * 1ps);
        reset_fall(0, 1);
        hold_minimum();
        reply = probe_after_reset(2, k % 32);
        reset_rise(0, 1);
        settle($sformatf("probe after sched reset %0d", k));
      end

      // A reply open at the reset is forgotten, and the next word starts a packet
      note("sched reset with a reply open");
      for (int k = 0; k < 3; k++) begin
        u_rsp.hold_after_header = 1;
        reply = read_reg(2, REG_CURSOR + 16'(k));
        for (int n = 0; u_rsp.words.size() == 0; n++) begin
          if (n > 2000)
            fail("no reply header to cut");
          @(posedge sched_clk);
        end
        sched_cycles(k);
        reset_fall(0, 1);
        hold_minimum();
        u_rsp.hold_after_header = 0;
        reply = probe_after_reset(2, 20 + k);
        reset_rise(0, 1);
        settle("probe after an open reply");
      end

      // The first word after the reset is a header, even with a SLICE_WR open
      note("sched reset with a command packet open");
      begin
        words_t words = slice_wr_packet(2, 0, REG_CURSOR + 16'd4, 64'h0000_0000_5555_AAAA);
        u_cmd.send_word(words[0], 0);
        while (!u_cmd.idle())
          @(posedge sched_clk);
        sched_cycles(3);
        reset_fall(0, 1);
        u_cmd.abandon();
        hold_minimum();
        void'(read_reg(2, REG_CURSOR + 16'd4));
        void'(read_reg(2, REG_CURSOR + 16'd5));
        reset_rise(0, 1);
        settle("open SLICE_WR at a sched reset");
      end

      // A running job goes on across sched resets
      for (int k = 0; k < 3; k++) begin
        reset_small_job(4096, choices);
        stream_traffic(12, 2);
        wait_lines(k % 2, 40 + 150 * k);
        note($sformatf("sched reset in mid-job, %0d lines written", u_mem0.lines_written + u_mem1.lines_written));
        reset_fall(0, 1);
        u_cmd.skip_open_packet();
        forget_scratch(2);
        hold_minimum();
        reply = probe_after_reset(2, 31);
        reset_rise(0, 1);
        settle("traffic across a sched reset");
        finish_after_sched_reset();
        check_job();
      end

      // A job that ends while the scheduler side is held in reset loses its JOB_DONE
      note("job ends during a long sched reset");
      reset_small_job(512, choices);
      wait_reads(4);
      reset_fall(0, 1);
      hold_minimum();
      for (int n = 0; !job_complete_on_ports(); n++) begin
        if (n > 100000)
          fail("job did not finish during the sched reset");
        @(posedge core_clk);
      end
      core_cycles(64);
      reset_rise(0, 1);
      finish_after_sched_reset();
      check_job();
    endtask

    // Expect JOB_DONE only if the job ended clearly after the stream reopened
    task automatic finish_after_sched_reset();
      realtime last_response;
      rpu_packet reply = done_expect;
      for (int n = 0; !job_complete_on_ports(); n++) begin
        if (n > 400000)
          fail("job did not finish after a sched reset");
        @(posedge core_clk);
      end
      last_response = u_mem0.last_response_time > u_mem1.last_response_time ? u_mem0.last_response_time :
                      u_mem1.last_response_time;
      if (reply != null && last_response > reopen_time + 25.0) begin
        note("job ended after the stream reopened, so its JOB_DONE must arrive");
        reply.maybe = 0;
        wait_reply(reply, "JOB_DONE after a sched reset");
      end else if (reply != null && last_response < reopen_time - 25.0) begin
        note("job ended during the sched reset, so its JOB_DONE must be lost");
        sched_cycles(200);
        if (reply.done)
          fail("JOB_DONE of a job that ended during the sched reset was sent");
        done_expect = null;
      end else begin
        note("job ended as the stream reopened, so its JOB_DONE may be lost");
        sched_cycles(200);
        done_expect = null;
      end
      for (int n = 0; ; n++) begin
        rpu_packet status = status_now(0, 8'h00, 0);
        wait_reply(status, "STATUS");
        if (value_of(status)[0] == 0)
          break;
        if (n > 1000)
          fail("STATUS shows the job running for ever");
      end
      model.finish();
      job_running = 0;
      jobs_checked++;
    endtask

    task automatic test_reset_both();
      int choices [$] = '{0, 9, 77, 78, 79, partitions - 96, partitions - 95, partitions - 2};
      rpu_packet reply;
      memory_quiet(16);
      setup_known_cursors(3);
      for (int order = 0; order < 4; order++) begin
        reset_small_job(2048, choices);
        stream_traffic(12, 3);
        wait_lines(order % 2, 30 + 40 * order);
        note($sformatf("both resets, order %0d", order));
        case (order)
          0: begin
            reset_fall(1, 1);
            u_cmd.skip_open_packet();
            hold_minimum();
            reply = probe_after_reset(3, 31);
            reset_rise(1, 1);
          end
          1: begin
            reset_fall(1, 0);
            core_cycles(5);
            reset_fall(0, 1);
            u_cmd.skip_open_packet();
            hold_minimum();
            reset_rise(1, 0);
            sched_cycles(4);
            reply = probe_after_reset(3, 31);
            reset_rise(0, 1);
          end
          2: begin
            reset_fall(0, 1);
            u_cmd.skip_open_packet();
            sched_cycles(7);
            reset_fall(1, 0);
            sched_cycles(9);
            reset_rise(0, 1);
            core_cycles(6);
            reply = probe_after_reset(3, 31);
            hold_minimum();
            reset_rise(1, 0);
          end
          default: begin
            reset_fall(1, 0);
            sched_cycles(3);
            reset_fall(0, 1);
            u_cmd.skip_open_packet();
            hold_minimum();
            reset_rise(0, 1);
            sched_cycles(2);
            reply = probe_after_reset(3, 31);
            reset_rise(1, 0);
          end
        endcase
        forget_scratch(3);
        settle("traffic across both resets");
        core_cycles(100);
      end

      note("full job after the resets");
      reset_small_job(4096, choices);
      finish_job();
      check_job();
    endtask

    // Rows of one slice that leave line 0 of a hot partition waiting while line 1 fills
    function automatic void busyclear_rows(int fillers, int gap_before, int gap_after, int waiting, int s,
                                           ref int radixes [$]);
      int hot = 8'h2A + s;
      int other = 8'h10 + s;
      int count = 0;
      for (int f = 0; f < fillers; f++)
        for (int r = 0; r < 4; r++) begin
          radixes.push_back(8'h40 + 8 * s + f);
          count++;
        end
      for (int r = 0; r < 7; r++) begin
        radixes.push_back(hot);
        count++;
      end
      for (int g = 0; g < gap_before; g++) begin
        radixes.push_back(other);
        count++;
      end
      radixes.push_back(hot);
      count++;
      for (int g = 0; g < gap_after; g++) begin
        radixes.push_back(other);
        count++;
      end
      for (int r = 0; r < waiting && count < 64; r++) begin
        radixes.push_back(hot);
        count++;
      end
      while (count < 64) begin
        radixes.push_back(count % 3 == 0 ? other : hot);
        count++;
      end
    endfunction

    // Cycles that a slice spent between its first and last append beyond one row per cycle
    function automatic string stall_cycles(bit [31:0] first [SLICES], bit [31:0] last [SLICES]);
      string text = "";
      for (int s = 0; s < SLICES; s++)
        text = {text, $sformatf(" %0d", int'(last[s] - first[s] + 1) - int'(model.slice_rows[s]))};
      return text;
    endfunction

    task automatic test_busyclear();
      bit [31:0] first [SLICES];
      bit [31:0] last [SLICES];
      int peak;
      memory_quiet(12);
      for (int round = 0; round < 16; round++) begin
        job_t job = new_job(512, 0, 0, 0);
        int radixes [$];
        int stall = 4 + round;
        for (int s = 0; s < SLICES; s++)
          busyclear_rows(2 + (round + s) % 5, (s + round / 4) % 4, s % 3, 9, s, radixes);
        keys_from(job, radixes);
        prepare_and_start(job);

        // Hold WREADY from the first line written, so the flush of line 0 finishes later in each round
        wait_lines(round % 2, 1);
        if (stall > 0) begin
          u_mem0.stall_writes(stall, round % 4 == 3);
          u_mem1.stall_writes(stall + (round % 3), 0);
        end
        finish_job(20000);
        check_slices(0, first, last, peak);
        note($sformatf("WREADY stall %0d cycles, stall cycles of the rows per slice:%s", stall,
                       stall_cycles(first, last)));
      end

      // The same with 32 B rows, line 1 one row short
      for (int round = 0; round < 4; round++) begin
        job_t job = new_job(512, 1, 0, 0);
        int radixes [$];
        for (int s = 0; s < SLICES; s++)
          busyclear_rows(1 + (round + s) % 3, (s + round) % 3, 0, 5, s, radixes);
        keys_from(job, radixes);
        prepare_and_start(job);
        wait_lines(0, 1);
        u_mem0.stall_writes(6 + 3 * round, 0);
        u_mem1.stall_writes(7 + 3 * round, 0);
        finish_job(20000);
        check_slices(0, first, last, peak);
        note($sformatf("WREADY stall %0d cycles, stall cycles of the rows per slice:%s", 6 + 3 * round,
                       stall_cycles(first, last)));
      end

      // Poll STATUS through the flush of the drain's last partial line
      for (int round = 0; round < 8; round++) begin
        bit row32 = round % 4 == 3;
        job_t job = new_job(512, row32, 0, 0);
        int radixes [$];
        for (int s = 0; s < SLICES; s++)
          tail_rows(s, row32, row32 ? 1 : 1 + round % 4, radixes);
        keys_from(job, radixes);
        prepare_and_start(job);
        finish_watching_busy();
        check_job();
      end
    endtask

    // Rows of one slice in whole lines, with the only partial lines at partition 8 and the last partition
    function automatic void tail_rows(int s, bit row32, int tail, ref int radixes [$]);
      int per_line = row32 ? 2 : 4;
      int rows [$];
      for (int line = 0; line < (64 - per_line) / per_line; line++)
        repeat (per_line)
          rows.push_back(8'h20 + 8 * s + line % 5);
      repeat (tail)
        rows.push_back(partitions - 1);
      repeat (per_line - tail)
        rows.push_back(8);
      rows.shuffle();
      foreach (rows[i])
        radixes.push_back(rows[i]);
    endfunction

    // Poll STATUS until JOB_DONE, and hold each slice to a single fall of its busy bit
    task automatic finish_watching_busy();
      rpu_packet reply = done_expect;
      rpu_packet polls [$];
      for (int n = 0; !reply.done; n++) begin
        if (n > 20000)
          fail("no JOB_DONE while polling STATUS");
        if (u_cmd.queue.size() < 2)
          polls.push_back(status_now(1, 8'h00, 0));
        @(negedge sched_clk);
      end
      finish_job(20000, 0, 0, reply);
      settle("STATUS polls");

      for (int s = 0; s < SLICES; s++) begin
        bit seen = 0;
        bit fell = 0;
        foreach (polls[i]) begin
          bit busy = value_of(polls[i])[8 + s];
          if (busy && fell)
            fail($sformatf("STATUS %0d of %0d shows slice %0d busy again after it went idle", i, polls.size(), s));
          if (seen && !busy)
            fell = 1;
          if (busy)
            seen = 1;
        end
        if (!seen)
          fail($sformatf("no STATUS of %0d showed slice %0d busy", polls.size(), s));
      end
      foreach (polls[i])
        if (value_of(polls[i])[0] == 0 && value_of(polls[i])[15:8] != 0)
          fail($sformatf("STATUS %0d shows the job done with slices %02x busy", i, value_of(polls[i])[15:8]));
      note($sformatf("%0d STATUS polls, every slice busy until its last line left", polls.size()));
    endtask

    // Partitions of the flush protocol findings, apart from any filler partition
    function automatic int pattern_a(int k);
      return 2 * k;
    endfunction

    function automatic int pattern_b(int k);
      return 2 * k + 1;
    endfunction

    function automatic int filler();
      return 3 * partitions / 4 + $urandom_range(15);
    endfunction

    function automatic void push_rows(int partition, int count, ref int radixes [$]);
      repeat (count)
        radixes.push_back(partition);
    endfunction

    // A x 4, B x k and A x 5 for every k, each pair of partitions fresh, after a run of filler rows
    function automatic void bypass_sweep_rows(int rows, int warm, ref int radixes [$]);
      int start = radixes.size();
      repeat (warm)
        radixes.push_back(filler());
      for (int k = 1; k <= 8; k++) begin
        push_rows(pattern_a(k), 4, radixes);
        push_rows(pattern_b(k), k, radixes);
        push_rows(pattern_a(k), 5, radixes);
        repeat ((warm + k) % 4)
          radixes.push_back(filler());
      end
      while (radixes.size() - start < rows)
        radixes.push_back(filler());
    endfunction

    // Sixteen rows of one slice, with A4 to A8 or a long run of one partition across the two groups
    function automatic void short_rows(int layout, int s, int d, ref int radixes [$]);
      int start = radixes.size();
      int run = 9 + (s + d) % 8;
      if ((layout == 0) == (s == 0)) begin
        int k = s == 0 ? 4 : s;
        push_rows(pattern_a(k), 4, radixes);
        push_rows(pattern_b(k), k, radixes);
        push_rows(pattern_a(k), 5, radixes);
      end else begin
        push_rows(8'h33, s == 0 ? 16 : run, radixes);
      end
      while (radixes.size() - start < 16)
        radixes.push_back(filler());
    endfunction

    // Rows to 64 partitions at one offset, each round after the full line of a fresh partition
    function automatic void one_offset_rows(int rows, bit row32, ref int radixes [$]);
      int start = radixes.size();
      int order [$];

      // Start the set at a quarter of the partitions and take each fresh partition 16 below the top, so that
      // neither meets the fillers at three quarters when there are only 128 partitions
      for (int i = 0; i < 64; i++)
        order.push_back(partitions / 4 + i);
      order.shuffle();
      for (int round = 0; round < (row32 ? 2 : 4); round++) begin
        push_rows(partitions - 16 + round, row32 ? 2 : 4, radixes);
        foreach (order[i])
          radixes.push_back(order[i]);
      end
      while (radixes.size() - start < rows)
        radixes.push_back(filler());
    endfunction

    task automatic run_rows(job_t job, int radixes [$], string what);
      bit [31:0] first [SLICES];
      bit [31:0] last [SLICES];
      int peak;
      keys_from(job, radixes);
      prepare_and_start(job);
      finish_job(20000);
      check_slices(0, first, last, peak);
      note($sformatf("%s, stall cycles of the rows per slice:%s", what, stall_cycles(first, last)));
    endtask

    function automatic void hold_group(int group, int cycles);
      for (int k = 0; k < 4; k++) begin
        u_mem0.hold_from[k] = 2 * group;
        u_mem1.hold_from[k] = 2 * group;
        u_mem0.hold_cycles[k] = cycles;
        u_mem1.hold_cycles[k] = cycles;
      end
    endfunction

    // Hold AWREADY or WREADY of m0 from the job's start until its first line has waited the given cycles
    task automatic hold_first_line(job_t job, int radixes [$], bit address, int cycles);
      int taken;
      keys_from(job, radixes);
      if (address)
        u_mem0.stall_addresses(1000000);
      else
        u_mem0.stall_writes(1000000, 0);
      prepare_and_start(job);
      for (int n = 0; !(m0_axi_awvalid && m0_axi_wvalid); n++) begin
        if (n > 20000)
          fail("no line presented on m0");
        @(posedge core_clk);
      end
      if (address)
        u_mem0.stall_addresses(cycles);
      else
        u_mem0.stall_writes(cycles, 0);
      core_cycles(cycles - 2);

      // The other channel completes on its own handshake meanwhile
      if (address) begin
        taken = u_mem0.w_queue.size();
        note($sformatf("m0 took %0d W without AW while AWREADY was low", taken));
      end else begin
        taken = u_mem0.aw_queue.size();
        note($sformatf("m0 took %0d AW without W while WREADY was low", taken));
      end
      if (taken == 0)
        fail($sformatf("m0 held one channel for %0d cycles, and the line waited on both", cycles));
      finish_job(20000);
      check_job();
    endtask

    task automatic test_models();
      int shift = $urandom_range(56);
      memory_quiet(12);

      // Busy clear as a same-cycle bypass, in steady state
      for (int round = 0; round < 4; round++) begin
        job_t job = new_job(1536, 0, 0, shift);
        int radixes [$];
        for (int s = 0; s < SLICES; s++)
          bypass_sweep_rows(192, 24 + s + 3 * round, radixes);
        run_rows(job, radixes, $sformatf("A x 4, B x k, A x 5 for k = 1 to 8 after %0d or more filler rows",
                                         24 + 3 * round));
      end

      // The same at 16 rows per slice, and runs of 9 to 16 rows, with the second group held back
      for (int d = 0; d <= 12; d++)
        for (int layout = 0; layout < 2; layout++) begin
          job_t job = new_job(128, 0, 0, shift);
          int radixes [$];
          for (int s = 0; s < SLICES; s++)
            short_rows(layout, s, d, radixes);
          hold_group(1, d);
          run_rows(job, radixes, $sformatf("layout %0d, second group held %0d cycles", layout, d));
        end
      hold_group(0, 0);

      // Merge line buffers with one channel of the write held
      for (int variant = 0; variant < 4; variant++) begin
        job_t job = new_job(6, 0, 0, shift);
        int radixes [$] = '{pattern_a(1), pattern_a(1), pattern_a(1), pattern_a(1), pattern_a(1), pattern_b(1)};
        if (variant % 2)
          radixes = '{pattern_a(1), pattern_a(1), pattern_b(1), pattern_a(1), pattern_a(1), pattern_a(1)};
        hold_first_line(job, radixes, variant < 2, variant % 2 ? 48 : 24);
      end

      // Flush reads that wait while appends hold one bank
      for (int round = 0; round < 2; round++) begin
        bit row32 = round == 1;
        job_t job = new_job(row32 ? 1088 : 2176, row32, 0, shift);
        int radixes [$];
        for (int s = 0; s < SLICES; s++)
          one_offset_rows(row32 ? 136 : 272, row32, radixes);
        run_rows(job, radixes, $sformatf("rows of %0d B to 64 partitions at one offset", row32 ? 32 : 16));
      end
    endtask

    // Memory model of the slice's port
    function automatic void follow_cursor(int s, int p);
      if (s < 4)
        u_mem0.move_start(s, p, model.start_cursor[s][p], model.line_count(s, p));
      else
        u_mem1.move_start(s, p, model.start_cursor[s][p], model.line_count(s, p));
    endfunction

    function automatic int moved_regions(int s, int p);
      return s < 4 ? u_mem0.moved_regions(s, p) : u_mem1.moved_regions(s, p);
    endfunction

    function automatic void move_cursor(int s, int p, bit [31:0] value);
      if (s < 4)
        void'(u_mem0.move_cursor(s, p, value));
      else
        void'(u_mem1.move_cursor(s, p, value));
      write_reg(s, 0, REG_CURSOR + 16'(p), {32'h0, value}, 8'hFF);
    endfunction

    function automatic void region_values(int s, int p, int r, output bit [31:0] low, output bit [31:0] high);
      if (s < 4)
        u_mem0.region_values(s, p, r, low, high);
      else
        u_mem1.region_values(s, p, r, low, high);
    endfunction

    function automatic bit [31:0] moved_final(int s, int p);
      return s < 4 ? u_mem0.moved_final(s, p) : u_mem1.moved_final(s, p);
    endfunction

    // A cursor read with the region of its partition's rewrites that it followed, or -1
    typedef struct {
      rpu_packet reply;
      int        slice;
      int        partition;
      int        region;
    } cursor_read_t;

    // Every read saw a value that its cursor held, and never an older one than the read before
    function automatic void check_cursor_reads(cursor_read_t reads [$]);
      foreach (reads[k]) begin
        bit [31:0] value = value_of(reads[k].reply)[31:0];
        if (reads[k].region >= 0) begin
          bit [31:0] low;
          bit [31:0] high;
          region_values(reads[k].slice, reads[k].partition, reads[k].region, low, high);
          if (value < low || value > high)
            fail($sformatf("%s read %0d after cursor write %0d, which held only %0d to %0d", reads[k].reply.name,
                           value, reads[k].region, low, high));
        end
        for (int j = k + 1; j < reads.size(); j++)
          if (reads[j].slice == reads[k].slice && reads[j].partition == reads[k].partition) begin
            if (reads[j].region == reads[k].region && value_of(reads[j].reply)[31:0] < value)
              fail($sformatf("%s went back from %0d to %0d", reads[k].reply.name, value,
                             value_of(reads[j].reply)[31:0]));
            break;
          end
      end
    endfunction

    // Stream cursor reads and writes at partitions whose flushes update them, over the whole job
    task automatic cursor_race(job_t job, int choices [$], int moved);
      cursor_read_t reads [$];
      int radixes [$];
      bit [31:0] next_base = 32'h0010_0000;
      int spare = partitions - 32;
      int writes = 0;
      int spare_reads = 0;
      int limit = 40000;

      limited_radixes(job, choices, radixes);
      keys_from(job, radixes);
      load_columns(job);
      model.split_rows(job);
      write_cursors(0);
      settle("cursors before the race");
      for (int s = 0; s < SLICES; s++)
        for (int j = 0; j < 8; j++)
          if (model.used(s, spare + j))
            fail($sformatf("spare cursor %0d of slice %0d is used by the job", spare + j, s));
      start_job(job);
      for (int s = 0; s < SLICES; s++)
        for (int i = 0; i < moved; i++)
          if (model.used(s, choices[i]))
            follow_cursor(s, choices[i]);
      note($sformatf("job %02x: %0d rows of %0d B, %0d lines, cursors of %0d partitions per slice rewritten",
                     job.tag, job.rows, job.row32 ? 32 : 16, model.lines_total, moved));

      // Keep the command stream full until the last line is written
      for (int n = 0; u_mem0.lines_written + u_mem1.lines_written < model.lines_total; n++) begin
        if (n > limit)
          fail($sformatf("job %02x wrote %0d of %0d lines in %0d sched_clk cycles", job.tag,
                         u_mem0.lines_written + u_mem1.lines_written, model.lines_total, limit));
        for (int attempt = 0; u_cmd.queue.size() < 4; attempt++) begin
          cursor_read_t entry;
          int s = $urandom_range(SLICES - 1);
          int i = $urandom_range(choices.size() - 1);
          int p = choices[i];
          int kind = $urandom_range(7);
          if (attempt > 1000)
            fail("no partition of the choices is used by the job");
          if (!model.used(s, p))
            continue;

          // Bursts of writes to spare cursors, and reads of them
          if (kind < 2) begin
            repeat (3) begin
              write_reg(s, 0, REG_CURSOR + 16'(spare + $urandom_range(7)), {32'h0, $urandom}, 8'hFF);
              writes++;
            end
            continue;
          end
          if (kind == 2) begin
            void'(read_reg(s, REG_CURSOR + 16'(spare + $urandom_range(7))));
            spare_reads++;
            continue;
          end

          // Rewrites and reads of cursors that flushes update
          if (i < moved && kind < 5 && moved_regions(s, p) < u_mem0.MOVE_REGIONS) begin
            move_cursor(s, p, next_base);
            next_base += model.line_count(s, p) + 32'd8;
            writes++;
            continue;
          end
          entry.reply = read_reg(s, REG_CURSOR + 16'(p));
          entry.slice = s;
          entry.partition = p;
          entry.region = i < moved ? moved_regions(s, p) - 1 : -1;
          if (i >= moved) begin
            model.cursor_range(s, p, entry.reply.low, entry.reply.high);
            entry.reply.range_check = 1;
          end
          reads.push_back(entry);
        end
        @(negedge sched_clk);
      end
      finish_job();
      settle("cursor reads during the job");
      note($sformatf("%0d cursor reads, %0d of them of spare cursors, and %0d cursor writes during the job",
                     reads.size() + spare_reads, spare_reads, writes));

      check_cursor_reads(reads);

      for (int s = 0; s < SLICES; s++)
        for (int i = 0; i < moved; i++)
          if (model.used(s, choices[i]))
            model.cursor[s][choices[i]] = moved_final(s, choices[i]);
      check_job();
    endtask

    // Write the cursor that every flush of a slice updates and a spare cursor of that slice, then read one of
    // them from the same slice. A flush can hold the first write in the slice's wait queue, so the read finds
    // both slots taken unless the top spaces the accesses.
    task automatic cursor_pairs(job_t job);
      cursor_read_t reads [$];
      int radixes [$];
      int hot [SLICES];
      int spares [SLICES][$];
      int chunk = 8 * ((job.rows + 63) / 64);
      bit [31:0] next_base = 32'h0020_0000;
      int spare_reads = 0;
      int s = 0;
      int limit = 40000;

      for (int k = 0; k < SLICES; k++)
        hot[k] = (8'h61 + 29 * k) % partitions;
      for (int unsigned r = 0; r < job.rows; r++)
        radixes.push_back(hot[r / chunk]);
      keys_from(job, radixes);
      load_columns(job);
      model.split_rows(job);
      write_cursors(0);
      settle("cursors before the pairs");
      start_job(job);
      for (int k = 0; k < SLICES; k++)
        follow_cursor(k, hot[k]);
      note($sformatf("job %02x: %0d rows of 16 B, every row of a slice to one partition", job.tag, job.rows));

      // Queue the next group behind each read, so that the decoder takes its five words back to back
      for (int n = 0; u_mem0.lines_written + u_mem1.lines_written < model.lines_total; n++) begin
        if (n > limit)
          fail($sformatf("job %02x wrote %0d of %0d lines in %0d sched_clk cycles", job.tag,
                         u_mem0.lines_written + u_mem1.lines_written, model.lines_total, limit));
        if (u_cmd.queue.size() < 8 && moved_regions(s, hot[s]) < u_mem0.MOVE_REGIONS) begin
          cursor_read_t entry;
          int spare = (hot[s] + 1 + spares[s].size()) % partitions;
          move_cursor(s, hot[s], next_base);
          next_base += model.line_count(s, hot[s]) + 32'd8;
          write_reg(s, 0, REG_CURSOR + 16'(spare), {32'h0, $urandom}, 8'hFF);
          spares[s].push_back(spare);

          // Read back the spare just written, or the moved cursor
          if (spares[s].size() % 2) begin
            void'(read_reg(s, REG_CURSOR + 16'(spare)));
            spare_reads++;
          end else begin
            entry.reply = read_reg(s, REG_CURSOR + 16'(hot[s]));
            entry.slice = s;
            entry.partition = hot[s];
            entry.region = moved_regions(s, hot[s]) - 1;
            reads.push_back(entry);
          end
          s = (s + 1) % SLICES;
        end
        @(negedge sched_clk);
      end
      finish_job();
      settle("reads during the pairs");
      note($sformatf("%0d pairs of cursor writes, each with a read of its slice, %0d of them of the spare",
                     reads.size() + spare_reads, spare_reads));
      check_cursor_reads(reads);

      // Read back every spare cursor
      for (int k = 0; k < SLICES; k++)
        foreach (spares[k][i])
          void'(read_reg(k, REG_CURSOR + 16'(spares[k][i])));
      for (int k = 0; k < SLICES; k++)
        model.cursor[k][hot[k]] = moved_final(k, hot[k]);
      check_job();
    endtask

    task automatic test_cursors();
      int choices [$];
      memory_quiet(16);
      for (int p = 0; p < 12; p++)
        choices.push_back((p * 37 + 11) % partitions);
      cursor_race(new_job(16384, 0, 0, $urandom_range(56)), choices, 4);

      // Rows of 32 B from bunched and reordered beats, with the writes slowed
      choices.shuffle();
      memory_busy(24, 8, 0);
      u_mem0.w_stall_percent = 15;
      u_mem1.w_stall_percent = 15;
      cursor_race(new_job(4096, 1, 0, $urandom_range(56)), choices, 4);
    endtask

    // Rows of one slice whose last row fills line 0 or line 1 of its partition. The rows between go to other
    // partitions in runs one short of a line, so that they complete no line and leave some bank free in every
    // cycle, and they are enough for the line before to be written well ahead of the slice's last column beat.
    function automatic void flush_bound_rows(int partition, int line, bit row32, int rows, ref int radixes [$]);
      int per_line = row32 ? 2 : 4;
      if (line == 1)
        push_rows(partition, per_line, radixes);
      for (int f = 0; f < rows - (line + 1) * per_line; f++)
        radixes.push_back((partition + 1 + f / (per_line - 1)) % partitions);
      push_rows(partition, per_line, radixes);
    endfunction

    function automatic void watch_start();
      for (int s = 0; s < SLICES; s++) begin
        last_beat[s] = 0;
        slice_writes[s].delete();
      end
      watch_slices = 1;
    endfunction

    // Cycles from the slice's last column beat to the write of its target line, which must be the slice's first
    // write after that beat and a full line. A line written before that beat has left the slice with its credits
    // back long before the last row reaches F2, so the line before must be written by then.
    function automatic int alone_cycles(int s, int partition, int line);
      bit [31:0] cursor = model.start_cursor[s][partition] + 32'(line);
      bit [39:0] address = model.aligned(model.job.output_base) + {cursor, 6'h0};
      int earlier = 0;
      string seen;
      foreach (slice_writes[s][w])
        if (slice_writes[s][w].cycle < last_beat[s])
          earlier++;
        else if (slice_writes[s][w].address == address && slice_writes[s][w].full && earlier == line)
          return int'(slice_writes[s][w].cycle - last_beat[s]);
        else
          break;
      seen = $sformatf("%0d of %0d writes came before the last column beat", earlier, slice_writes[s].size());
      fail($sformatf("slice %0d: partition %0d line %0d did not complete alone (%s)", s, partition, line, seen));
      return 0;
    endfunction

    // Fill each line of a partition in every quarter of the partitions, on every slice, with each row size, so
    // that the last row of every slice completes a line with no other flush or append pending. The slice's
    // assertion holds each such line to the flush bound.
    task automatic test_flushbound();
      int rows = 48;
      int fewest [SLICES][2][2];
      int most [SLICES][2][2];
      int count [SLICES][2][2];
      string partitions_seen [SLICES][2][2];
      int total = 0;
      int low = 0;
      int high = 0;
      memory_quiet(16);
      for (int size = 0; size < 2; size++)
        for (int line = 0; line < 2; line++)
          for (int quarter = 0; quarter < 4; quarter++) begin
            job_t job = new_job(SLICES * rows, size == 1, quarter % 2, $urandom_range(56));
            int radixes [$];
            int target [SLICES];
            string cycles = "";
            for (int s = 0; s < SLICES; s++) begin
              target[s] = partitions / 4 * ((quarter + s) % 4) + $urandom_range(partitions / 4 - 1);
              flush_bound_rows(target[s], line, size == 1, rows, radixes);
            end
            keys_from(job, radixes);
            watch_start();
            prepare_and_start(job);
            finish_job();
            watch_slices = 0;

            // Every slice's last row must have completed its line alone
            for (int s = 0; s < SLICES; s++) begin
              int after = alone_cycles(s, target[s], line);
              if (count[s][line][size] == 0 || after < fewest[s][line][size])
                fewest[s][line][size] = after;
              if (count[s][line][size] == 0 || after > most[s][line][size])
                most[s][line][size] = after;
              if (total == 0 || after < low)
                low = after;
              if (total == 0 || after > high)
                high = after;
              count[s][line][size]++;
              total++;
              partitions_seen[s][line][size] = {partitions_seen[s][line][size], $sformatf(" %0d", target[s])};
              cycles = {cycles, $sformatf(" %0d", after)};
            end
            note($sformatf("line %0d of %0d B rows, written after the last beat of slices 0 to 7 in%s cycles", line,
                           size == 1 ? 32 : 16, cycles));
          end

      // Lines of each case
      for (int s = 0; s < SLICES; s++)
        for (int line = 0; line < 2; line++)
          for (int size = 0; size < 2; size++) begin
            string appended = "bank 3";
            if (size == 1)
              appended = "banks 2 and 3";
            $display("- flushbound slice %0d line %0d, %0d B rows (last append to %s): %s", s, line,
                     size == 1 ? 32 : 16, appended,
                     $sformatf("%0d lines alone, partitions%s, written %0d to %0d cycles after the last beat",
                               count[s][line][size], partitions_seen[s][line][size], fewest[s][line][size],
                               most[s][line][size]));
          end
      $display("- flushbound: %0d lines completed alone, written %0d to %0d cycles after their slice's last beat",
               total, low, high);
    endtask

    // A SLICE_WR of CONTROL or ROWS, which only a JOB writes, is answered by ERROR 5 and written nowhere
    function automatic rpu_packet refused_write(int s, bit broadcast, bit [15:0] address, word_t value);
      words_t words = dress(slice_wr_packet(s, broadcast, address, value));
      rpu_packet reply = error_reply(ERR_JOB_REGISTER, words[0]);
      send_raw(words, reply);
      return reply;
    endfunction

    function automatic void read_job_registers(int s);
      void'(read_reg(s, REG_CONTROL));
      void'(read_reg(s, REG_ROWS));
      void'(read_reg(s, REG_LINES));
      void'(read_reg(s, REG_WINDOW_APPENDS));
      void'(read_reg(s, REG_APPEND_FIRST));
      void'(read_reg(s, REG_APPEND_LAST));
    endfunction

    task automatic test_slicejob();
      job_t job;
      rpu_packet rows_before;
      rpu_packet rows_after;
      rpu_packet refusal;
      rpu_packet status;
      memory_quiet(16);
      u_rsp.ready_percent = 100;
      junk_fields = 0;

      // ROWS of one idle slice must not start a slice job
      note("SLICE_WR of ROWS 5 to idle slice 3, then a JOB 200 cycles later");
      rows_before = read_reg(3, REG_ROWS);
      settle("ROWS before the write");
      refusal = refused_write(3, 0, REG_ROWS, 64'd5);
      rows_after = read_reg(3, REG_ROWS);
      wait_reply(rows_after, "ROWS of slice 3 after a SLICE_WR of ROWS");

      // Give the slice's busy bit time to reach job control before STATUS reads it
      core_cycles(24);
      void'(status_now(0, 8'h00, 1));
      wait_reply(refusal, "SLICE_WR of ROWS to slice 3, which must be refused with ERROR 5", 2000);
      settle("SLICE_WR of ROWS to an idle slice");
      if (value_of(rows_after) != value_of(rows_before))
        fail($sformatf("slice 3 ROWS went from %0d to %0d on a refused SLICE_WR", value_of(rows_before),
                       value_of(rows_after)));
      core_cycles(176);
      write_reg(0, 1, REG_WINDOW_START, 64'h0);
      write_reg(0, 1, REG_WINDOW_END, 64'hFFFF_FFFF);
      job = new_job(1000, 0, 0, $urandom_range(56));
      fill_uniform();
      prepare_and_start(job);
      finish_job();
      check_job(1);

      // Single and broadcast writes to idle slices keep the last job's results
      note("SLICE_WR of CONTROL and ROWS, single and broadcast, to idle slices");
      junk_fields = 1;
      void'(refused_write(5, 0, REG_CONTROL, 64'h0000_0000_0000_00F7));
      void'(refused_write(1, 1, REG_CONTROL, 64'h0000_0000_0000_0001));
      void'(refused_write(2, 1, REG_ROWS, 64'd777));
      void'(refused_write(6, 0, REG_ROWS, 64'h0));
      void'(status_now(0, 8'h00, 1));
      for (int s = 0; s < SLICES; s++) begin
        read_job_registers(s);
        for (int p = 0; p < partitions; p += 9)
          void'(read_reg(s, REG_FILL + 16'(p)));
      end
      settle("SLICE_WR of CONTROL and ROWS to idle slices");

      // The same while a job runs, which must end as if they had not been sent
      note("SLICE_WR of CONTROL and ROWS, single and broadcast, while a job runs");
      job = new_job(8192, 0, 0, $urandom_range(56));
      fill_uniform();
      prepare_and_start(job);
      wait_lines(0, 100);
      wait_lines(1, 100);
      void'(refused_write(6, 0, REG_ROWS, 64'd12345));
      void'(refused_write(2, 0, REG_CONTROL, 64'h0000_0000_0000_00F7));
      void'(refused_write(0, 1, REG_CONTROL, 64'h0000_0000_0000_0001));
      void'(refused_write(4, 1, REG_ROWS, 64'h0));
      status = status_now(1, 8'h00, 0);
      status.mask[1][0] = 1'b1;
      for (int s = 0; s < SLICES; s++) begin
        void'(read_reg(s, REG_CONTROL));
        void'(read_reg(s, REG_ROWS));
      end
      settle("SLICE_WR of CONTROL and ROWS during a job");
      finish_job();
      check_job(1);
    endtask

    // Wait for the last W of the running job on both ports, then the given number of cycles
    task automatic after_last_write(int offset);
      int unsigned lines0 = u_mem0.expected_lines();
      int unsigned lines1 = u_mem1.expected_lines();
      for (int n = 0; u_mem0.lines_written < lines0 || u_mem1.lines_written < lines1; n++) begin
        if (n > 100000)
          fail($sformatf("job %02x wrote %0d and %0d of %0d and %0d lines", model.job.tag, u_mem0.lines_written,
                         u_mem1.lines_written, lines0, lines1));
        @(posedge core_clk);
      end
      for (int k = 0; k < 4; k++)
        if (u_mem0.expected_reads[k].size() != 0 || u_mem1.expected_reads[k].size() != 0)
          fail($sformatf("job %02x wrote its last line with reads of slice %0d or %0d not issued", model.job.tag, k,
                         k + 4));
      core_cycles(offset);
    endtask

    // Start every used cursor at the same value for each pass, with room for a second job's lines
    function automatic void pass_cursors();
      bit [31:0] next = 32'd4000;
      for (int s = 0; s < SLICES; s++)
        for (int p = 0; p < partitions; p++)
          if (model.used(s, p)) begin
            write_reg(s, 0, REG_CURSOR + 16'(p), {32'h0, next});
            next += 2 * model.line_count(s, p);
          end
    endfunction

    // Position of a job's JOB_DONE among the kept replies, or -1
    function automatic int done_position(int from, bit [7:0] tag);
      for (int i = from; i < reply_order.size(); i++)
        if (reply_order[i].seen[0][63:56] == OP_JOB_DONE && reply_order[i].seen[0][55:48] == tag)
          return i;
      return -1;
    endfunction

    // STATUS packets back to back over the end of a job: each one that reads running must leave before the
    // JOB_DONE, and each one after it must read not running with no slice busy. Returns 1 if the answers read
    // both.
    task automatic status_pass(job_t job, int offset, output bit both);
      rpu_packet done;
      int from;
      int done_at;
      int running = 0;
      int stopped = 0;
      job.tag = next_tag;
      next_tag++;
      pass_cursors();
      from = reply_order.size();
      keep_order = 1;
      start_job(job);
      done = done_expect;
      after_last_write(offset);
      repeat (12)
        void'(status_now(0, 8'h00, 0));
      finish_job(0, 0, 0, done);
      settle("STATUS over the end of a job");
      keep_order = 0;

      done_at = done_position(from, job.tag);
      if (done_at < 0)
        fail($sformatf("order: no JOB_DONE of tag %02x among the replies", job.tag));
      for (int i = from; i < reply_order.size(); i++) begin
        word_t header = reply_order[i].seen[0];
        word_t state;
        if (header[63:56] != OP_STATUS_REPLY)
          continue;
        state = reply_order[i].seen[1];
        if (state[0]) begin
          running++;
          if (i > done_at)
            fail($sformatf("order: JOB_DONE of tag %02x, then STATUS word 1 = %0x, %0d cycles after the last W",
                           job.tag, state, offset));
        end else begin
          stopped++;
          if (i < done_at)
            fail($sformatf("order: STATUS word 1 = %0x, then JOB_DONE of tag %02x, %0d cycles after the last W",
                           state, job.tag, offset));
          if (state[15:8] != 0)
            fail($sformatf("order: STATUS after JOB_DONE of tag %02x shows slices %02x busy", job.tag,
                           state[15:8]));
        end
      end
      both = running > 0 && stopped > 0;
    endtask

    // A JOB_DONE that waits alone for a full response path is older than a STATUS that comes after it, and
    // leaves first. With rsp_ready low, count STATUS packets go in while the job runs; count is swept, because
    // only a path that is full with the decoder idle leaves the JOB_DONE waiting alone. A STATUS follows once
    // the job has ended, and rsp_ready rises 40 cycles later. Returns 1 if that STATUS read the job done.
    task automatic held_pass(job_t job, int count, output bit late_done);
      rpu_packet done;
      int from;
      int done_at;
      int late_at = -1;
      job.tag = next_tag;
      next_tag++;
      pass_cursors();
      from = reply_order.size();
      keep_order = 1;
      u_rsp.ready_percent = 0;
      start_job(job);
      done = done_expect;
      repeat (count)
        void'(status_now(1, 8'h00, 0));
      after_last_write(60);
      void'(status_now(0, 8'h00, 0));
      core_cycles(40);
      u_rsp.ready_percent = 100;
      finish_job(0, 0, 0, done);
      settle("STATUS behind a held JOB_DONE");
      keep_order = 0;

      done_at = done_position(from, job.tag);
      if (done_at < 0)
        fail($sformatf("order: no JOB_DONE of tag %02x among the replies", job.tag));
      // The decoder answers in command order, so the late STATUS gives the last STATUS reply
      for (int i = from; i < reply_order.size(); i++)
        if (reply_order[i].seen[0][63:56] == OP_STATUS_REPLY)
          late_at = i;
      late_done = late_at >= 0 && !reply_order[late_at].seen[1][0];
      if (late_done && late_at < done_at)
        fail($sformatf("order: a STATUS sent after the job ended left before the JOB_DONE of tag %02x, %s (%0d %s)",
                       job.tag, "which waited for the full response path", count, "STATUS ahead"));
    endtask

    // A second JOB over the end of a job: refused with ERROR 2 before the JOB_DONE, or taken after it and run.
    // ARREADY stays low until a STATUS shows which, so that the model can start the second job first.
    task automatic second_job_pass(job_t job, int offset, output bit taken);
      job_t second = job;
      words_t words;
      rpu_packet refusal;
      rpu_packet probe;
      rpu_packet done;
      int from;
      int done_at;
      int refused_at = -1;
      job.tag = next_tag;
      second.tag = next_tag + 8'd1;
      next_tag += 8'd2;
      pass_cursors();
      from = reply_order.size();
      keep_order = 1;
      start_job(job);
      done = done_expect;
      after_last_write(offset);
      u_mem0.stall_reads(100000000);
      u_mem1.stall_reads(100000000);
      words = job_packet(second);
      refusal = error_reply(ERR_JOB_RUNNING, words[0]);
      refusal.maybe = 1;
      send_raw(words, refusal);
      finish_job(0, 0, 0, done);
      probe = status_reply(8'h00, 0, 0, 8'h00, 0);
      send(status_packet(), probe);
      wait_reply(probe, "STATUS after the first JOB_DONE");
      keep_order = 0;

      done_at = done_position(from, job.tag);
      for (int i = from; i < reply_order.size(); i++)
        if (reply_order[i].seen[0][63:48] == {OP_ERROR, ERR_JOB_RUNNING} &&
            reply_order[i].seen[0][15:0] == words[0][63:48])
          refused_at = i;
      taken = probe.seen[0][55:48] == second.tag;
      if (taken) begin
        if (refused_at >= 0)
          fail($sformatf("order: the JOB of tag %02x was refused with ERROR 2 and then ran", second.tag));
        if (!value_of(probe)[0])
          fail($sformatf("order: STATUS names the JOB of tag %02x, whose reads are held, as not running",
                         second.tag));
        foreach (error_expects[i])
          if (error_expects[i] == refusal) begin
            error_expects.delete(i);
            break;
          end
        model.start(second);
        u_mem0.arm();
        u_mem1.arm();
        done_expect = model.job_done();
        job_running = 1;
        u_mem0.stall_reads(0);
        u_mem1.stall_reads(0);
        finish_job();
      end else begin
        if (probe.seen[0][55:48] != job.tag)
          fail($sformatf("order: STATUS after JOB_DONE of tag %02x names tag %02x", job.tag, probe.seen[0][55:48]));
        if (refused_at < 0)
          fail($sformatf("order: the JOB of tag %02x was neither refused nor run", second.tag));
        if (refused_at > done_at)
          fail($sformatf("order: JOB_DONE of tag %02x, then ERROR 2 for the JOB of tag %02x, %0d cycles after last W",
                         job.tag, second.tag, offset));
        u_mem0.stall_reads(0);
        u_mem1.stall_reads(0);
      end
      settle("a second JOB over the end of a job");
    endtask

    // The same job alone, with nothing else on the response path. With B responses 12 cycles after their W,
    // every slice is idle before the last B handshake, and the interface puts the JOB_DONE into the response
    // FIFO 15 core_clk cycles after that handshake. The FIFO's write pointer then reaches the two synchronizer
    // flip-flops, the read side's empty flag and the output register on the first four sched_clk edges after
    // the write, and the monitor takes the header on the fifth. So the header's handshake on the response port
    // comes more than 15 core_clk periods and four sched_clk periods after the last B handshake on either AXI
    // port, and at most one sched_clk period later than that. Returns the delay in ns.
    task automatic done_delay_pass(job_t job, output realtime delay);
      rpu_packet done;
      realtime last_response;
      realtime earliest = 15 * core_period + 4 * SCHED_PERIOD;
      realtime latest = earliest + SCHED_PERIOD;
      job.tag = next_tag;
      next_tag++;
      pass_cursors();
      start_job(job);
      done = done_expect;
      finish_job(0, 0, 0, done);
      last_response = u_mem0.last_response_time > u_mem1.last_response_time ? u_mem0.last_response_time :
                      u_mem1.last_response_time;
      delay = u_rsp.done_time - last_response;
      // Clock edges fall on whole picoseconds, so allow 2 ps
      if (delay <= earliest - 0.002 || delay > latest + 0.002)
        fail($sformatf("order: JOB_DONE of tag %02x reached the response port %0.3f ns after the last B %s",
                       job.tag, delay, $sformatf("handshake, outside %0.3f to %0.3f ns", earliest, latest)));
    endtask

    // Sweep the start of the traffic cycle by cycle over the last B responses, so that the decoder handles one
    // packet in the cycle in which the job completes
    task automatic test_order();
      job_t job = new_job(256, 0, 0, 0);
      int choices [$] = '{5, 22, 70, partitions - 3};
      int radixes [$];
      int straddled = 0;
      int taken_count = 0;
      int refused_count = 0;
      realtime shortest;
      realtime longest;
      memory_quiet(16);
      u_rsp.ready_percent = 100;
      junk_fields = 0;
      u_mem0.b_latency = 12;
      u_mem1.b_latency = 12;
      limited_radixes(job, choices, radixes);
      keys_from(job, radixes);
      load_columns(job);
      model.split_rows(job);

      note("the same job alone 4 times: JOB_DONE after the last B response");
      for (int n = 0; n < 4; n++) begin
        realtime delay;
        done_delay_pass(job, delay);
        shortest = n == 0 || delay < shortest ? delay : shortest;
        longest = n == 0 || delay > longest ? delay : longest;
      end
      note($sformatf("JOB_DONE on the response port %0.3f to %0.3f ns after the last B handshake", shortest,
                     longest));

      note("STATUS back to back from 0 to 39 cycles after the last W of a job");
      for (int offset = 0; offset < 40; offset++) begin
        bit both;
        status_pass(job, offset, both);
        if (both)
          straddled++;
      end
      note($sformatf("%0d of 40 bursts of STATUS read the job running and then done", straddled));

      note("a second JOB from 0 to 39 cycles after the last W of a job");
      for (int offset = 0; offset < 40; offset++) begin
        bit taken;
        second_job_pass(job, offset, taken);
        if (taken)
          taken_count++;
        else
          refused_count++;
      end
      note($sformatf("second JOB refused %0d times and run %0d times", refused_count, taken_count));

      note("STATUS after a JOB_DONE held by a full response path, with 0 to 7 STATUS ahead of it");
      for (int count = 0; count < 8; count++) begin
        bit late_done;
        held_pass(job, count, late_done);
        if (!late_done)
          fail($sformatf("order: the STATUS after the job's end read it running (%0d STATUS ahead)", count));
      end
      if (straddled == 0 || taken_count == 0 || refused_count == 0)
        fail($sformatf("order: the sweep missed the job's end (%0d bursts across it, %0d JOBs refused, %0d run)",
                       straddled, refused_count, taken_count));
      check_job();
    endtask

    // Run

    task automatic run();
      int watchdog_us = 400;

      // Settings
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      if (!$value$plusargs("period_ns=%f", core_period))
        core_period = 0.9375;
      if (!$value$plusargs("partitions=%d", partitions))
        partitions = MAX_PARTITIONS;
      void'($urandom(seed));
      sched_phase = real'($urandom_range(1249)) / 1000.0;
      note($sformatf("seed %0d, core_clk %0.4f ns, sched_clk %0.3f ns with phase %0.3f ns", seed, core_period,
                     SCHED_PERIOD, sched_phase));

      model = new(partitions);
      store = new();
      u_mem0.store = store;
      u_mem1.store = store;
      u_mem0.model = model;
      u_mem1.model = model;

      clocks_enabled = 1;
      fork
        run_matcher();
        begin
          #(watchdog_us * 1us);
          fail($sformatf("watchdog: %s still running after %0d us", test_name, watchdog_us));
        end
      join_none

      // Hold both resets from the start for more than their minimum length
      repeat (24) @(posedge sched_clk);
      if ($urandom_range(1)) begin
        reset_rise(1, 0);
        core_cycles(3);
        reset_rise(0, 1);
      end else begin
        reset_rise(0, 1);
        sched_cycles(3);
        reset_rise(1, 0);
      end
      note("out of reset");

      case (test_name)
        "workload": test_workload();
        "rows32": test_rows32();
        "sorted": test_sorted();
        "ragged": test_ragged();
        "backpressure": test_backpressure();
        "config": begin
          test_config();
          test_slicejob();
          test_order();
        end
        "reset_core": test_reset_core();
        "reset_sched": test_reset_sched();
        "reset_both": test_reset_both();
        "busyclear": test_busyclear();
        "models": test_models();
        "cursors": begin
          test_cursors();
          test_flushbound();
        end
        "flushbound": test_flushbound();
        default: fail($sformatf("unknown test %s", test_name));
      endcase

      settle("end of test");
      if (done_expect != null)
        fail("a JOB_DONE is still expected at the end");
      note($sformatf("%0d jobs, %0d register reads, %0d replies, %0d resets, %0d reset checks", jobs_checked,
                     registers_checked, replies_matched, resets_done, u_reset_check.checks));
      $display("BENCH PASS");
      $finish;
    endtask

  endclass

  rpu_bench bench;

  initial begin
    bench = new();
    bench.run();
  end

endmodule
