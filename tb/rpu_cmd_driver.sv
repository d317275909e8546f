// Command stream driver

module rpu_cmd_driver
  import rpu_ref_pkg::*;
(
  input  logic        clk,
  output logic        valid,
  input  logic        ready,
  output logic [63:0] data,
  output logic        last
);

  timeunit 1ns;
  timeprecision 1ps;

  bit [64:0]       queue [$];
  int              gap_percent = 0;
  bit              open = 0;
  longint unsigned queued_total = 0;
  longint unsigned taken_total = 0;
  realtime         last_taken_time = 0;

  function automatic void send(words_t words);
    foreach (words[i])
      queue.push_back({i == words.size() - 1, words[i]});
    queued_total += words.size();
  endfunction

  function automatic void send_word(word_t word, bit last_word);
    queue.push_back({last_word, word});
    queued_total++;
  endfunction

  // Forget every word not yet taken, counting it as gone
  function automatic void abandon();
    taken_total += queue.size();
    queue.delete();
    open = 0;
  endfunction

  // Skip the rest of a packet that a reset left open
  function automatic void skip_open_packet();
    if (!open)
      return;
    while (queue.size() > 0) begin
      bit [64:0] entry = queue.pop_front();
      taken_total++;
      if (entry[64])
        break;
    end
    open = 0;
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && !valid;
  endfunction

  always @(posedge clk) begin
    if (valid && ready) begin
      void'(queue.pop_front());
      taken_total++;
      open = !last;
      last_taken_time = $realtime;
    end

    // Hold a presented word until it is taken
    if (queue.size() == 0)
      valid <= 1'b0;
    else if (!(valid && !ready) && gap_percent > 0 && int'($urandom_range(99)) < gap_percent)
      valid <= 1'b0;
    else begin
      valid <= 1'b1;
      last <= queue[0][64];
      data <= queue[0][63:0];
    end
  end

  initial begin
    valid = 1'b0;
    last = 1'b0;
    data = '0;
  end

endmodule
