// Carrier wipe-off of one sample

module smr_corr_wipeoff (
  input  logic [3:0]        sample,
  input  logic [2:0]        phase,
  output logic signed [4:0] i_wiped,
  output logic signed [4:0] q_wiped
);

  localparam logic signed [4:0] COSINE [8] = '{5'sd2, 5'sd1, -5'sd1, -5'sd2, -5'sd2, -5'sd1, 5'sd1, 5'sd2};
  localparam logic signed [4:0] SINE [8]   = '{5'sd1, 5'sd2, 5'sd2, 5'sd1, -5'sd1, -5'sd2, -5'sd2, -5'sd1};

  logic signed [4:0] i_value;
  logic signed [4:0] q_value;
  logic signed [4:0] cosine;
  logic signed [4:0] sine;

  // decode sign and magnitude to +1, +3, -1, -3
  assign i_value = {{3{sample[3]}}, sample[2] ^ sample[3], 1'b1};
  assign q_value = {{3{sample[1]}}, sample[0] ^ sample[1], 1'b1};

  // look up cosine and sine at the middle of each 45 degree step
  assign cosine = COSINE[phase];
  assign sine   = SINE[phase];

  // rotate by minus the carrier phase, within -9 to +9
  assign i_wiped = i_value * cosine + q_value * sine;
  assign q_wiped = q_value * cosine - i_value * sine;

endmodule
