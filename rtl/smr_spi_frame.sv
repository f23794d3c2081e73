// SPI frame logic on SCK

module smr_spi_frame (
  input  logic        sck,
  input  logic        sck_n,
  input  logic        rst_frame_n,
  input  logic        rst_chip_sck_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        req_toggle,
  output logic        hold_write,
  output logic [14:0] hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] read_data,
  output logic        late_toggle
);

  localparam logic [31:0] LATE_WORD = 32'hBAD0_5EAD;

  localparam logic [1:0] PHASE_COMMAND = 2'd0;
  localparam logic [1:0] PHASE_DUMMY   = 2'd1;
  localparam logic [1:0] PHASE_WORD    = 2'd2;

  logic [1:0]  phase;
  logic [4:0]  bit_index;
  logic [30:0] shift_in;
  logic [31:0] shift_out;
  logic        frame_read;
  logic [14:0] word_addr;
  logic        issued;
  logic        late_shifting;
  logic        ack_synced;

  // bring the acknowledge into the SCK domain
  smr_sync u_ack_sync (
    .clk   (sck),
    .rst_n (rst_chip_sck_n),
    .d     (ack_toggle),
    .q     (ack_synced)
  );

  // decode the bit position
  logic        command_end;
  logic        dummy_end;
  logic        word_end;
  logic        word_due;
  logic        command_read;
  logic [14:0] command_addr;
  logic [14:0] next_addr;

  assign command_end  = (phase == PHASE_COMMAND) && (bit_index == 5'd15);
  assign dummy_end    = (phase == PHASE_DUMMY) && (bit_index == 5'd7);
  assign word_end     = (phase == PHASE_WORD) && (bit_index == 5'd31);
  assign word_due     = dummy_end || (word_end && frame_read);
  assign command_read = shift_in[14];
  assign command_addr = {shift_in[13:0], spi_mosi};
  assign next_addr    = word_addr + 15'd1;

  // decide on requests
  // A request is issued only when the previous one has been acknowledged, so the
  // two toggles never differ by more than one and the hold register stays still
  // while the core reads it.
  logic pending;
  logic first_issue;
  logic read_issue;
  logic write_issue;
  logic issue;
  logic word_ready;
  logic word_late;
  logic write_drop;

  assign pending     = req_toggle ^ ack_synced;
  assign first_issue = command_end && command_read && !pending;
  assign read_issue  = frame_read && !pending && (word_due || !issued);
  assign write_issue = word_end && !frame_read && !pending;
  assign issue       = first_issue || read_issue || write_issue;
  assign word_ready  = issued && !pending;
  assign word_late   = word_due && !word_ready;
  assign write_drop  = word_end && !frame_read && pending;

  // count bits and phases
  always_ff @(posedge sck or negedge rst_frame_n) begin
    if (!rst_frame_n) begin
      phase      <= PHASE_COMMAND;
      bit_index  <= 5'd0;
      frame_read <= 1'b0;
    end else begin
      if (command_end || dummy_end) begin
        bit_index <= 5'd0;
      end else begin
        bit_index <= bit_index + 5'd1;
      end

      if (command_end) begin
        phase      <= command_read ? PHASE_DUMMY : PHASE_WORD;
        frame_read <= command_read;
      end else if (dummy_end) begin
        phase <= PHASE_WORD;
      end
    end
  end

  // shift data and step the address
  // A late word is reported at the next rise, once the host has clocked its
  // first bit, so a burst that ends on a due edge raises no false report.
  always_ff @(posedge sck or negedge rst_frame_n) begin
    if (!rst_frame_n) begin
      shift_in      <= '0;
      shift_out     <= '0;
      word_addr     <= '0;
      issued        <= 1'b0;
      late_shifting <= 1'b0;
    end else begin
      shift_in      <= {shift_in[29:0], spi_mosi};
      late_shifting <= word_late;

      if (word_due) begin
        shift_out <= word_ready ? read_data : LATE_WORD;
      end else begin
        shift_out <= {shift_out[30:0], 1'b0};
      end

      if (command_end) begin
        word_addr <= command_addr;
      end else if (dummy_end || word_end) begin
        word_addr <= next_addr;
      end

      if (command_end || word_due) begin
        issued <= issue;
      end else if (issue) begin
        issued <= 1'b1;
      end
    end
  end

  // load the hold register with each request
  // These flops see only the chip reset, so a frame reset that follows the last
  // SCK rise by 5 ns cannot clear a word that the core has not yet taken.
  logic [14:0] request_addr;

  always_comb begin
    if (command_end) begin
      request_addr = command_addr;
    end else if (word_due) begin
      request_addr = next_addr;
    end else begin
      request_addr = word_addr;
    end
  end

  always_ff @(posedge sck or negedge rst_chip_sck_n) begin
    if (!rst_chip_sck_n) begin
      req_toggle  <= 1'b0;
      late_toggle <= 1'b0;
      hold_write  <= 1'b0;
      hold_addr   <= '0;
      hold_wdata  <= '0;
    end else begin
      if (issue) begin
        req_toggle <= ~req_toggle;
        hold_write <= write_issue;
        hold_addr  <= request_addr;
        hold_wdata <= {shift_in, spi_mosi};
      end

      if (late_shifting || write_drop) begin
        late_toggle <= ~late_toggle;
      end
    end
  end

  // drive MISO from the falling edge
  always_ff @(posedge sck_n or negedge rst_frame_n) begin
    if (!rst_frame_n) begin
      spi_miso <= 1'b0;
    end else begin
      spi_miso <= shift_out[31];
    end
  end

  // check the handshake
  // Gate the checks through a wire, because lint reads a reset pin in
  // disable iff as a synchronous use of it.
  logic in_chip_reset;

  assign in_chip_reset = !rst_chip_sck_n;

  request_only_when_answered : assert property (
    @(posedge sck) disable iff (in_chip_reset)
    issue |-> !pending
  );

endmodule
