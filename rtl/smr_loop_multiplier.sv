// Loop engine multiplier

module smr_loop_multiplier (
  input  logic               clk,
  input  logic signed [25:0] operand_a,
  input  logic [24:0]        operand_b,
  input  logic [3:0]         shift,
  output logic signed [55:0] scaled
);

  // register the operands
  logic signed [25:0] held_a;
  logic [24:0]        held_b;
  logic [3:0]         held_shift;

  always_ff @(posedge clk) begin
    held_a <= operand_a;
    held_b <= operand_b;
    held_shift <= shift;
  end

  // split the second operand so each half is a short array
  logic signed [38:0] partial_low;
  logic signed [37:0] partial_high;
  logic [3:0]         partial_shift;

  always_ff @(posedge clk) begin
    partial_low <= held_a * $signed({1'b0, held_b[12:0]});
    partial_high <= held_a * $signed({1'b0, held_b[24:13]});
    partial_shift <= held_shift;
  end

  // add the halves and scale by 2^(8 - shift), flooring
  logic signed [50:0] product;
  logic signed [58:0] widened;

  always_comb begin
    product = 51'(partial_low) + (51'(partial_high) <<< 13);
    widened = 59'(product) <<< 8;
  end

  always_ff @(posedge clk) begin
    scaled <= 56'(widened >>> partial_shift);
  end

endmodule
