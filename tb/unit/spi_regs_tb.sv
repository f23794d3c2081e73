// SPI slave and register block testbench

module spi_regs_tb #(
  parameter int N = smr_pkg::NUM_CHANNELS
);
  import smr_pkg::*;

  localparam real CORE_PERIOD = 8.51;
  localparam real FAST_SCK_PERIOD = 50.0;
  localparam real RESET_PULSE = 20.0;
  localparam logic [31:0] LATE_WORD = 32'hBAD0_5EAD;

  int errors = 0;
  int checks = 0;

  // core clock
  logic clk = 1'b0;

  always #(CORE_PERIOD / 2.0) clk = ~clk;

  // chip reset and its core-side synchronizer
  logic       rst_n = 1'b1;
  // start released, so the chip reset gives every async reset a falling edge
  logic [1:0] core_reset_stages = 2'b11;
  logic       rst_core_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_stages <= 2'b00;
    end else begin
      core_reset_stages <= {core_reset_stages[0], 1'b1};
    end
  end

  assign rst_core_n = core_reset_stages[1];

  // SPI pins
  logic sck = 1'b0;
  logic cs_n = 1'b0;
  logic mosi = 1'b0;
  logic sck_n;
  logic miso;
  logic miso_oe;

  assign sck_n = ~sck;

  // make the frame reset, held while spi_cs_n is high or in chip reset, and
  // after a chip reset until spi_cs_n has been high once
  logic frame_armed = 1'b1;
  logic rst_frame_n;
  logic rst_chip_sck_n;

  always @(rst_n or cs_n) begin
    if (!rst_n) begin
      frame_armed = 1'b0;
    end else if (cs_n) begin
      frame_armed = 1'b1;
    end
  end

  assign rst_frame_n    = rst_n && !cs_n && frame_armed;
  assign rst_chip_sck_n = rst_n;

  // bus between the two units
  logic        bus_req;
  logic        bus_write;
  logic [14:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_ack;
  logic [31:0] bus_rdata;
  logic        spi_late_event;

  // register block ports
  logic        rx_reset_bit;
  logic        smp_reset_bit;
  logic        rx_reset;
  logic        loop_open;
  logic        aiding_en;
  logic        test_window_en;
  logic [11:0] dump_samples;
  logic [7:0]  record_dumps;
  logic [11:0] window_records;
  logic [31:0] if_word [NUM_BANDS];
  logic [31:0] loop_config0;
  logic [31:0] loop_config1;
  logic        capture_en;
  logic [1:0]  capture_band;
  logic [2:0]  capture_channel;
  logic        record_en;
  logic        buffer_release;
  logic        setup_we [NUM_BANDS];
  logic [2:0]  setup_channel;
  logic [2:0]  setup_field;
  logic [31:0] setup_wdata;
  logic [2:0]  setup_rd_channel;
  logic [2:0]  setup_rd_field;
  logic [31:0] setup_rdata [NUM_BANDS];
  logic [31:0] sample_count = '0;
  logic        engine_busy = 1'b0;
  logic        pps_edge;
  logic        fifo_overflow [NUM_BANDS];
  logic [N-1:0] dump_overrun [NUM_BANDS];
  logic [N-1:0] overrun_clear [NUM_BANDS];
  logic [N-1:0] lock_flags [NUM_BANDS];
  logic [N-1:0] fade_flags [NUM_BANDS];
  logic [7:0]  fade_switch_last = '0;
  logic [7:0]  fade_switch_max = '0;
  logic        window_done;
  logic [15:0] window_count = '0;
  logic        buffer_host_index = 1'b0;
  logic        buffer_host_held = 1'b0;
  logic [9:0]  buffer_fill = '0;
  logic [15:0] records_dropped = '0;
  logic        buffer_swap_event;
  logic        record_drop_event;
  logic        hb_read_req [2];
  logic        hb_read_gnt [2];
  logic [8:0]  hb_read_addr;
  logic [31:0] hb_rdata [2];
  logic        bist_start;
  logic        bist_busy = 1'b0;
  logic        bist_done = 1'b0;
  logic        bist_fail = 1'b0;
  logic [6:0]  bist_macro_fail = '0;
  logic [15:0] bist_cycles = '0;
  logic        test_spare = 1'b0;
  logic        irq;

  assign rx_reset = rx_reset_bit | bist_busy;

  smr_spi_slave u_spi_slave (
    .sck            (sck),
    .sck_n          (sck_n),
    .rst_frame_n    (rst_frame_n),
    .rst_chip_sck_n (rst_chip_sck_n),
    .spi_cs_n       (cs_n),
    .spi_mosi       (mosi),
    .spi_miso       (miso),
    .spi_miso_oe    (miso_oe),
    .clk            (clk),
    .rst_n          (rst_core_n),
    .bus_req        (bus_req),
    .bus_write      (bus_write),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_ack        (bus_ack),
    .bus_rdata      (bus_rdata),
    .late_event     (spi_late_event)
  );

  smr_regs #(
    .NUM_CHANNELS (N)
  ) u_regs (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .bus_req           (bus_req),
    .bus_write         (bus_write),
    .bus_addr          (bus_addr),
    .bus_wdata         (bus_wdata),
    .bus_ack           (bus_ack),
    .bus_rdata         (bus_rdata),
    .spi_late_event    (spi_late_event),
    .rx_reset_bit      (rx_reset_bit),
    .smp_reset_bit     (smp_reset_bit),
    .rx_reset          (rx_reset),
    .loop_open         (loop_open),
    .aiding_en         (aiding_en),
    .test_window_en    (test_window_en),
    .dump_samples      (dump_samples),
    .record_dumps      (record_dumps),
    .window_records    (window_records),
    .if_word           (if_word),
    .loop_config0      (loop_config0),
    .loop_config1      (loop_config1),
    .capture_en        (capture_en),
    .capture_band      (capture_band),
    .capture_channel   (capture_channel),
    .record_en         (record_en),
    .buffer_release    (buffer_release),
    .setup_we          (setup_we),
    .setup_channel     (setup_channel),
    .setup_field       (setup_field),
    .setup_wdata       (setup_wdata),
    .setup_rd_channel  (setup_rd_channel),
    .setup_rd_field    (setup_rd_field),
    .setup_rdata       (setup_rdata),
    .sample_count      (sample_count),
    .engine_busy       (engine_busy),
    .pps_edge          (pps_edge),
    .fifo_overflow     (fifo_overflow),
    .dump_overrun      (dump_overrun),
    .overrun_clear     (overrun_clear),
    .lock_flags        (lock_flags),
    .fade_flags        (fade_flags),
    .fade_switch_last  (fade_switch_last),
    .fade_switch_max   (fade_switch_max),
    .window_done       (window_done),
    .window_count      (window_count),
    .buffer_host_index (buffer_host_index),
    .buffer_host_held  (buffer_host_held),
    .buffer_fill       (buffer_fill),
    .records_dropped   (records_dropped),
    .buffer_swap_event (buffer_swap_event),
    .record_drop_event (record_drop_event),
    .hb_read_req       (hb_read_req),
    .hb_read_gnt       (hb_read_gnt),
    .hb_read_addr      (hb_read_addr),
    .hb_rdata          (hb_rdata),
    .bist_start        (bist_start),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_macro_fail   (bist_macro_fail),
    .bist_cycles       (bist_cycles),
    .test_spare        (test_spare),
    .irq               (irq)
  );

  // check tasks
  task automatic check(input string what, input logic [31:0] got, input logic [31:0] expected);
    checks++;
    if (got !== expected) begin
      errors++;
      $display("FAIL %t: %s read 0x%08h, expected 0x%08h", $realtime, what, got, expected);
    end
  endtask

  task automatic check_true(input string what, input logic condition);
    checks++;
    if (condition !== 1'b1) begin
      errors++;
      $display("FAIL %t: %s", $realtime, what);
    end
  endtask

  // stand-in set-up store of the engines, read data registered
  logic [31:0] setup_store [NUM_BANDS][8][8];
  int          setup_write_count = 0;
  int          setup_bad_writes = 0;

  function automatic logic [31:0] setup_now_word(input int band, input int channel, input int field);
    return {8'hC0 + 8'(band), 8'(channel), 8'(field), 8'h5A};
  endfunction

  initial begin
    for (int b = 0; b < NUM_BANDS; b++) begin
      for (int c = 0; c < 8; c++) begin
        for (int f = 0; f < 8; f++) begin
          setup_store[b][c][f] = (f >= 6) ? setup_now_word(b, c, f) : 32'd0;
        end
      end
    end
  end

  always @(posedge clk) begin
    for (int b = 0; b < NUM_BANDS; b++) begin
      setup_rdata[b] <= setup_store[b][setup_rd_channel][setup_rd_field];
      if (setup_we[b]) begin
        setup_write_count++;
        if (int'(setup_channel) >= N || setup_field > 3'd5) begin
          setup_bad_writes++;
        end else begin
          setup_store[b][setup_channel][setup_field] <= setup_wdata;
        end
      end
    end
  end

  // stand-in host buffers, with grants held off on command and data three cycles after the grant
  logic [31:0] buffer_memory [2][512];
  logic        buffer_hold_off [2];
  logic        launch_valid [2];
  logic        macro_valid [2];
  logic [8:0]  launch_addr [2];
  logic [8:0]  macro_addr [2];
  int          buffer_accesses [2];
  int          blocked_accesses = 0;
  int          cycle = 0;

  function automatic logic [31:0] buffer_word(input int buffer, input int address);
    return {4'hB, 4'(buffer), 8'h00, 7'd0, 9'(address)} ^ (32'(address) << 20);
  endfunction

  initial begin
    for (int i = 0; i < 2; i++) begin
      buffer_hold_off[i] = 1'b0;
      buffer_accesses[i] = 0;
      for (int a = 0; a < 512; a++) begin
        buffer_memory[i][a] = buffer_word(i, a);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      hb_read_gnt[i] = hb_read_req[i] && !buffer_hold_off[i];
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int i = 0; i < 2; i++) begin
      launch_valid[i] <= hb_read_req[i] && hb_read_gnt[i];
      launch_addr[i]  <= hb_read_addr;
      macro_valid[i]  <= launch_valid[i];
      macro_addr[i]   <= launch_addr[i];
      hb_rdata[i]     <= macro_valid[i] ? buffer_memory[i][macro_addr[i]] : {16'h0BAD, 16'(cycle)};
      if (hb_read_req[i] && hb_read_gnt[i]) begin
        buffer_accesses[i]++;
        if (bist_busy) begin
          blocked_accesses++;
        end
      end
    end
  end

  // stand-in MBIST sequencer
  int bist_length = 400;
  int bist_starts = 0;
  logic [6:0] bist_fail_pattern = 7'b0100101;

  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      bist_macro_fail <= '0;
      bist_cycles <= '0;
    end else if (bist_start) begin
      bist_starts++;
      bist_busy <= 1'b1;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      bist_macro_fail <= '0;
      bist_cycles <= '0;
    end else if (bist_busy) begin
      bist_cycles <= bist_cycles + 16'd1;
      if (int'(bist_cycles) == bist_length - 1) begin
        bist_busy <= 1'b0;
        bist_done <= 1'b1;
        bist_macro_fail <= bist_fail_pattern;
        bist_fail <= |bist_fail_pattern;
      end
    end
  end

  // stand-in overrun flags, a new overrun wins over a clear
  logic [N-1:0] overrun_set [NUM_BANDS];
  logic [N-1:0] overrun_clear_seen [NUM_BANDS];
  int           overrun_clear_cycles = 0;

  always @(posedge clk or negedge rst_core_n) begin
    for (int b = 0; b < NUM_BANDS; b++) begin
      if (!rst_core_n) begin
        dump_overrun[b] <= '0;
        overrun_clear_seen[b] <= '0;
      end else begin
        dump_overrun[b] <= (dump_overrun[b] & ~overrun_clear[b]) | overrun_set[b];
        overrun_clear_seen[b] <= overrun_clear_seen[b] | overrun_clear[b];
      end
    end
    if (rst_core_n && (|overrun_clear[0] || |overrun_clear[1] || |overrun_clear[2])) begin
      overrun_clear_cycles++;
    end
  end

  // single-cycle events, driven between clock edges
  logic [4:0] event_pulse = '0;
  logic [4:0] irq_conflict_events = '0;
  logic       pps_conflict = 1'b0;
  logic       pps_pulse = 1'b0;
  logic       late_conflict = 1'b0;
  logic [4:0] conflict_now = '0;
  logic       pps_now = 1'b0;
  logic [31:0] pps_sample_expected = '0;
  int          buffer_release_pulses = 0;
  int          bist_start_pulses = 0;

  initial begin
    for (int b = 0; b < NUM_BANDS; b++) begin
      fifo_overflow[b] = 1'b0;
      lock_flags[b] = '0;
      fade_flags[b] = '0;
      overrun_set[b] = '0;
    end
  end

  always @(negedge clk) begin
    conflict_now <= (bus_req && bus_write && bus_addr == REG_IRQ_STATUS) ? irq_conflict_events : 5'd0;
    pps_now      <= pps_pulse || (pps_conflict && bus_req && bus_write && bus_addr == REG_STATUS);
    sample_count <= sample_count + 32'd3;
  end

  assign buffer_swap_event = event_pulse[0] || conflict_now[0];
  assign window_done       = event_pulse[1] || conflict_now[1];
  assign record_drop_event = event_pulse[4] || conflict_now[4];
  assign pps_edge          = pps_now;

  always @(posedge clk) begin
    if (pps_edge) begin
      pps_sample_expected <= sample_count;
    end
    if (buffer_release) begin
      buffer_release_pulses++;
    end
    if (bist_start) begin
      bist_start_pulses++;
    end
  end

  task automatic pulse_event(input int index);
    @(negedge clk);
    event_pulse[index] = 1'b1;
    @(negedge clk);
    event_pulse[index] = 1'b0;
  endtask

  // bus monitor
  int bus_requests = 0;
  int late_events = 0;

  bit trace = 1'b0;

  always @(posedge clk) begin
    if (rst_core_n && bus_req) begin
      bus_requests++;
      if (trace) begin
        $display("%t bus %s 0x%04h 0x%08h", $realtime, bus_write ? "write" : "read ", bus_addr, bus_wdata);
      end
    end
    if (trace && rst_core_n && bus_ack) begin
      $display("%t ack 0x%08h", $realtime, bus_rdata);
    end
    if (trace && rst_core_n && spi_late_event) begin
      $display("%t late event", $realtime);
    end
    if (rst_core_n && spi_late_event) begin
      late_events++;
    end
  end

  // check that MISO changes only after an SCK fall and is released with spi_cs_n
  realtime last_fall = 0.0;

  always @(negedge sck) last_fall = $realtime;

  always @(miso) begin
    if (rst_n && !cs_n && $realtime != last_fall) begin
      errors++;
      $display("FAIL %t: MISO changed away from an SCK falling edge", $realtime);
    end
  end

  always @(cs_n or miso_oe) begin
    #0.001;
    if (miso_oe !== !cs_n) begin
      errors++;
      $display("FAIL %t: spi_miso_oe does not follow spi_cs_n", $realtime);
    end
  end

  // SPI master, mode 0
  real half_period = FAST_SCK_PERIOD / 2.0;
  int  reset_at_bit = -1;
  bit  early_cs_end = 1'b0;

  task automatic set_sck_period(input real period);
    half_period = period / 2.0;
  endtask

  task automatic chip_reset_pulse();
    rst_n = 1'b0;
    #(RESET_PULSE);
    rst_n = 1'b1;
  endtask

  // shift one frame, most significant bit first
  task automatic shift_frame(input bit out_bits[$], output bit in_bits[$]);
    in_bits = {};
    cs_n = 1'b0;
    #(half_period);
    for (int i = 0; i < out_bits.size(); i++) begin
      mosi = out_bits[i];
      #(half_period);
      sck = 1'b1;
      in_bits.push_back(miso);
      if (i == reset_at_bit) begin
        fork
          begin
            #10.0;
            chip_reset_pulse();
          end
        join_none
      end
      if (early_cs_end && i == out_bits.size() - 1) begin
        #5.0;
        cs_n = 1'b1;
        #(half_period - 5.0);
      end else begin
        #(half_period);
      end
      sck = 1'b0;
    end
    #(half_period);
    cs_n = 1'b1;
    mosi = 1'b0;
    #(FAST_SCK_PERIOD);
  endtask

  function automatic void push_bits(ref bit bits[$], input logic [31:0] value, input int count);
    for (int i = count - 1; i >= 0; i--) begin
      bits.push_back(value[i]);
    end
  endfunction

  task automatic write_words(input logic [14:0] address, input logic [31:0] words[$]);
    bit out_bits[$];
    bit in_bits[$];
    push_bits(out_bits, {17'd0, address}, 16);
    foreach (words[i]) begin
      push_bits(out_bits, words[i], 32);
    end
    shift_frame(out_bits, in_bits);
  endtask

  task automatic read_words(input logic [14:0] address, input int count, output logic [31:0] words[$]);
    bit out_bits[$];
    bit in_bits[$];
    push_bits(out_bits, {16'd0, 1'b1, address}, 16);
    push_bits(out_bits, 32'd0, 8);
    for (int i = 0; i < count; i++) begin
      push_bits(out_bits, 32'd0, 32);
    end
    shift_frame(out_bits, in_bits);
    words = {};
    for (int w = 0; w < count; w++) begin
      logic [31:0] word;
      for (int i = 0; i < 32; i++) begin
        word[31 - i] = in_bits[24 + 32 * w + i];
      end
      words.push_back(word);
    end
  endtask

  task automatic write_reg(input logic [14:0] address, input logic [31:0] value);
    write_words(address, '{value});
  endtask

  task automatic read_reg(input logic [14:0] address, output logic [31:0] value);
    logic [31:0] words[$];
    read_words(address, 1, words);
    value = words[0];
  endtask

  // STATUS bits that follow the BIST and the receiver reset
  function automatic logic [31:0] status_base();
    return {18'd0, rx_reset, 10'd0, bist_fail, bist_done, bist_busy};
  endfunction

  task automatic expect_reg(input string what, input logic [14:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read_reg(address, value);
    check(what, value, expected);
  endtask

  // tests
  logic [31:0] value;
  logic [31:0] words[$];
  logic [31:0] reset_values [25];

  initial begin
    reset_values = '{CHIP_ID, 32'h9, 32'h2000, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
                     32'hBB81_4040, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0838_2840, 32'h000C_7050,
                     32'h0, 32'h0, 32'h100, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    trace = $test$plusargs("trace");
    $timeformat(-9, 2, " ns", 12);
    $display("spi_regs_tb: seed %0d, %0d channels", seed, N);
    void'($urandom(seed));

    // assert the chip reset from a random start state
    // spi_cs_n starts low, so the frame reset also sees a falling edge.
    #0.5;
    rst_n = 1'b0;
    #0.5;
    cs_n = 1'b1;
    #(3 * CORE_PERIOD + 1.3);
    rst_n = 1'b1;
    #(10 * CORE_PERIOD);

    // write as the first frame after reset, SCK idle until then
    $display("test: first frame after reset");
    write_reg(REG_IF_L1, 32'h1234_5678);
    expect_reg("IF_L1 after first frame", REG_IF_L1, 32'h1234_5678);
    check("if_word L1 output", if_word[BAND_L1], 32'h1234_5678);

    // read the reset values in one burst, skipping the moving SAMPLE_COUNT
    $display("test: reset values by burst read");
    chip_reset_pulse();
    #(10 * CORE_PERIOD);
    read_words(REG_ID, 25, words);
    for (int a = 0; a < 25; a++) begin
      if (a != int'(REG_SAMPLE_COUNT)) begin
        check($sformatf("reset value of register 0x%02h", a), words[a], reset_values[a]);
      end
    end
    check_true("reset outputs", rx_reset_bit && aiding_en && !smp_reset_bit && !loop_open && !test_window_en
                                && record_en && !capture_en && !irq);
    check_true("reset window outputs", dump_samples == 12'd64 && record_dumps == 8'd20 && window_records == 12'd3000);

    // write and read back registers by burst
    $display("test: burst write and read");
    write_words(REG_IF_L1, '{32'hA5A5_0001, 32'h5A5A_0002, 32'hFFFF_0003, 32'h8000_0004, 32'h0123_4567});
    read_words(REG_IF_L1, 5, words);
    check("IF_L1", words[0], 32'hA5A5_0001);
    check("IF_L2", words[1], 32'h5A5A_0002);
    check("IF_L5", words[2], 32'hFFFF_0003);
    check("LOOP_CONFIG0", words[3], 32'h8000_0004);
    check("LOOP_CONFIG1", words[4], 32'h0123_4567);
    check("if_word L5 output", if_word[BAND_L5], 32'hFFFF_0003);
    check("loop_config1 output", loop_config1, 32'h0123_4567);

    // check control register bits
    $display("test: control, capture and test window registers");
    write_reg(REG_CTRL, 32'hFFFF_FFF6);
    expect_reg("CTRL", REG_CTRL, 32'h16);
    check_true("CTRL outputs", !rx_reset_bit && smp_reset_bit && loop_open && !aiding_en && test_window_en);
    expect_reg("STATUS without receiver reset", REG_STATUS, 32'h0);
    write_reg(REG_CAPTURE_CTRL, 32'hFFFF_FFFF);
    expect_reg("CAPTURE_CTRL all ones", REG_CAPTURE_CTRL, 32'h13F);
    check_true("capture outputs", capture_en && capture_band == 2'd3 && capture_channel == 3'd7 && record_en);
    write_reg(REG_CAPTURE_CTRL, 32'h0000_002C);
    expect_reg("CAPTURE_CTRL", REG_CAPTURE_CTRL, 32'h2C);
    check_true("capture outputs 2", !capture_en && capture_band == 2'd2 && capture_channel == 3'd5 && !record_en);
    write_reg(REG_TEST_WINDOW, 32'h0);
    expect_reg("TEST_WINDOW floors", REG_TEST_WINDOW, 32'h0080_1040);
    check_true("test window floor outputs", dump_samples == 12'd64 && record_dumps == 8'd1 && window_records == 12'd8);
    write_reg(REG_TEST_WINDOW, 32'h0090_203F);
    expect_reg("TEST_WINDOW one below a floor", REG_TEST_WINDOW, 32'h0090_2040);
    write_reg(REG_TEST_WINDOW, 32'h0070_1041);
    expect_reg("TEST_WINDOW records below floor", REG_TEST_WINDOW, 32'h0080_1041);
    write_reg(REG_TEST_WINDOW, 32'h0080_0064);
    expect_reg("TEST_WINDOW dumps below floor", REG_TEST_WINDOW, 32'h0080_1064);
    write_reg(REG_TEST_WINDOW, 32'hFFFF_FFFF);
    expect_reg("TEST_WINDOW all ones", REG_TEST_WINDOW, 32'hFFFF_FFFF);
    write_reg(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_reg("IRQ_ENABLE", REG_IRQ_ENABLE, 32'h1F);
    write_reg(REG_IRQ_ENABLE, 32'h0);

    // write read-only and unmapped addresses
    $display("test: read-only and unmapped addresses");
    write_words(REG_ID, '{32'h1111_1111, 32'h2222_2222});
    write_reg(15'h0019, 32'hFFFF_FFFF);
    write_reg(15'h1000, 32'hFFFF_FFFF);
    expect_reg("ID after write", REG_ID, CHIP_ID);
    expect_reg("unmapped 0x0019", 15'h0019, 32'h0);
    expect_reg("unmapped 0x001F", 15'h001F, 32'h0);
    expect_reg("unmapped 0x0020", 15'h0020, 32'h0);
    expect_reg("unmapped 0x1000", 15'h1000, 32'h0);
    expect_reg("unmapped 0x4400", 15'h4400, 32'h0);
    expect_reg("BIST_CTRL reads 0", REG_BIST_CTRL, 32'h0);
    expect_reg("BUFFER_RELEASE reads 0", REG_BUFFER_RELEASE, 32'h0);
    check_true("no set-up write from unmapped writes", setup_write_count == 0);

    // wrap the address at 15 bits
    $display("test: address wrap");
    read_words(15'h7FFF, 2, words);
    check("word at 0x7FFF", words[0], 32'h0);
    check("word after the wrap", words[1], CHIP_ID);

    // run frames at slower clocks
    $display("test: slower SCK");
    for (int k = 0; k < 3; k++) begin
      real period;
      period = (k == 0) ? 1000.0 : (k == 1) ? 137.0 : 333.3;
      set_sck_period(period);
      write_words(REG_IF_L2, '{32'hC0DE_0000 + k, 32'hC0DE_1000 + k});
      read_words(REG_IF_L2, 2, words);
      check($sformatf("IF_L2 at SCK period %0.1f ns", period), words[0], 32'hC0DE_0000 + k);
      check($sformatf("IF_L5 at SCK period %0.1f ns", period), words[1], 32'hC0DE_1000 + k);
    end
    set_sck_period(FAST_SCK_PERIOD);

    // sweep the SCK phase of a write that raises spi_cs_n 5 ns after the last rise (R5)
    $display("test: write with spi_cs_n 5 ns after the last SCK rise, phase sweep");
    early_cs_end = 1'b1;
    for (int step = 0; step < 40; step++) begin
      @(posedge clk);
      #(CORE_PERIOD * step / 40.0);
      write_reg(REG_LOOP_CONFIG0, 32'h5E00_0000 + step);
      early_cs_end = 1'b0;
      expect_reg($sformatf("LOOP_CONFIG0 at phase step %0d", step), REG_LOOP_CONFIG0, 32'h5E00_0000 + step);
      early_cs_end = 1'b1;
    end
    write_words(REG_IF_L1, '{32'h0000_1111, 32'h0000_2222, 32'h0000_3333});
    early_cs_end = 1'b0;
    read_words(REG_IF_L1, 3, words);
    check("burst with early spi_cs_n, word 0", words[0], 32'h0000_1111);
    check("burst with early spi_cs_n, word 2", words[2], 32'h0000_3333);

    // cut a word short with spi_cs_n
    $display("test: word cut short");
    begin
      bit out_bits[$];
      bit in_bits[$];
      int requests_before;
      push_bits(out_bits, {17'd0, REG_IF_L5}, 16);
      push_bits(out_bits, 32'hFFFF_FFFF, 31);
      requests_before = bus_requests;
      shift_frame(out_bits, in_bits);
      #(20 * CORE_PERIOD);
      check_true("no request from a cut word", bus_requests == requests_before);
      expect_reg("IF_L5 after cut word", REG_IF_L5, 32'h0000_3333);
    end

    // pulse the chip reset at every bit of a write frame, then decode the next frame (R6)
    $display("test: chip reset at every bit of a write frame");
    for (int bit_index = 0; bit_index < 80; bit_index++) begin
      bit out_bits[$];
      bit in_bits[$];
      int requests_after_reset;
      for (int i = 0; i < 5; i++) begin
        push_bits(out_bits, {17'd0, REG_IF_L2}, 16);
      end
      reset_at_bit = bit_index;
      fork
        begin
          @(posedge rst_core_n);
          requests_after_reset = bus_requests;
        end
      join_none
      shift_frame(out_bits, in_bits);
      reset_at_bit = -1;
      #(20 * CORE_PERIOD);
      check_true($sformatf("no request after a reset at bit %0d", bit_index), bus_requests == requests_after_reset);
      expect_reg($sformatf("IF_L2 after a reset at bit %0d", bit_index), REG_IF_L2, 32'h0);
      write_reg(REG_IF_L2, 32'hAB00_0000 + bit_index);
      expect_reg($sformatf("IF_L2 written after a reset at bit %0d", bit_index), REG_IF_L2, 32'hAB00_0000 + bit_index);
    end

    // pulse the chip reset inside a read frame
    $display("test: chip reset inside a read frame");
    for (int k = 0; k < 4; k++) begin
      int at;
      at = (k == 0) ? 10 : (k == 1) ? 20 : (k == 2) ? 30 : 60;
      reset_at_bit = at;
      read_words(REG_CTRL, 3, words);
      reset_at_bit = -1;
      if (at < 24) begin
        check($sformatf("words after a reset at read bit %0d", at), words[0] | words[1] | words[2], 32'h0);
      end
      #(20 * CORE_PERIOD);
      read_words(REG_ID, 2, words);
      check($sformatf("ID after a reset at read bit %0d", at), words[0], CHIP_ID);
      check($sformatf("CTRL after a reset at read bit %0d", at), words[1], 32'h9);
    end

    // fill and read the channel set-up window
    $display("test: channel set-up window");
    for (int b = 0; b < NUM_BANDS; b++) begin
      for (int c = 0; c < 8; c++) begin
        logic [14:0] base;
        base = REG_CHANNEL_BASE + 15'(64 * b + 8 * c);
        write_words(base, '{32'h1000_0000 + 32'(b * 256 + c * 16 + 0), 32'h1000_0000 + 32'(b * 256 + c * 16 + 1),
                            32'h1000_0000 + 32'(b * 256 + c * 16 + 2), 32'h1000_0000 + 32'(b * 256 + c * 16 + 3),
                            32'h1000_0000 + 32'(b * 256 + c * 16 + 4), 32'h1000_0000 + 32'(b * 256 + c * 16 + 5),
                            32'hFFFF_FFFF, 32'hFFFF_FFFF});
        read_words(base, 8, words);
        for (int f = 0; f < 8; f++) begin
          logic [31:0] expected;
          if (c >= N) begin
            expected = 32'd0;
          end else if (f >= 6) begin
            expected = setup_now_word(b, c, f);
          end else begin
            expected = 32'h1000_0000 + 32'(b * 256 + c * 16 + f);
          end
          check($sformatf("set-up band %0d channel %0d field %0d", b, c, f), words[f], expected);
        end
      end
    end
    check_true("set-up writes only to mapped writable fields", setup_bad_writes == 0 && setup_write_count == 3 * N * 6);
    read_words(15'h01C0, 2, words);
    check("set-up band 3", words[0] | words[1], 32'h0);

    // read the host buffers
    $display("test: host buffer reads");
    read_words(REG_BUFFER0_BASE, 4, words);
    for (int i = 0; i < 4; i++) begin
      check($sformatf("buffer 0 word %0d", i), words[i], buffer_word(0, i));
    end
    read_words(REG_BUFFER0_BASE + 15'h1FE, 4, words);
    check("buffer 0 word 510", words[0], buffer_word(0, 510));
    check("buffer 0 word 511", words[1], buffer_word(0, 511));
    check("buffer 1 word 0 across the boundary", words[2], buffer_word(1, 0));
    check("buffer 1 word 1 across the boundary", words[3], buffer_word(1, 1));
    read_words(REG_BUFFER1_BASE + 15'h1FF, 2, words);
    check("buffer 1 word 511", words[0], buffer_word(1, 511));
    check("after buffer 1", words[1], 32'h0);
    for (int wait_cycles = 0; wait_cycles <= 20; wait_cycles += 4) begin
      fork
        begin
          @(posedge hb_read_req[1]);
          buffer_hold_off[1] = 1'b1;
          repeat (wait_cycles) @(posedge clk);
          #1.0;
          buffer_hold_off[1] = 1'b0;
        end
      join_none
      read_reg(REG_BUFFER1_BASE + 15'(37 + wait_cycles), value);
      check($sformatf("buffer 1 read with a %0d-cycle grant wait", wait_cycles), value, buffer_word(1, 37 + wait_cycles));
    end
    expect_reg("STATUS after buffer reads", REG_STATUS, status_base());

    // hold the first word's grant 24 cycles at eight phases, then find the limit
    $display("test: grant wait limit for the first read word");
    for (int step = 0; step < 8; step++) begin
      @(posedge clk);
      #(CORE_PERIOD * step / 8.0);
      fork
        begin
          @(posedge hb_read_req[1]);
          buffer_hold_off[1] = 1'b1;
          repeat (24) @(posedge clk);
          #1.0;
          buffer_hold_off[1] = 1'b0;
        end
      join_none
      read_reg(REG_BUFFER1_BASE + 15'(400 + step), value);
      check($sformatf("buffer 1 read with a 24-cycle grant wait, phase step %0d", step), value, buffer_word(1, 400 + step));
    end
    begin
      int first_late;
      first_late = -1;
      for (int wait_cycles = 25; wait_cycles < 40 && first_late < 0; wait_cycles++) begin
        fork
          begin
            @(posedge hb_read_req[1]);
            buffer_hold_off[1] = 1'b1;
            repeat (wait_cycles) @(posedge clk);
            #1.0;
            buffer_hold_off[1] = 1'b0;
          end
        join_none
        read_reg(REG_BUFFER1_BASE, value);
        if (value == LATE_WORD) begin
          first_late = wait_cycles;
        end
      end
      $display("measured: first read word late from a grant wait of %0d cycles at 20 MHz", first_late);
      check_true("a long grant wait does make the first word late", first_late > 24);
      write_reg(REG_STATUS, 32'h20);
    end
    expect_reg("STATUS after the grant wait sweep", REG_STATUS, status_base());

    // hold a grant past the first bit
    $display("test: late read");
    begin
      int late_before;
      late_before = late_events;
      fork
        begin
          @(posedge hb_read_req[0]);
          buffer_hold_off[0] = 1'b1;
          repeat (60) @(posedge clk);
          #1.0;
          buffer_hold_off[0] = 1'b0;
        end
      join_none
      read_words(REG_BUFFER0_BASE + 15'd100, 3, words);
      check("late word", words[0], LATE_WORD);
      check("word after the late one", words[1], buffer_word(0, 101));
      check("second word after the late one", words[2], buffer_word(0, 102));
      check_true("one late event", late_events == late_before + 1);
      expect_reg("STATUS.SPI_LATE", REG_STATUS, status_base() | 32'h20);
      write_reg(REG_STATUS, 32'hFFFF_FFDF);
      expect_reg("STATUS.SPI_LATE kept by a write of 0", REG_STATUS, status_base() | 32'h20);
      write_reg(REG_STATUS, 32'h20);
      expect_reg("STATUS.SPI_LATE cleared", REG_STATUS, status_base());
    end

    // sweep the late answer across the next due rise
    $display("test: late answer meeting the next due rise");
    for (int wait_cycles = 205; wait_cycles <= 235; wait_cycles++) begin
      int late_before;
      int late_words;
      late_before = late_events;
      late_words = 0;
      fork
        begin
          @(posedge hb_read_req[0]);
          buffer_hold_off[0] = 1'b1;
          repeat (wait_cycles) @(posedge clk);
          #1.0;
          buffer_hold_off[0] = 1'b0;
        end
      join_none
      read_words(REG_BUFFER0_BASE + 15'd300, 3, words);
      #(20 * CORE_PERIOD);
      for (int i = 0; i < 3; i++) begin
        if (words[i] == LATE_WORD) begin
          late_words++;
        end else begin
          check($sformatf("word %0d after a %0d-cycle grant wait", i, wait_cycles), words[i], buffer_word(0, 300 + i));
        end
      end
      check_true($sformatf("first word late after a %0d-cycle grant wait", wait_cycles), words[0] == LATE_WORD);
      check_true($sformatf("late events match late words after a %0d-cycle grant wait", wait_cycles),
                 late_events - late_before == late_words);
    end
    write_reg(REG_STATUS, 32'h20);

    // write behind a stalled read
    $display("test: write behind a stalled read");
    begin
      int late_before;
      late_before = late_events;
      fork
        begin
          @(posedge hb_read_req[0]);
          buffer_hold_off[0] = 1'b1;
          repeat (1000) @(posedge clk);
          #1.0;
          buffer_hold_off[0] = 1'b0;
        end
      join_none
      read_reg(REG_BUFFER0_BASE + 15'd200, value);
      check("stalled read", value, LATE_WORD);
      write_reg(REG_IF_L5, 32'hDEAD_0000);
      wait (!buffer_hold_off[0]);
      #(20 * CORE_PERIOD);
      check_true("late events for the read and the dropped write", late_events == late_before + 2);
      expect_reg("IF_L5 after a dropped write", REG_IF_L5, 32'h0);
      write_reg(REG_IF_L5, 32'hF00D_0000);
      expect_reg("IF_L5 written after the stall", REG_IF_L5, 32'hF00D_0000);
      write_reg(REG_STATUS, 32'h20);
    end

    // raise, enable and clear each interrupt
    $display("test: interrupts");
    write_reg(REG_CTRL, 32'h9);
    for (int i = 0; i < 5; i++) begin
      if (i == 2) begin
        @(negedge clk);
        overrun_set[1][N - 1] = 1'b1;
        @(negedge clk);
        overrun_set[1][N - 1] = 1'b0;
      end else if (i == 3) begin
        write_reg(REG_BIST_CTRL, 32'h1);
        wait (bist_done);
      end else begin
        pulse_event(i);
      end
      #(4 * CORE_PERIOD);
      expect_reg($sformatf("IRQ_STATUS bit %0d set", i), REG_IRQ_STATUS, 32'(1) << i);
      check_true($sformatf("irq low while bit %0d disabled", i), !irq);
      write_reg(REG_IRQ_ENABLE, 32'h1F & ~(32'(1) << i));
      check_true($sformatf("irq low with other bits enabled, bit %0d", i), !irq);
      write_reg(REG_IRQ_ENABLE, 32'(1) << i);
      check_true($sformatf("irq high for bit %0d", i), irq);
      irq_conflict_events = 5'(1) << i;
      write_reg(REG_IRQ_STATUS, 32'(1) << i);
      irq_conflict_events = '0;
      expect_reg($sformatf("IRQ_STATUS bit %0d kept by an event in the W1C cycle", i), REG_IRQ_STATUS,
                 (i == 2 || i == 3) ? 32'd0 : 32'(1) << i);
      write_reg(REG_IRQ_STATUS, 32'(1) << i);
      expect_reg($sformatf("IRQ_STATUS bit %0d cleared", i), REG_IRQ_STATUS, 32'h0);
      check_true($sformatf("irq low after clear, bit %0d", i), !irq);
    end
    write_reg(REG_IRQ_ENABLE, 32'h0);

    // set and clear dump overrun flags
    $display("test: dump overrun flags");
    @(negedge clk);
    overrun_set[0] = N'(1);
    overrun_set[2] = N'(1) << (N - 2);
    @(negedge clk);
    overrun_set[0] = '0;
    overrun_set[2] = '0;
    expect_reg("DUMP_OVERRUN", REG_DUMP_OVERRUN, 32'h1 | (32'h1 << (8 + N - 1)) | (32'h1 << (16 + N - 2)));
    expect_reg("IRQ_STATUS after more overruns", REG_IRQ_STATUS, 32'h4);
    for (int b = 0; b < NUM_BANDS; b++) begin
      overrun_clear_seen[b] = '0;
    end
    overrun_clear_cycles = 0;
    write_reg(REG_DUMP_OVERRUN, 32'h1 << (8 + N - 1));
    check_true("one clear pulse of one cycle", overrun_clear_cycles == 1);
    check_true("clear pulse on the right bit", overrun_clear_seen[1] == N'(1) << (N - 1)
                                               && overrun_clear_seen[0] == '0 && overrun_clear_seen[2] == '0);
    expect_reg("DUMP_OVERRUN after W1C", REG_DUMP_OVERRUN, 32'h1 | (32'h1 << (16 + N - 2)));
    write_reg(REG_DUMP_OVERRUN, 32'hFFFF_FFFF);
    expect_reg("DUMP_OVERRUN all cleared", REG_DUMP_OVERRUN, 32'h0);
    write_reg(REG_IRQ_STATUS, 32'h1F);

    // drive status inputs from the receiver and host writer
    $display("test: status and counter registers");
    @(negedge clk);
    for (int b = 0; b < NUM_BANDS; b++) begin
      fifo_overflow[b] = (b != 1);
      lock_flags[b] = N'(b + 1);
      fade_flags[b] = N'(1) << b;
    end
    test_spare = 1'b1;
    fade_switch_last = 8'd17;
    fade_switch_max = 8'd23;
    window_count = 16'hBEEF;
    buffer_host_index = 1'b1;
    buffer_host_held = 1'b0;
    buffer_fill = 10'h2A5;
    records_dropped = 16'h1234;
    expect_reg("STATUS with FIFO overflow and test_spare", REG_STATUS, status_base() | 32'h1500);
    expect_reg("LOCK_STATUS", REG_LOCK_STATUS, 32'h0003_0201);
    expect_reg("FADE_STATUS", REG_FADE_STATUS, 32'h0004_0201);
    expect_reg("FADE_SWITCH", REG_FADE_SWITCH, 32'h0000_1711);
    expect_reg("WINDOW_COUNT", REG_WINDOW_COUNT, 32'h0000_BEEF);
    expect_reg("BUFFER_STATUS", REG_BUFFER_STATUS, 32'h1234_0A95);
    buffer_host_index = 1'b0;
    buffer_host_held = 1'b1;
    expect_reg("BUFFER_STATUS held", REG_BUFFER_STATUS, 32'h1234_0A96);
    test_spare = 1'b0;
    for (int b = 0; b < NUM_BANDS; b++) begin
      fifo_overflow[b] = 1'b0;
    end

    // check the sample counts and PPS_SEEN
    read_reg(REG_SAMPLE_COUNT, value);
    check_true("SAMPLE_COUNT moves with its input", value != 32'd0 && value <= sample_count);
    @(negedge clk);
    pps_pulse = 1'b1;
    @(negedge clk);
    pps_pulse = 1'b0;
    expect_reg("PPS_SAMPLE_COUNT", REG_PPS_SAMPLE_COUNT, pps_sample_expected);
    expect_reg("STATUS.PPS_SEEN", REG_STATUS, status_base() | 32'h4000);
    pps_conflict = 1'b1;
    write_reg(REG_STATUS, 32'h4000);
    pps_conflict = 1'b0;
    expect_reg("STATUS.PPS_SEEN kept by a pps edge in the W1C cycle", REG_STATUS, status_base() | 32'h4000);
    write_reg(REG_STATUS, 32'h4000);
    expect_reg("STATUS.PPS_SEEN cleared", REG_STATUS, status_base());

    // count busy cycles, then clear them by the receiver reset
    write_reg(REG_CTRL, 32'h8);
    @(negedge clk);
    engine_busy = 1'b1;
    repeat (37) @(negedge clk);
    engine_busy = 1'b0;
    repeat (5) @(negedge clk);
    engine_busy = 1'b1;
    repeat (5) @(negedge clk);
    engine_busy = 1'b0;
    expect_reg("ENGINE_BUSY", REG_ENGINE_BUSY, 32'd42);
    write_reg(REG_CTRL, 32'h9);
    expect_reg("ENGINE_BUSY cleared by the receiver reset", REG_ENGINE_BUSY, 32'd0);

    // release the buffer
    buffer_release_pulses = 0;
    write_words(REG_BUFFER_RELEASE, '{32'h0, 32'h0});
    check_true("one release pulse a write", buffer_release_pulses == 1);

    // start BIST, refused and accepted, and read blocked buffers
    $display("test: BIST start, refusal and blocked buffer reads");
    write_reg(REG_CTRL, 32'h8);
    bist_start_pulses = 0;
    write_reg(REG_BIST_CTRL, 32'h1);
    check_true("start refused while the receiver runs", bist_start_pulses == 0);
    expect_reg("STATUS.BIST_REFUSED", REG_STATUS, status_base() | 32'h8);
    write_reg(REG_STATUS, 32'h8);
    write_reg(REG_CTRL, 32'h9);
    write_reg(REG_BIST_CTRL, 32'hFFFF_FFFE);
    check_true("bit 0 clear starts nothing", bist_start_pulses == 0);
    expect_reg("STATUS before the start", REG_STATUS, 32'h2006);
    bist_length = 4000;
    write_reg(REG_BIST_CTRL, 32'h1);
    check_true("one start pulse", bist_start_pulses == 1);
    expect_reg("STATUS while busy", REG_STATUS, 32'h2001);
    write_reg(REG_CTRL, 32'h8);
    expect_reg("receiver reset held by BIST", REG_STATUS, 32'h2001);
    write_reg(REG_CTRL, 32'h9);
    write_reg(REG_BIST_CTRL, 32'h1);
    check_true("start refused while busy", bist_start_pulses == 1);
    expect_reg("STATUS.BIST_REFUSED while busy", REG_STATUS, 32'h2009);
    expect_reg("BIST_RESULT while busy", REG_BIST_RESULT, 32'h400);
    begin
      int accesses_before;
      accesses_before = buffer_accesses[0] + buffer_accesses[1];
      read_words(REG_BUFFER0_BASE + 15'd7, 2, words);
      check("blocked buffer 0 read", words[0], BLOCKED_WORD);
      check("blocked buffer 0 read, second word", words[1], BLOCKED_WORD);
      read_reg(REG_BUFFER1_BASE, value);
      check("blocked buffer 1 read", value, BLOCKED_WORD);
      check_true("no macro access while blocked", buffer_accesses[0] + buffer_accesses[1] == accesses_before);
    end
    expect_reg("STATUS.BUFFER_BLOCKED", REG_STATUS, 32'h2019);
    write_reg(REG_STATUS, 32'h18);
    wait (bist_done);
    #(4 * CORE_PERIOD);
    expect_reg("BIST_RESULT", REG_BIST_RESULT, {21'd0, 3'b011, 1'b0, bist_fail_pattern});
    expect_reg("BIST_CYCLES", REG_BIST_CYCLES, 32'd4000);
    expect_reg("STATUS after BIST", REG_STATUS, 32'h2006);
    read_reg(REG_BUFFER0_BASE + 15'd7, value);
    check("buffer read after BIST", value, buffer_word(0, 7));
    write_reg(REG_IRQ_STATUS, 32'h1F);

    // read bursts across the end of a BIST run (R8)
    $display("test: buffer bursts across the end of BIST");
    for (int phase = 0; phase < 6; phase++) begin
      int first_data;
      bist_length = 700 + 97 * phase;
      write_reg(REG_BIST_CTRL, 32'h1);
      read_words(REG_BUFFER1_BASE + 15'd300, 12, words);
      first_data = -1;
      for (int i = 0; i < 12; i++) begin
        if (words[i] == BLOCKED_WORD) begin
          check_true($sformatf("no blocked word after data, phase %0d word %0d", phase, i), first_data < 0);
        end else begin
          if (first_data < 0) begin
            first_data = i;
          end
          check($sformatf("burst across BIST end, phase %0d word %0d", phase, i), words[i], buffer_word(1, 300 + i));
        end
      end
      check_true($sformatf("burst saw both sides of the BIST end, phase %0d", phase), first_data > 0);
      check_true("no macro access during BIST", blocked_accesses == 0);
      write_reg(REG_STATUS, 32'h18);
    end

    // report
    #(100.0);
    $display("spi_regs_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "spi_regs_tb FAILED");
    end
    $display("spi_regs_tb PASSED");
    $finish;
  end

  // watchdog
  initial begin
    #(50_000_000.0);
    $fatal(1, "spi_regs_tb timed out");
  end

endmodule
