// Register block

module smr_regs #(
  parameter int NUM_CHANNELS = 6
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bus_req,
  input  logic        bus_write,
  input  logic [14:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic [31:0] bus_rdata,
  input  logic        spi_late_event,

  output logic        rx_reset_bit,
  output logic        smp_reset_bit,
  input  logic        rx_reset,
  output logic        loop_open,
  output logic        aiding_en,
  output logic        test_window_en,
  output logic [11:0] dump_samples,
  output logic [7:0]  record_dumps,
  output logic [11:0] window_records,
  output logic [31:0] if_word [smr_pkg::NUM_BANDS],
  output logic [31:0] loop_config0,
  output logic [31:0] loop_config1,
  output logic        capture_en,
  output logic [1:0]  capture_band,
  output logic [2:0]  capture_channel,
  output logic        record_en,
  output logic        buffer_release,

  output logic        setup_we [smr_pkg::NUM_BANDS],
  output logic [2:0]  setup_channel,
  output logic [2:0]  setup_field,
  output logic [31:0] setup_wdata,
  output logic [2:0]  setup_rd_channel,
  output logic [2:0]  setup_rd_field,
  input  logic [31:0] setup_rdata [smr_pkg::NUM_BANDS],

  input  logic [31:0] sample_count,
  input  logic        engine_busy,
  input  logic        pps_edge,
  input  logic        fifo_overflow [smr_pkg::NUM_BANDS],
  input  logic [NUM_CHANNELS-1:0] dump_overrun [smr_pkg::NUM_BANDS],
  output logic [NUM_CHANNELS-1:0] overrun_clear [smr_pkg::NUM_BANDS],
  input  logic [NUM_CHANNELS-1:0] lock_flags [smr_pkg::NUM_BANDS],
  input  logic [NUM_CHANNELS-1:0] fade_flags [smr_pkg::NUM_BANDS],
  input  logic [7:0]  fade_switch_last,
  input  logic [7:0]  fade_switch_max,
  input  logic        window_done,
  input  logic [15:0] window_count,

  input  logic        buffer_host_index,
  input  logic        buffer_host_held,
  input  logic [9:0]  buffer_fill,
  input  logic [15:0] records_dropped,
  input  logic        buffer_swap_event,
  input  logic        record_drop_event,
  output logic        hb_read_req [2],
  input  logic        hb_read_gnt [2],
  output logic [8:0]  hb_read_addr,
  input  logic [31:0] hb_rdata [2],

  output logic        bist_start,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [6:0]  bist_macro_fail,
  input  logic [15:0] bist_cycles,
  input  logic        test_spare,
  output logic        irq
);

  import smr_pkg::*;

  // set the loop configuration reset words
  localparam logic [31:0] LOOP_CONFIG0_RESET = 32'h0838_2840;
  localparam logic [31:0] LOOP_CONFIG1_RESET = 32'h000C_7050;

  // set the test window floors and reset value
  localparam logic [11:0] DUMP_SAMPLES_FLOOR   = 12'd64;
  localparam logic [7:0]  RECORD_DUMPS_FLOOR   = 8'd1;
  localparam logic [11:0] WINDOW_RECORDS_FLOOR = 12'd8;
  localparam logic [31:0] TEST_WINDOW_RESET    = 32'hBB81_4040;

  localparam int BITS_PER_BAND = 8;

  // decode the address
  logic       setup_space;
  logic       setup_mapped;
  logic [1:0] setup_band;
  logic       setup_writable;
  logic       buffer_space;
  logic       buffer_index;

  assign setup_space    = bus_addr[14:8] == REG_CHANNEL_BASE[14:8];
  assign setup_band     = bus_addr[7:6];
  assign setup_mapped   = setup_space && (setup_band < 2'(NUM_BANDS)) && (32'(bus_addr[5:3]) < NUM_CHANNELS);
  assign setup_writable = 32'(bus_addr[2:0]) <= FIELD_START;
  assign buffer_space   = bus_addr[14:10] == REG_BUFFER0_BASE[14:10];
  assign buffer_index   = bus_addr[9];

  // drive set-up and buffer addresses
  // The bus fields hold still until the next request, so they drive the
  // engines and the buffer wrappers directly.
  assign setup_channel    = bus_addr[5:3];
  assign setup_field      = bus_addr[2:0];
  assign setup_wdata      = bus_wdata;
  assign setup_rd_channel = bus_addr[5:3];
  assign setup_rd_field   = bus_addr[2:0];
  assign hb_read_addr     = bus_addr[8:0];

  // classify the access
  logic register_write;
  logic setup_read_start;
  logic buffer_read_start;
  logic buffer_read_blocked;
  logic direct_answer;

  assign register_write      = bus_req && bus_write;
  assign setup_read_start    = bus_req && !bus_write && setup_mapped;
  assign buffer_read_start   = bus_req && !bus_write && buffer_space && !bist_busy;
  assign buffer_read_blocked = bus_req && !bus_write && buffer_space && bist_busy;
  assign direct_answer       = bus_req && !setup_read_start && !buffer_read_start;

  // write the control registers
  logic [4:0] ctrl;
  logic [4:0] irq_enable;
  logic [6:0] capture_ctrl;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl           <= 5'b01001;
      irq_enable     <= '0;
      dump_samples   <= TEST_WINDOW_RESET[11:0];
      record_dumps   <= TEST_WINDOW_RESET[19:12];
      window_records <= TEST_WINDOW_RESET[31:20];
      if_word[0]     <= '0;
      if_word[1]     <= '0;
      if_word[2]     <= '0;
      loop_config0   <= LOOP_CONFIG0_RESET;
      loop_config1   <= LOOP_CONFIG1_RESET;
      capture_ctrl   <= 7'h40;
    end else begin
      if (register_write && bus_addr == REG_CTRL) begin
        ctrl <= bus_wdata[4:0];
      end

      if (register_write && bus_addr == REG_IRQ_ENABLE) begin
        irq_enable <= bus_wdata[4:0];
      end

      if (register_write && bus_addr == REG_TEST_WINDOW) begin
        dump_samples   <= (bus_wdata[11:0] < DUMP_SAMPLES_FLOOR) ? DUMP_SAMPLES_FLOOR : bus_wdata[11:0];
        record_dumps   <= (bus_wdata[19:12] < RECORD_DUMPS_FLOOR) ? RECORD_DUMPS_FLOOR : bus_wdata[19:12];
        window_records <= (bus_wdata[31:20] < WINDOW_RECORDS_FLOOR) ? WINDOW_RECORDS_FLOOR : bus_wdata[31:20];
      end

      if (register_write && bus_addr == REG_IF_L1) begin
        if_word[BAND_L1] <= bus_wdata;
      end

      if (register_write && bus_addr == REG_IF_L2) begin
        if_word[BAND_L2] <= bus_wdata;
      end

      if (register_write && bus_addr == REG_IF_L5) begin
        if_word[BAND_L5] <= bus_wdata;
      end

      if (register_write && bus_addr == REG_LOOP_CONFIG0) begin
        loop_config0 <= bus_wdata;
      end

      if (register_write && bus_addr == REG_LOOP_CONFIG1) begin
        loop_config1 <= {8'd0, bus_wdata[23:0]};
      end

      if (register_write && bus_addr == REG_CAPTURE_CTRL) begin
        capture_ctrl <= {bus_wdata[8], bus_wdata[5:0]};
      end
    end
  end

  assign rx_reset_bit    = ctrl[0];
  assign smp_reset_bit   = ctrl[1];
  assign loop_open       = ctrl[2];
  assign aiding_en       = ctrl[3];
  assign test_window_en  = ctrl[4];
  assign capture_en      = capture_ctrl[0];
  assign capture_band    = capture_ctrl[2:1];
  assign capture_channel = capture_ctrl[5:3];
  assign record_en       = capture_ctrl[6];

  // issue command pulses
  logic bist_request;
  logic bist_refused_event;

  assign bist_request       = register_write && bus_addr == REG_BIST_CTRL && bus_wdata[0];
  assign bist_refused_event = bist_request && (!rx_reset_bit || bist_busy);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start     <= 1'b0;
      buffer_release <= 1'b0;
      for (int b = 0; b < NUM_BANDS; b++) begin
        setup_we[b]      <= 1'b0;
        overrun_clear[b] <= '0;
      end
    end else begin
      bist_start     <= bist_request && !bist_refused_event;
      buffer_release <= register_write && bus_addr == REG_BUFFER_RELEASE;
      for (int b = 0; b < NUM_BANDS; b++) begin
        setup_we[b]      <= register_write && setup_mapped && setup_writable && (setup_band == 2'(b));
        overrun_clear[b] <= (register_write && bus_addr == REG_DUMP_OVERRUN) ? bus_wdata[BITS_PER_BAND*b +: NUM_CHANNELS] : '0;
      end
    end
  end

  // collect sticky status
  // A flag that is set in the cycle of its W1C write stays set, so no event is lost.
  logic       bist_refused;
  logic       buffer_blocked;
  logic       spi_late;
  logic       pps_seen;
  logic       test_spare_synced;
  logic [4:0] irq_status;
  logic [4:0] irq_events;
  logic [4:0] irq_clear;
  logic [3:0] status_clear;
  logic       overrun_rise;
  logic       bist_done_rise;
  logic       bist_done_last;
  logic [NUM_CHANNELS-1:0] overrun_last [NUM_BANDS];

  smr_sync u_test_spare_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (test_spare),
    .q     (test_spare_synced)
  );

  always_comb begin
    overrun_rise = 1'b0;
    for (int b = 0; b < NUM_BANDS; b++) begin
      overrun_rise = overrun_rise || |(dump_overrun[b] & ~overrun_last[b]);
    end
  end

  assign bist_done_rise = bist_done && !bist_done_last;
  assign irq_events     = {record_drop_event, bist_done_rise, overrun_rise, window_done, buffer_swap_event};
  assign irq_clear      = (register_write && bus_addr == REG_IRQ_STATUS) ? bus_wdata[4:0] : '0;
  assign status_clear   = (register_write && bus_addr == REG_STATUS) ? {bus_wdata[14], bus_wdata[5:3]} : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_refused   <= 1'b0;
      buffer_blocked <= 1'b0;
      spi_late       <= 1'b0;
      pps_seen       <= 1'b0;
      irq_status     <= '0;
      irq            <= 1'b0;
      bist_done_last <= 1'b0;
      for (int b = 0; b < NUM_BANDS; b++) begin
        overrun_last[b] <= '0;
      end
    end else begin
      bist_refused   <= (bist_refused && !status_clear[0]) || bist_refused_event;
      buffer_blocked <= (buffer_blocked && !status_clear[1]) || buffer_read_blocked;
      spi_late       <= (spi_late && !status_clear[2]) || spi_late_event;
      pps_seen       <= (pps_seen && !status_clear[3]) || pps_edge;
      irq_status     <= (irq_status & ~irq_clear) | irq_events;
      irq            <= |(irq_status & irq_enable);
      bist_done_last <= bist_done;
      for (int b = 0; b < NUM_BANDS; b++) begin
        overrun_last[b] <= dump_overrun[b];
      end
    end
  end

  // count samples and busy cycles
  logic [31:0] pps_sample_count;
  logic [31:0] engine_busy_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_sample_count  <= '0;
      engine_busy_count <= '0;
    end else begin
      if (pps_edge) begin
        pps_sample_count <= sample_count;
      end

      if (rx_reset) begin
        engine_busy_count <= '0;
      end else if (engine_busy) begin
        engine_busy_count <= engine_busy_count + 32'd1;
      end
    end
  end

  // gather per-channel flags
  logic [31:0] overrun_word;
  logic [31:0] lock_word;
  logic [31:0] fade_word;

  always_comb begin
    overrun_word = '0;
    lock_word    = '0;
    fade_word    = '0;
    for (int b = 0; b < NUM_BANDS; b++) begin
      overrun_word[BITS_PER_BAND*b +: NUM_CHANNELS] = dump_overrun[b];
      lock_word[BITS_PER_BAND*b +: NUM_CHANNELS]    = lock_flags[b];
      fade_word[BITS_PER_BAND*b +: NUM_CHANNELS]    = fade_flags[b];
    end
  end

  // select register read data
  logic [31:0] register_rdata;
  logic [31:0] status_word;

  assign status_word = {17'd0, pps_seen, rx_reset, test_spare_synced, 1'b0,
                        fifo_overflow[BAND_L5], fifo_overflow[BAND_L2], fifo_overflow[BAND_L1],
                        2'b00, spi_late, buffer_blocked, bist_refused, bist_fail, bist_done, bist_busy};

  always_comb begin
    case (bus_addr)
      REG_ID:               register_rdata = CHIP_ID;
      REG_CTRL:             register_rdata = {27'd0, ctrl};
      REG_STATUS:           register_rdata = status_word;
      REG_IRQ_ENABLE:       register_rdata = {27'd0, irq_enable};
      REG_IRQ_STATUS:       register_rdata = {27'd0, irq_status};
      REG_BIST_RESULT:      register_rdata = {21'd0, bist_busy, bist_fail, bist_done, 1'b0, bist_macro_fail};
      REG_BIST_CYCLES:      register_rdata = {16'd0, bist_cycles};
      REG_TEST_WINDOW:      register_rdata = {window_records, record_dumps, dump_samples};
      REG_SAMPLE_COUNT:     register_rdata = sample_count;
      REG_PPS_SAMPLE_COUNT: register_rdata = pps_sample_count;
      REG_IF_L1:            register_rdata = if_word[BAND_L1];
      REG_IF_L2:            register_rdata = if_word[BAND_L2];
      REG_IF_L5:            register_rdata = if_word[BAND_L5];
      REG_LOOP_CONFIG0:     register_rdata = loop_config0;
      REG_LOOP_CONFIG1:     register_rdata = loop_config1;
      REG_BUFFER_STATUS:    register_rdata = {records_dropped, 4'd0, buffer_fill, buffer_host_held, buffer_host_index};
      REG_CAPTURE_CTRL:     register_rdata = {23'd0, capture_ctrl[6], 2'b00, capture_ctrl[5:0]};
      REG_DUMP_OVERRUN:     register_rdata = overrun_word;
      REG_LOCK_STATUS:      register_rdata = lock_word;
      REG_FADE_STATUS:      register_rdata = fade_word;
      REG_ENGINE_BUSY:      register_rdata = engine_busy_count;
      REG_FADE_SWITCH:      register_rdata = {16'd0, fade_switch_max, fade_switch_last};
      REG_WINDOW_COUNT:     register_rdata = {16'd0, window_count};
      default:              register_rdata = buffer_space ? BLOCKED_WORD : 32'd0;
    endcase
  end

  // sequence slow reads
  // Set-up words arrive one cycle after the address, host buffer words three
  // cycles after the grant.
  logic       setup_read_wait;
  logic [2:0] buffer_read_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_read_wait  <= 1'b0;
      buffer_read_pipe <= '0;
      hb_read_req[0]   <= 1'b0;
      hb_read_req[1]   <= 1'b0;
    end else begin
      setup_read_wait  <= setup_read_start;
      buffer_read_pipe <= {buffer_read_pipe[1:0],
                           (hb_read_req[0] && hb_read_gnt[0]) || (hb_read_req[1] && hb_read_gnt[1])};
      for (int i = 0; i < 2; i++) begin
        if (buffer_read_start && (buffer_index == 1'(i))) begin
          hb_read_req[i] <= 1'b1;
        end else if (hb_read_gnt[i]) begin
          hb_read_req[i] <= 1'b0;
        end
      end
    end
  end

  // pick the set-up word of the band
  logic [31:0] setup_word;

  always_comb begin
    case (setup_band)
      2'd1:    setup_word = setup_rdata[1];
      2'd2:    setup_word = setup_rdata[2];
      default: setup_word = setup_rdata[0];
    endcase
  end

  // answer the bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_ack   <= 1'b0;
      bus_rdata <= '0;
    end else begin
      bus_ack <= direct_answer || setup_read_wait || buffer_read_pipe[2];
      if (direct_answer) begin
        bus_rdata <= register_rdata;
      end else if (setup_read_wait) begin
        bus_rdata <= setup_word;
      end else if (buffer_read_pipe[2]) begin
        bus_rdata <= hb_rdata[buffer_index];
      end
    end
  end

  // check the access rules
  // Gate the checks through a wire, because lint reads a reset pin in
  // disable iff as a synchronous use of it.
  logic in_reset;
  logic access_open;

  assign in_reset    = !rst_n;
  assign access_open = setup_read_wait || (|buffer_read_pipe) || hb_read_req[0] || hb_read_req[1];

  one_access_at_a_time : assert property (
    @(posedge clk) disable iff (in_reset)
    bus_req |-> !access_open
  );

  no_buffer_read_in_bist : assert property (
    @(posedge clk) disable iff (in_reset)
    (hb_read_req[0] || hb_read_req[1]) |-> !bist_busy
  );

endmodule
