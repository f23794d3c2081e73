// Clock multiplexer wrapper

module smr_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  // Keep one kit cell here, so the constraints can find it by name and
  // synthesis never merges it into the logic around it.
  sg13g2_mux2_1 u_cell (
    .A0 (clk0),
    .A1 (clk1),
    .S  (select),
    .X  (clk_out)
  );

endmodule
