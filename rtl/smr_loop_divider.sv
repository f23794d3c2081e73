// Loop engine quotient of 8 bits

module smr_loop_divider #(
  parameter int WIDTH = 44
) (
  input  logic             clk,
  input  logic             load,
  input  logic [WIDTH-1:0] dividend,
  input  logic [WIDTH-1:0] divisor,
  output logic [7:0]       quotient
);

  logic [WIDTH-1:0] remainder;
  logic [WIDTH-1:0] shifted;

  // two restoring steps a cycle, starting on the loaded operands
  logic [WIDTH-1:0] step_remainder;
  logic [WIDTH-1:0] step_shifted;
  logic [WIDTH-1:0] mid_remainder;
  logic [WIDTH-1:0] last_remainder;
  logic             bit_high;
  logic             bit_low;

  always_comb begin
    if (load) begin
      step_remainder = dividend;
      step_shifted = divisor << 7;
    end else begin
      step_remainder = remainder;
      step_shifted = shifted;
    end

    bit_high = step_remainder >= step_shifted;
    mid_remainder = bit_high ? step_remainder - step_shifted : step_remainder;
    bit_low = mid_remainder >= (step_shifted >> 1);
    last_remainder = bit_low ? mid_remainder - (step_shifted >> 1) : mid_remainder;
  end

  always_ff @(posedge clk) begin
    remainder <= last_remainder;
    shifted <= step_shifted >> 2;
    quotient <= {quotient[5:0], bit_high, bit_low};
  end

endmodule
