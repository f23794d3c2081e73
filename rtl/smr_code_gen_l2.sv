// L2 CM code generator step

module smr_code_gen_l2 (
  input  logic        start,
  input  logic [27:0] state,
  input  logic [13:0] chip_count,
  input  logic [26:0] code_init,
  input  logic        half,
  input  logic        carry,
  output logic [1:0]  early,
  output logic [1:0]  prompt,
  output logic [1:0]  late,
  output logic [27:0] state_next,
  output logic [13:0] chip_count_next,
  output logic        epoch
);

  localparam logic [13:0] LAST_CHIP = 14'd10229;
  localparam logic [26:0] CM_TAPS   = 27'h494953C;

  logic        cl_slot;
  logic [26:0] cm;
  logic [13:0] count;
  logic        at_last;
  logic [26:0] cm_next;

  // substitute the start state
  assign cl_slot = start ? 1'b0 : state[27];
  assign cm      = start ? code_init : state[26:0];
  assign count   = start ? 14'd0 : chip_count;

  // step the modular register, or restart after the last CL slot
  assign at_last = (count == LAST_CHIP) & cl_slot;
  assign cm_next = at_last ? code_init : ({1'b0, cm[26:1]} ^ (CM_TAPS & {27{cm[0]}}));

  // place CM chips in even slots and zeros in CL slots
  assign early  = cl_slot ? {half, cm_next[0]} : {~half, cm[0]};
  assign prompt = {~cl_slot, cm[0]};
  assign late   = cl_slot ? {~half, cm[0]} : {half, cm[0]};

  // advance at a slot boundary
  always_comb begin
    state_next      = {cl_slot, cm};
    chip_count_next = count;
    if (carry && !cl_slot) begin
      state_next = {1'b1, cm};
    end
    if (carry && cl_slot) begin
      state_next      = {1'b0, cm_next};
      chip_count_next = at_last ? 14'd0 : count + 14'd1;
    end
  end

  assign epoch = carry & at_last;

endmodule
