// Loop engine multiplier

module smr_loop_multiplier (
  input  logic               clk,
  input  logic signed [25:0] operand_a,
  input  logic signed [25:0] operand_b,
  output logic signed [51:0] product
);

  // split the second operand so each stage is half a multiplier
  logic signed [38:0] partial_low;
  logic signed [38:0] partial_high;

  always_ff @(posedge clk) begin
    partial_low <= operand_a * $signed({1'b0, operand_b[12:0]});
    partial_high <= operand_a * $signed(operand_b[25:13]);
  end

  always_ff @(posedge clk) begin
    product <= 52'(partial_low) + (52'(partial_high) <<< 13);
  end

endmodule
