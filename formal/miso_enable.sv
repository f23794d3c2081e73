// MISO pad enable follows spi_cs_n

module miso_enable (
  input logic       clk_core,
  input logic       rst_n,
  input logic       smp_clk,
  input logic [1:0] smp_l1_i,
  input logic [1:0] smp_l1_q,
  input logic [1:0] smp_l2_i,
  input logic [1:0] smp_l2_q,
  input logic [1:0] smp_l5_i,
  input logic [1:0] smp_l5_q,
  input logic       spi_sck,
  input logic       spi_cs_n,
  input logic       spi_mosi,
  input logic       pps,
  input logic       test_mode,
  input logic       scan_en,
  input logic [3:0] scan_in,
  input logic       test_spare
);

  logic       spi_miso;
  logic       spi_miso_oe;
  logic       irq;
  logic [3:0] scan_out;
  logic       bist_done;
  logic       bist_fail;

  smr_core u_core (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .smp_clk     (smp_clk),
    .smp_l1_i    (smp_l1_i),
    .smp_l1_q    (smp_l1_q),
    .smp_l2_i    (smp_l2_i),
    .smp_l2_q    (smp_l2_q),
    .smp_l5_i    (smp_l5_i),
    .smp_l5_q    (smp_l5_q),
    .spi_sck     (spi_sck),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .spi_miso_oe (spi_miso_oe),
    .irq         (irq),
    .pps         (pps),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .test_spare  (test_spare)
  );

  // in every mode, reset and state
  always_comb begin
    assert (spi_miso_oe == !spi_cs_n);
  end

endmodule
