// Clocks and resets

module smr_clock_reset (
  input  logic clk_core_in,
  input  logic smp_clk_in,
  input  logic spi_sck_in,
  input  logic rst_n_in,
  input  logic test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // test_mode alone selects every bypass, so scan_en is not needed here
  input  logic scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic spi_cs_n,
  input  logic smp_hold,
  output logic clk_core,
  output logic smp_clk,
  output logic spi_sck,
  output logic spi_sck_n,
  output logic rst_core_n,
  output logic rst_smp_n,
  output logic rst_frame_n,
  output logic rst_chip_sck_n
);

  // pass the core clock, the layout adds its root buffer
  assign clk_core = clk_core_in;

  // switch the sample and SCK domains onto the core clock for scan
  smr_clock_mux u_sample_clock_mux (
    .clk0    (smp_clk_in),
    .clk1    (clk_core_in),
    .select  (test_mode),
    .clk_out (smp_clk)
  );

  smr_clock_mux u_sck_mux (
    .clk0    (spi_sck_in),
    .clk1    (clk_core_in),
    .select  (test_mode),
    .clk_out (spi_sck)
  );

  // invert SCK for the MISO register
  assign spi_sck_n = ~spi_sck;

  // core reset
  smr_reset_sync u_core_reset (
    .clk       (clk_core_in),
    .rst_n_in  (rst_n_in),
    .test_mode (test_mode),
    .rst_n     (rst_core_n)
  );

  // sample reset, also held by the core's sample hold
  // smp_hold is a core register output. In test mode it is masked, so the
  // scan shift through the register block never resets the sample domain.
  logic sample_reset_in_n;

  assign sample_reset_in_n = rst_n_in & (test_mode | ~smp_hold);

  smr_reset_sync u_sample_reset (
    .clk       (smp_clk),
    .rst_n_in  (sample_reset_in_n),
    .test_mode (test_mode),
    .rst_n     (rst_smp_n)
  );

  // arm the frame logic on the first spi_cs_n fall after a chip reset
  // The SCK domain has no clock between frames, so the falling edge of
  // spi_cs_n clocks this flop, and a frame cut by a chip reset stays
  // held until spi_cs_n has risen and fallen again.
  logic cs_active;
  logic frame_clock;
  logic frame_armed;

  assign cs_active = ~spi_cs_n;

  smr_clock_mux u_frame_clock_mux (
    .clk0    (cs_active),
    .clk1    (clk_core_in),
    .select  (test_mode),
    .clk_out (frame_clock)
  );

  always_ff @(posedge frame_clock or negedge rst_n_in) begin
    if (!rst_n_in) begin
      frame_armed <= 1'b0;
    end else begin
      frame_armed <= 1'b1;
    end
  end

  // hold the frame logic while spi_cs_n is high
  assign rst_frame_n = test_mode ? rst_n_in : (frame_armed & cs_active);

  // chip reset of the SCK-domain hold register and toggles
  assign rst_chip_sck_n = rst_n_in;

endmodule
