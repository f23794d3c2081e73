// SPI request side on the core clock

module smr_spi_bus (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req_toggle,
  input  logic        hold_write,
  input  logic [14:0] hold_addr,
  input  logic [31:0] hold_wdata,
  output logic        ack_toggle,
  input  logic        late_toggle,

  output logic        bus_req,
  output logic        bus_write,
  output logic [14:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  output logic        late_event
);

  logic req_synced;
  logic req_taken;
  logic late_synced;
  logic late_seen;
  logic new_request;

  // synchronize the toggles
  smr_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_synced)
  );

  smr_sync u_late_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (late_toggle),
    .q     (late_synced)
  );

  assign new_request = req_synced ^ req_taken;
  assign late_event  = late_synced ^ late_seen;

  // take the hold register once the request toggle is seen
  // The hold register was loaded with the toggle and stays still until this
  // side acknowledges, so it is sampled here without a synchronizer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_taken  <= 1'b0;
      late_seen  <= 1'b0;
      bus_req    <= 1'b0;
      bus_write  <= 1'b0;
      bus_addr   <= '0;
      bus_wdata  <= '0;
      ack_toggle <= 1'b0;
    end else begin
      req_taken <= req_synced;
      late_seen <= late_synced;
      bus_req   <= new_request;

      if (new_request) begin
        bus_write <= hold_write;
        bus_addr  <= hold_addr;
        bus_wdata <= hold_wdata;
      end

      if (bus_ack) begin
        ack_toggle <= ~ack_toggle;
      end
    end
  end

  // check the handshake
  // Gate the checks through a wire, because lint reads a reset pin in
  // disable iff as a synchronous use of it.
  logic in_reset;
  logic busy;

  assign in_reset = !rst_n;
  assign busy     = req_taken ^ ack_toggle;

  request_only_when_idle : assert property (
    @(posedge clk) disable iff (in_reset)
    new_request |-> !busy
  );

  ack_only_when_busy : assert property (
    @(posedge clk) disable iff (in_reset)
    bus_ack |-> busy && !bus_req
  );

endmodule
