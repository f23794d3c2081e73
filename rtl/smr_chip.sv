// Jamnagar-SMR die with pad ring

module smr_chip (
  input  wire        clk_core,
  input  wire        rst_n,

  input  wire        smp_clk,
  input  wire  [1:0] smp_l1_i,
  input  wire  [1:0] smp_l1_q,
  input  wire  [1:0] smp_l2_i,
  input  wire  [1:0] smp_l2_q,
  input  wire  [1:0] smp_l5_i,
  input  wire  [1:0] smp_l5_q,

  input  wire        spi_sck,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire        irq,
  input  wire        pps,

  input  wire        test_mode,
  input  wire        scan_en,
  input  wire  [3:0] scan_in,
  output wire  [3:0] scan_out,
  output wire        bist_done,
  output wire        bist_fail,
  input  wire        test_spare
);

  logic       core_clk_core;
  logic       core_rst_n;
  logic       core_smp_clk;
  logic [1:0] core_smp_l1_i;
  logic [1:0] core_smp_l1_q;
  logic [1:0] core_smp_l2_i;
  logic [1:0] core_smp_l2_q;
  logic [1:0] core_smp_l5_i;
  logic [1:0] core_smp_l5_q;
  logic       core_spi_sck;
  logic       core_spi_cs_n;
  logic       core_spi_mosi;
  logic       core_spi_miso;
  logic       core_spi_miso_oe;
  logic       core_irq;
  logic       core_pps;
  logic       core_test_mode;
  logic       core_scan_en;
  logic [3:0] core_scan_in;
  logic [3:0] core_scan_out;
  logic       core_bist_done;
  logic       core_bist_fail;
  logic       core_test_spare;

  // south: clock and reset
  sg13g2_IOPadIn u_pad_clk_core (.pad (clk_core), .p2c (core_clk_core));
  sg13g2_IOPadIn u_pad_rst_n    (.pad (rst_n),    .p2c (core_rst_n));

  // west: sample clock and data
  sg13g2_IOPadIn u_pad_smp_clk     (.pad (smp_clk),     .p2c (core_smp_clk));
  sg13g2_IOPadIn u_pad_smp_l1_i_0  (.pad (smp_l1_i[0]), .p2c (core_smp_l1_i[0]));
  sg13g2_IOPadIn u_pad_smp_l1_i_1  (.pad (smp_l1_i[1]), .p2c (core_smp_l1_i[1]));
  sg13g2_IOPadIn u_pad_smp_l1_q_0  (.pad (smp_l1_q[0]), .p2c (core_smp_l1_q[0]));
  sg13g2_IOPadIn u_pad_smp_l1_q_1  (.pad (smp_l1_q[1]), .p2c (core_smp_l1_q[1]));
  sg13g2_IOPadIn u_pad_smp_l2_i_0  (.pad (smp_l2_i[0]), .p2c (core_smp_l2_i[0]));
  sg13g2_IOPadIn u_pad_smp_l2_i_1  (.pad (smp_l2_i[1]), .p2c (core_smp_l2_i[1]));
  sg13g2_IOPadIn u_pad_smp_l2_q_0  (.pad (smp_l2_q[0]), .p2c (core_smp_l2_q[0]));
  sg13g2_IOPadIn u_pad_smp_l2_q_1  (.pad (smp_l2_q[1]), .p2c (core_smp_l2_q[1]));
  sg13g2_IOPadIn u_pad_smp_l5_i_0  (.pad (smp_l5_i[0]), .p2c (core_smp_l5_i[0]));
  sg13g2_IOPadIn u_pad_smp_l5_i_1  (.pad (smp_l5_i[1]), .p2c (core_smp_l5_i[1]));
  sg13g2_IOPadIn u_pad_smp_l5_q_0  (.pad (smp_l5_q[0]), .p2c (core_smp_l5_q[0]));
  sg13g2_IOPadIn u_pad_smp_l5_q_1  (.pad (smp_l5_q[1]), .p2c (core_smp_l5_q[1]));

  // east: host
  sg13g2_IOPadIn          u_pad_spi_sck  (.pad (spi_sck),  .p2c (core_spi_sck));
  sg13g2_IOPadIn          u_pad_spi_cs_n (.pad (spi_cs_n), .p2c (core_spi_cs_n));
  sg13g2_IOPadIn          u_pad_spi_mosi (.pad (spi_mosi), .p2c (core_spi_mosi));
  sg13g2_IOPadTriOut16mA  u_pad_spi_miso (.pad (spi_miso), .c2p (core_spi_miso), .c2p_en (core_spi_miso_oe));
  sg13g2_IOPadOut16mA     u_pad_irq      (.pad (irq),      .c2p (core_irq));
  sg13g2_IOPadIn          u_pad_pps      (.pad (pps),      .p2c (core_pps));

  // north: test
  sg13g2_IOPadIn      u_pad_test_mode  (.pad (test_mode),   .p2c (core_test_mode));
  sg13g2_IOPadIn      u_pad_scan_en    (.pad (scan_en),     .p2c (core_scan_en));
  sg13g2_IOPadIn      u_pad_scan_in_0  (.pad (scan_in[0]),  .p2c (core_scan_in[0]));
  sg13g2_IOPadIn      u_pad_scan_in_1  (.pad (scan_in[1]),  .p2c (core_scan_in[1]));
  sg13g2_IOPadIn      u_pad_scan_in_2  (.pad (scan_in[2]),  .p2c (core_scan_in[2]));
  sg13g2_IOPadIn      u_pad_scan_in_3  (.pad (scan_in[3]),  .p2c (core_scan_in[3]));
  sg13g2_IOPadOut16mA u_pad_scan_out_0 (.pad (scan_out[0]), .c2p (core_scan_out[0]));
  sg13g2_IOPadOut16mA u_pad_scan_out_1 (.pad (scan_out[1]), .c2p (core_scan_out[1]));
  sg13g2_IOPadOut16mA u_pad_scan_out_2 (.pad (scan_out[2]), .c2p (core_scan_out[2]));
  sg13g2_IOPadOut16mA u_pad_scan_out_3 (.pad (scan_out[3]), .c2p (core_scan_out[3]));
  sg13g2_IOPadOut16mA u_pad_bist_done  (.pad (bist_done),   .c2p (core_bist_done));
  sg13g2_IOPadOut16mA u_pad_bist_fail  (.pad (bist_fail),   .c2p (core_bist_fail));
  sg13g2_IOPadIn      u_pad_test_spare (.pad (test_spare),  .p2c (core_test_spare));

  // core supply pads, VDD and VSS pairs
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west   ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west   ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north  ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north  ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_1 ();

  // I/O supply pads
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west   ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west   ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north  ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north  ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south  ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south  ();

  smr_core u_core (
    .clk_core    (core_clk_core),
    .rst_n       (core_rst_n),
    .smp_clk     (core_smp_clk),
    .smp_l1_i    (core_smp_l1_i),
    .smp_l1_q    (core_smp_l1_q),
    .smp_l2_i    (core_smp_l2_i),
    .smp_l2_q    (core_smp_l2_q),
    .smp_l5_i    (core_smp_l5_i),
    .smp_l5_q    (core_smp_l5_q),
    .spi_sck     (core_spi_sck),
    .spi_cs_n    (core_spi_cs_n),
    .spi_mosi    (core_spi_mosi),
    .spi_miso    (core_spi_miso),
    .spi_miso_oe (core_spi_miso_oe),
    .irq         (core_irq),
    .pps         (core_pps),
    .test_mode   (core_test_mode),
    .scan_en     (core_scan_en),
    .scan_in     (core_scan_in),
    .scan_out    (core_scan_out),
    .bist_done   (core_bist_done),
    .bist_fail   (core_bist_fail),
    .test_spare  (core_test_spare)
  );

endmodule
