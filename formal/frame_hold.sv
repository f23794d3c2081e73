// SCK-side registers still while the frame logic is held

module frame_hold (
  input logic        clk_core,
  input logic        smp_clk,
  input logic        spi_sck,
  input logic        rst_n,
  input logic        spi_cs_n,
  input logic        spi_mosi,
  input logic        smp_hold,
  input logic        ack_toggle,
  input logic [31:0] read_data
);

  logic        clk;
  logic        smp_clk_int;
  logic        sck;
  logic        sck_n;
  logic        rst_core_n;
  logic        rst_smp_n;
  logic        rst_frame_n;
  logic        rst_chip_sck_n;
  logic        spi_miso;
  logic        req_toggle;
  logic        hold_write;
  logic [14:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        late_toggle;

  // functional mode, as in the crossing's modes
  smr_clock_reset u_clock_reset (
    .clk_core_in    (clk_core),
    .smp_clk_in     (smp_clk),
    .spi_sck_in     (spi_sck),
    .rst_n_in       (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .spi_cs_n       (spi_cs_n),
    .smp_hold       (smp_hold),
    .clk_core       (clk),
    .smp_clk        (smp_clk_int),
    .spi_sck        (sck),
    .spi_sck_n      (sck_n),
    .rst_core_n     (rst_core_n),
    .rst_smp_n      (rst_smp_n),
    .rst_frame_n    (rst_frame_n),
    .rst_chip_sck_n (rst_chip_sck_n)
  );

  smr_spi_frame u_frame (
    .sck            (sck),
    .sck_n          (sck_n),
    .rst_frame_n    (rst_frame_n),
    .rst_chip_sck_n (rst_chip_sck_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .req_toggle     (req_toggle),
    .hold_write     (hold_write),
    .hold_addr      (hold_addr),
    .hold_wdata     (hold_wdata),
    .ack_toggle     (ack_toggle),
    .read_data      (read_data),
    .late_toggle    (late_toggle)
  );

  // start in a chip reset
  logic started = 1'b0;

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // remember the last step
  logic [49:0] state;
  logic [49:0] last_state;
  logic        last_cs_n;
  logic        last_held;
  logic        last_unarmed;
  logic        unarmed;

  assign state = {req_toggle, late_toggle, hold_write, hold_addr, hold_wdata};

  // no spi_cs_n fall since rst_n was last low
  assign unarmed = !rst_n || (last_unarmed && !(last_cs_n && !spi_cs_n));

  always @($global_clock) begin
    started      <= 1'b1;
    last_state   <= state;
    last_cs_n    <= spi_cs_n;
    last_held    <= !rst_frame_n;
    last_unarmed <= unarmed;
  end

  // frame logic held from the chip reset to the next spi_cs_n fall
  always_comb begin
    if (unarmed) begin
      assert (!rst_frame_n);
    end
  end

  // no hold register or toggle loads while the frame logic is held,
  // also at an SCK edge that meets the end of the chip reset
  always_comb begin
    if (started && last_held && rst_n) begin
      assert (state == last_state);
    end
  end

endmodule
