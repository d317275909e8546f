// Four-way round-robin arbiter

module rpu_round_robin (
  input  logic [3:0] request,
  input  logic [1:0] pointer,
  output logic [3:0] grant,
  output logic [1:0] grant_index
);

  logic [3:0] upper;
  logic [3:0] candidates;

  // Prefer requests at or above the pointer
  assign upper = request & (4'b1111 << pointer);
  assign candidates = (|upper) ? upper : request;

  // Take the lowest candidate
  assign grant = candidates & ~(candidates - 4'd1);
  assign grant_index = {grant[3] | grant[2], grant[3] | grant[1]};

endmodule
