// MISO quiet before the first data bit

module miso_quiet (
  input logic        sck,
  input logic        rst_frame_n,
  input logic        rst_chip_sck_n,
  input logic        spi_mosi,
  input logic        ack_toggle,
  input logic [31:0] read_data
);

  logic        spi_miso;
  logic        req_toggle;
  logic        hold_write;
  logic [14:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        late_toggle;

  smr_spi_frame u_frame (
    .sck            (sck),
    .sck_n          (!sck),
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

  // start in a frame reset
  logic started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_frame_n);
    end
  end

  // count the SCK rises since the frame reset ended
  logic [4:0] rises;

  always_ff @(posedge sck or negedge rst_frame_n) begin
    if (!rst_frame_n) begin
      rises <= 5'd0;
    end else if (rises != 5'd31) begin
      rises <= rises + 5'd1;
    end
  end

  // MISO keeps its reset value up to the SCK fall after the 24th rise
  always_comb begin
    if (rises < 5'd24 || (rises == 5'd24 && sck)) begin
      assert (!spi_miso);
    end
  end

endmodule
