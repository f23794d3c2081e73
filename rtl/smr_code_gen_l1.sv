// L1 C/A code generator step

module smr_code_gen_l1 (
  input  logic        start,
  input  logic [20:0] state,
  input  logic [13:0] chip_count,
  input  logic [9:0]  code_init,
  input  logic        half,
  input  logic        carry,
  output logic [1:0]  early,
  output logic [1:0]  prompt,
  output logic [1:0]  late,
  output logic [20:0] state_next,
  output logic [13:0] chip_count_next,
  output logic        epoch
);

  localparam logic [13:0] LAST_CHIP = 14'd1022;
  localparam logic [9:0]  G1_TAPS   = 10'h204;
  localparam logic [9:0]  G2_TAPS   = 10'h3A6;

  logic        previous;
  logic [9:0]  g1;
  logic [9:0]  g2;
  logic [13:0] count;
  logic        at_last;
  logic [9:0]  g1_next;
  logic [9:0]  g2_next;
  logic        current;
  logic        following;

  // substitute the start state
  assign previous = start ? 1'b0 : state[20];
  assign g1       = start ? 10'h3FF : state[19:10];
  assign g2       = start ? code_init : state[9:0];
  assign count    = start ? 14'd0 : chip_count;

  // step both registers, or restart at the period end
  assign at_last = count == LAST_CHIP;
  assign g1_next = at_last ? 10'h3FF : {g1[8:0], ^(g1 & G1_TAPS)};
  assign g2_next = at_last ? code_init : {g2[8:0], ^(g2 & G2_TAPS)};

  // select early, prompt and late chips
  assign current   = g1[9] ^ g2[9];
  assign following = g1_next[9] ^ g2_next[9];
  assign early  = {1'b1, half ? following : current};
  assign prompt = {1'b1, current};
  assign late   = {1'b1, half ? current : previous};

  // advance at a chip boundary
  assign state_next      = carry ? {current, g1_next, g2_next} : {previous, g1, g2};
  assign chip_count_next = carry ? (at_last ? 14'd0 : count + 14'd1) : count;
  assign epoch           = carry & at_last;

endmodule
