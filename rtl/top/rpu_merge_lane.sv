// Write merge lane

module rpu_merge_lane #(
  parameter int WIDTH = 72,
  // Polarity of the pick passed on from the slice east of this one, and of
  // this lane's own pick: 1 for active low
  parameter bit PASS_LOW = 1'b0,
  parameter bit PICK_LOW = 1'b1
) (
  input  logic                  clk,
  input  logic [1:0]            select_next,
  input  logic [1:0][WIDTH-1:0] line,
  input  logic [WIDTH-1:0]      pass,
  output logic [WIDTH-1:0]      pick
);

  logic [1:0]       select_q;
  logic [WIDTH-1:0] pass_high;
  logic [WIDTH-1:0] joined;

  // Hold the lane's own copy of the slice's line select
  always_ff @(posedge clk) begin
    select_q <= select_next;
  end

  // Pick the selected line of the slice, if any, and join it to the pick
  // passed on from the east. The polarities alternate along the chain, so
  // that each join maps to one AND-OR gate without inverters.
  assign pass_high = PASS_LOW ? ~pass : pass;
  assign joined = (line[0] & {WIDTH{select_q[0]}}) | (line[1] & {WIDTH{select_q[1]}}) | pass_high;
  assign pick = PICK_LOW ? ~joined : joined;

endmodule
