// Reset synchronizer with test bypass

module smr_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n
);

  logic released;

  // assert at once, release on the second clock edge
  smr_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n_in),
    .d     (1'b1),
    .q     (released)
  );

  // pass the pin straight through in test mode
  assign rst_n = test_mode ? rst_n_in : released;

endmodule
