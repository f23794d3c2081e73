// SPI slave

module smr_spi_slave (
  input  logic        sck,
  input  logic        sck_n,
  input  logic        rst_frame_n,
  input  logic        rst_chip_sck_n,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_oe,

  input  logic        clk,
  input  logic        rst_n,
  output logic        bus_req,
  output logic        bus_write,
  output logic [14:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata,
  output logic        late_event
);

  logic        req_toggle;
  logic        ack_toggle;
  logic        late_toggle;
  logic        hold_write;
  logic [14:0] hold_addr;
  logic [31:0] hold_wdata;

  // release MISO straight from the pin
  assign spi_miso_oe = ~spi_cs_n;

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
    .read_data      (bus_rdata),
    .late_toggle    (late_toggle)
  );

  smr_spi_bus u_bus (
    .clk         (clk),
    .rst_n       (rst_n),
    .req_toggle  (req_toggle),
    .hold_write  (hold_write),
    .hold_addr   (hold_addr),
    .hold_wdata  (hold_wdata),
    .ack_toggle  (ack_toggle),
    .late_toggle (late_toggle),
    .bus_req     (bus_req),
    .bus_write   (bus_write),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .bus_ack     (bus_ack),
    .late_event  (late_event)
  );

  // check the bus contract
  // Gate the checks through a wire, because lint reads a reset pin in
  // disable iff as a synchronous use of it.
  logic in_reset;

  assign in_reset = !rst_n;

  // The SCK side reads bus_rdata directly when the acknowledge toggle arrives,
  // so the register block may change it only together with bus_ack.
  read_data_held : assert property (
    @(posedge clk) disable iff (in_reset)
    !bus_ack |-> $stable(bus_rdata)
  );

  request_fields_held : assert property (
    @(posedge clk) disable iff (in_reset)
    !bus_req |-> $stable({bus_write, bus_addr, bus_wdata})
  );

endmodule
