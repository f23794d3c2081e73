// L5 I5 code generator step

module smr_code_gen_l5 (
  input  logic        start,
  input  logic [26:0] state,
  input  logic [13:0] chip_count,
  input  logic [12:0] code_init,
  input  logic        half,
  input  logic        carry,
  output logic [1:0]  early,
  output logic [1:0]  prompt,
  output logic [1:0]  late,
  output logic [26:0] state_next,
  output logic [13:0] chip_count_next,
  output logic        epoch
);

  localparam logic [13:0] LAST_CHIP   = 14'd10229;
  localparam logic [12:0] XA_TAPS     = 13'h001B;
  localparam logic [12:0] XB_TAPS     = 13'h16E3;
  localparam logic [12:0] XA_SHORT    = 13'b1111111111101;

  logic        previous;
  logic [12:0] xa;
  logic [12:0] xb;
  logic [13:0] count;
  logic        at_last;
  logic [12:0] xa_step;
  logic [12:0] xa_next;
  logic [12:0] xb_next;
  logic        current;
  logic        following;

  // substitute the start state
  assign previous = start ? 1'b0 : state[26];
  assign xa       = start ? 13'h1FFF : state[25:13];
  assign xb       = start ? code_init : state[12:0];
  assign count    = start ? 14'd0 : chip_count;

  // XA is short-cycled to 8190 chips, and both restart at the period end
  assign at_last = count == LAST_CHIP;
  assign xa_step = (xa == XA_SHORT) ? 13'h1FFF : {^(xa & XA_TAPS), xa[12:1]};
  assign xa_next = at_last ? 13'h1FFF : xa_step;
  assign xb_next = at_last ? code_init : {^(xb & XB_TAPS), xb[12:1]};

  // select early, prompt and late chips
  assign current   = xa[0] ^ xb[0];
  assign following = xa_next[0] ^ xb_next[0];
  assign early  = {1'b1, half ? following : current};
  assign prompt = {1'b1, current};
  assign late   = {1'b1, half ? current : previous};

  // advance at a chip boundary
  assign state_next      = carry ? {current, xa_next, xb_next} : {previous, xa, xb};
  assign chip_count_next = carry ? (at_last ? 14'd0 : count + 14'd1) : count;
  assign epoch           = carry & at_last;

endmodule
