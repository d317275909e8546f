// Response stream monitor

module rpu_rsp_monitor
  import rpu_ref_pkg::*;
(
  input  logic        clk,
  input  logic        sched_rst_n,
  input  logic        core_rst_n,
  input  logic        valid,
  output logic        ready,
  input  logic [63:0] data,
  input  logic        last
);

  timeunit 1ns;
  timeprecision 1ps;

  rpu_packet       packets [$];
  word_t           words [$];
  int              ready_percent = 100;
  bit              hold = 0;
  bit              hold_after_header = 0;
  int unsigned     core_reset_ends = 0;
  int unsigned     open_reset_ends = 0;
  longint unsigned words_taken = 0;
  int unsigned     cut_packets = 0;
  int unsigned     abandoned_packets = 0;
  realtime         done_time = 0;

  // Previous cycle, for the hold rule
  bit              waiting = 0;
  logic [63:0]     data_held;
  logic            last_held;

  always @(posedge core_rst_n)
    core_reset_ends++;

  function automatic void finish_packet(bit cut);
    rpu_packet packet = new("seen");
    packet.seen = words;
    packet.cut = cut;
    packets.push_back(packet);
    words.delete();
  endfunction

  function automatic void take(word_t word, bit last_word);
    int length;
    words_taken++;

    // A packet that a core reset cut must be closed by ERROR 4 first
    if (words.size() > 0 && core_reset_ends != open_reset_ends) begin
      if (!(word[63:56] == OP_ERROR && word[55:48] == ERR_CUT && last_word))
        fail($sformatf("response packet %016x cut by a core reset continued with %016x last %0d",
                       words[0], word, last_word));
      words.push_back(word);
      cut_packets++;
      finish_packet(1);
      return;
    end

    if (words.size() == 0) begin
      if (word[63:56] == OP_JOB_DONE)
        done_time = $realtime;
      if (reply_length(word[63:56]) == 0)
        fail($sformatf("response header %016x has an unknown opcode", word));
      if (word[63:56] == OP_ERROR && word[55:48] == ERR_CUT)
        fail($sformatf("ERROR 4 %016x with no response packet open", word));
    end
    words.push_back(word);
    open_reset_ends = core_reset_ends;
    length = reply_length(words[0][63:56]);
    if (words.size() == length) begin
      if (!last_word)
        fail($sformatf("response %016x lacks rsp_last on word %0d", words[0], length - 1));
      finish_packet(0);
    end else if (last_word) begin
      fail($sformatf("response %016x has rsp_last on word %0d of %0d", words[0], words.size() - 1, length));
    end
  endfunction

  always @(posedge clk) begin
    if (!sched_rst_n) begin
      if (words.size() > 0)
        abandoned_packets++;
      words.delete();
      waiting = 0;
    end else begin
      if (waiting && core_rst_n && !(valid && data == data_held && last == last_held))
        fail("rsp_valid fell or the response word changed before rsp_ready");
      if (valid && ready)
        take(data, last);
      waiting = valid && !ready && core_rst_n;
      data_held = data;
      last_held = last;
    end

    if (hold || (hold_after_header && words.size() > 0))
      ready <= 1'b0;
    else
      ready <= ready_percent >= 100 || int'($urandom_range(99)) < ready_percent;
  end

  initial
    ready = 1'b0;

endmodule
