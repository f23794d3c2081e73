// Loop engine quotient of 8 bits

module smr_loop_divider (
  input  logic        clk,
  input  logic        load,
  input  logic [43:0] dividend,
  input  logic        step,
  input  logic [35:0] divisor,
  output logic [7:0]  quotient
);

  // The remainder moves left past a divisor fixed at bit 7. The callers keep
  // the quotient below 256, so the remainder stays below divisor x 2^8.
  logic [43:0] remainder;

  // two restoring steps a cycle
  logic [37:0] high_difference;
  logic        bit_high;
  logic [43:0] mid_remainder;
  logic [37:0] low_difference;
  logic        bit_low;
  logic [43:0] last_remainder;

  always_comb begin
    high_difference = {1'b0, remainder[43:7]} - {2'b0, divisor};
    bit_high = !high_difference[37];
    mid_remainder = (bit_high ? {high_difference[36:0], remainder[6:0]} : remainder) << 1;
    low_difference = {1'b0, mid_remainder[43:7]} - {2'b0, divisor};
    bit_low = !low_difference[37];
    last_remainder = (bit_low ? {low_difference[36:0], mid_remainder[6:0]} : mid_remainder) << 1;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      remainder <= dividend;
    end else if (step) begin
      remainder <= last_remainder;
      quotient <= {quotient[5:0], bit_high, bit_low};
    end
  end

endmodule
