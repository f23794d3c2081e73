// Register and BIST runs

  // reset value and implemented bits of every control register
  typedef struct {
    logic [14:0] address;
    logic [31:0] reset_value;
    logic [31:0] mask;
    string       name;
  } register_t;

  function automatic register_t register_entry(input logic [14:0] address, input logic [31:0] reset_value,
                                               input logic [31:0] mask, input string name);
    register_t entry;
    entry.address = address;
    entry.reset_value = reset_value;
    entry.mask = mask;
    entry.name = name;
    return entry;
  endfunction

  // registers 0x00 to 0x18 after a chip reset, with test_spare low
  task automatic check_reset_values(input string when);
    logic [31:0] words[$];
    register_t expected [25];
    expected[0]  = register_entry(REG_ID, CHIP_ID, '1, "ID");
    expected[1]  = register_entry(REG_CTRL, CTRL_RESET_VALUE, '1, "CTRL");
    expected[2]  = register_entry(REG_STATUS, 32'h0000_2000, '1, "STATUS");
    expected[3]  = register_entry(REG_IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE");
    expected[4]  = register_entry(REG_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS");
    expected[5]  = register_entry(REG_BIST_CTRL, 32'h0, '1, "BIST_CTRL");
    expected[6]  = register_entry(REG_BIST_RESULT, 32'h0, '1, "BIST_RESULT");
    expected[7]  = register_entry(REG_BIST_CYCLES, 32'h0, '1, "BIST_CYCLES");
    expected[8]  = register_entry(REG_TEST_WINDOW, TEST_WINDOW_RESET, '1, "TEST_WINDOW");
    expected[9]  = register_entry(REG_SAMPLE_COUNT, 32'h0, '1, "SAMPLE_COUNT");
    expected[10] = register_entry(REG_PPS_SAMPLE_COUNT, 32'h0, '1, "PPS_SAMPLE_COUNT");
    expected[11] = register_entry(REG_IF_L1, 32'h0, '1, "IF_L1");
    expected[12] = register_entry(REG_IF_L2, 32'h0, '1, "IF_L2");
    expected[13] = register_entry(REG_IF_L5, 32'h0, '1, "IF_L5");
    expected[14] = register_entry(REG_LOOP_CONFIG0, LOOP_CONFIG0_RESET, '1, "LOOP_CONFIG0");
    expected[15] = register_entry(REG_LOOP_CONFIG1, LOOP_CONFIG1_RESET, '1, "LOOP_CONFIG1");
    expected[16] = register_entry(REG_BUFFER_STATUS, BUFFER_STATUS_RESET, '1, "BUFFER_STATUS");
    expected[17] = register_entry(REG_BUFFER_RELEASE, 32'h0, '1, "BUFFER_RELEASE");
    expected[18] = register_entry(REG_CAPTURE_CTRL, 32'h0000_0100, '1, "CAPTURE_CTRL");
    expected[19] = register_entry(REG_DUMP_OVERRUN, 32'h0, '1, "DUMP_OVERRUN");
    expected[20] = register_entry(REG_LOCK_STATUS, 32'h0, '1, "LOCK_STATUS");
    expected[21] = register_entry(REG_FADE_STATUS, 32'h0, '1, "FADE_STATUS");
    expected[22] = register_entry(REG_ENGINE_BUSY, 32'h0, '1, "ENGINE_BUSY");
    expected[23] = register_entry(REG_FADE_SWITCH, 32'h0, '1, "FADE_SWITCH");
    expected[24] = register_entry(REG_WINDOW_COUNT, 32'h0, '1, "WINDOW_COUNT");
    spi_read_words(REG_ID, 25, words);
    for (int k = 0; k < 25; k++) begin
      check_equal(words[k] & expected[k].mask, expected[k].reset_value & expected[k].mask,
                  $sformatf("%s %s", expected[k].name, when));
    end
  endtask

  // write a value and read it back
  task automatic write_and_expect(input logic [14:0] address, input logic [31:0] value, input logic [31:0] expected, input string what);
    reg_write(address, value);
    reg_expect(address, '1, expected, what);
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] words[$];
    logic [31:0] ones[$];
    logic [31:0] pattern;
    logic [14:0] address;
    logic [31:0] code_init_mask [3];
    int          channel;

    power_on();

    // write as the first frame after reset, SCK idle since power-up
    progress("registers: first frame after reset");
    reg_write(REG_IF_L5, 32'hA5C3_0F96);
    reg_expect(REG_IF_L5, '1, 32'hA5C3_0F96, "IF_L5 written by the first frame after reset");
    reg_write(REG_IF_L5, 32'h0);

    // reset values
    progress("registers: reset values");
    check_reset_values("after power-up");

    // ones over 0x09 to 0x18: read-only words keep their values, writable bits take them
    progress("registers: read-only, write-only and read-write words");
    ones.delete();
    for (int k = 0; k < 16; k++) begin
      ones.push_back(32'hFFFF_FFFF);
    end
    spi_write_words(REG_SAMPLE_COUNT, ones);
    spi_read_words(REG_SAMPLE_COUNT, 16, words);
    check_equal(words[0], 32'h0, "SAMPLE_COUNT ignores writes");
    check_equal(words[1], 32'h0, "PPS_SAMPLE_COUNT ignores writes");
    check_equal(words[2], 32'hFFFF_FFFF, "IF_L1 all ones");
    check_equal(words[3], 32'hFFFF_FFFF, "IF_L2 all ones");
    check_equal(words[4], 32'hFFFF_FFFF, "IF_L5 all ones");
    check_equal(words[5], LOOP_CONFIG0_MASK, "LOOP_CONFIG0 all ones");
    check_equal(words[6], LOOP_CONFIG1_MASK, "LOOP_CONFIG1 all ones");
    check_equal(words[8], 32'h0, "BUFFER_RELEASE reads 0");
    check_equal(words[9] & CAPTURE_CTRL_MASK, CAPTURE_CTRL_MASK, "CAPTURE_CTRL all ones");
    check_equal(words[10], 32'h0, "DUMP_OVERRUN is not set by writes");
    check_equal(words[11], 32'h0, "LOCK_STATUS ignores writes");
    check_equal(words[12], 32'h0, "FADE_STATUS ignores writes");
    check_equal(words[13], 32'h0, "ENGINE_BUSY ignores writes");
    check_equal(words[14], 32'h0, "FADE_SWITCH ignores writes");
    check_equal(words[15], 32'h0, "WINDOW_COUNT ignores writes");
    words.delete();
    words.push_back(32'h0123_4567);
    words.push_back(32'h89AB_CDEF);
    words.push_back(32'hFEDC_BA98);
    words.push_back(32'h0);
    words.push_back(32'h0);
    spi_write_words(REG_IF_L1, words);
    spi_read_words(REG_IF_L1, 5, words);
    check_equal(words[0], 32'h0123_4567, "IF_L1 after a burst write");
    check_equal(words[1], 32'h89AB_CDEF, "IF_L2 after a burst write");
    check_equal(words[2], 32'hFEDC_BA98, "IF_L5 after a burst write");
    check_equal(words[3], 32'h0, "LOOP_CONFIG0 zero");
    check_equal(words[4], 32'h0, "LOOP_CONFIG1 zero");
    ones.delete();
    for (int k = 0; k < 4; k++) begin
      ones.push_back(32'hFFFF_FFFF);
    end
    spi_write_words(REG_ID, ones);
    reg_expect(REG_ID, '1, CHIP_ID, "ID ignores writes");
    write_and_expect(REG_IRQ_ENABLE, 32'hFFFF_FFE0, 32'h0, "IRQ_ENABLE bits above 4");
    write_and_expect(REG_IRQ_ENABLE, 32'h0000_0015, 32'h0000_0015, "IRQ_ENABLE pattern");
    write_and_expect(REG_CTRL, 32'hFFFF_FFE0 | CTRL_RX_RESET, CTRL_RX_RESET, "CTRL bits above 4");
    write_and_expect(REG_CTRL, 32'h0000_001F, 32'h0000_001F, "CTRL all bits");
    write_and_expect(REG_TEST_WINDOW, 32'h1234_5678, 32'h1234_5678, "TEST_WINDOW above the floor");
    write_and_expect(REG_TEST_WINDOW, 32'h0070_003F, 32'h0080_1040, "TEST_WINDOW below the floor");
    write_and_expect(REG_TEST_WINDOW, 32'hFFF0_0000, 32'hFFF0_1040, "TEST_WINDOW record and dump fields at zero");

    // back to the reset values, then the whole block again
    words.delete();
    words.push_back(CTRL_RESET_VALUE);
    words.push_back(32'h0000_4038);
    words.push_back(32'h0);
    words.push_back(32'h1F);
    words.push_back(32'h0);
    words.push_back(32'h0);
    words.push_back(32'h0);
    words.push_back(TEST_WINDOW_RESET);
    words.push_back(32'h0);
    words.push_back(32'h0);
    words.push_back(32'h0);
    words.push_back(32'h0);
    words.push_back(32'h0);
    words.push_back(LOOP_CONFIG0_RESET);
    words.push_back(LOOP_CONFIG1_RESET);
    words.push_back(32'h0);
    words.push_back(32'h0);
    words.push_back(32'h0000_0100);
    spi_write_words(REG_CTRL, words);
    check_reset_values("after writes of the reset values");

    // channel set-up of three channels, refused while enabled
    progress("registers: channel set-up");
    code_init_mask[BAND_L1] = 32'h0000_03FF;
    code_init_mask[BAND_L2] = 32'h07FF_FFFF;
    code_init_mask[BAND_L5] = 32'h0000_1FFF;
    for (int band = 0; band < NUM_BANDS; band++) begin
      channel = (band == BAND_L1) ? 0 : ((band == BAND_L2) ? NUM_CHANNELS - 1 : NUM_CHANNELS / 2);
      pattern = 32'h9E37_79B9 * (band * 8 + channel + 1);
      spi_read_words(channel_address(band, channel, FIELD_CTRL), 8, words);
      foreach (words[k]) begin
        check_equal(words[k], 32'h0, $sformatf("band %0d channel %0d field %0d after power-up", band, channel, k));
      end
      words.delete();
      words.push_back(32'hFFFF_FFFC);
      words.push_back(pattern);
      words.push_back(~pattern);
      words.push_back(pattern ^ 32'h5A5A_5A5A);
      words.push_back(32'hFFFF_FFFF);
      words.push_back(pattern + 32'h1111);
      words.push_back(32'hFFFF_FFFF);
      words.push_back(32'hFFFF_FFFF);
      spi_write_words(channel_address(band, channel, FIELD_CTRL), words);

      // enabled with a timed start, then every field written again
      reg_write(channel_address(band, channel, FIELD_CTRL), 32'h0000_0003);
      words.delete();
      for (int k = 1; k < 8; k++) begin
        words.push_back(32'(k));
      end
      spi_write_words(channel_address(band, channel, FIELD_CARRIER), words);
      spi_read_words(channel_address(band, channel, FIELD_CTRL), 8, words);
      check_equal(words[0], 32'h3, $sformatf("CH_CTRL band %0d channel %0d", band, channel));
      check_equal(words[1], pattern, $sformatf("CARRIER band %0d channel %0d, refused while enabled", band, channel));
      check_equal(words[2], ~pattern, $sformatf("CODE band %0d channel %0d, refused while enabled", band, channel));
      check_equal(words[3], pattern ^ 32'h5A5A_5A5A, $sformatf("CODE_PHASE band %0d channel %0d, refused while enabled", band, channel));
      check_equal(words[4], code_init_mask[band], $sformatf("CODE_INIT band %0d channel %0d keeps its own width", band, channel));
      check_equal(words[5], pattern + 32'h1111, $sformatf("START band %0d channel %0d, refused while enabled", band, channel));
      check_equal(words[6], pattern, $sformatf("CARRIER_NOW band %0d channel %0d follows CARRIER in receiver reset", band, channel));
      check_equal(words[7], ~pattern, $sformatf("CODE_NOW band %0d channel %0d follows CODE in receiver reset", band, channel));
      reg_write(channel_address(band, channel, FIELD_CTRL), 32'h0);
      reg_write(channel_address(band, channel, FIELD_CODE_PHASE), 32'h7);
      reg_expect(channel_address(band, channel, FIELD_CODE_PHASE), '1, 32'h7, "CODE_PHASE written once disabled");
    end

    // unmapped addresses read 0 and ignore writes
    progress("registers: unmapped addresses and the address wrap");
    for (int k = 0; k < 6; k++) begin
      case (k)
        0: address = 15'h0019;
        1: address = channel_address(0, NUM_CHANNELS, 0);
        2: address = channel_address(2, 7, 7);
        3: address = 15'h01C0;
        4: address = 15'h4400;
        default: address = 15'h7FFE;
      endcase
      reg_write(address, 32'hFFFF_FFFF);
      reg_expect(address, '1, 32'h0, $sformatf("unmapped address 0x%04h", address));
    end
    spi_read_words(15'h7FFF, 2, words);
    check_equal(words[0], 32'h0, "unmapped address 0x7FFF");
    check_equal(words[1], CHIP_ID, "burst read wraps from 0x7FFF to ID");

    // frames cut short
    progress("registers: frames cut short");
    words.delete();
    words.push_back(32'h1111_1111);
    words.push_back(32'h2222_2222);
    spi_write_words(REG_IF_L1, words);
    words.delete();
    words.push_back(32'hAAAA_AAAA);
    spi_write_cut(REG_IF_L1, words, 31);
    reg_expect(REG_IF_L1, '1, 32'h1111_1111, "word cut after 31 bits is discarded");
    words.push_back(32'hBBBB_BBBB);
    spi_write_cut(REG_IF_L1, words, 52);
    spi_bare_bits({16'h0, 1'b0, REG_IF_L5}, 9);
    spi_read_cut(REG_IF_L1, 20);
    spi_read_words(REG_IF_L1, 3, words);
    check_equal(words[0], 32'hAAAA_AAAA, "first word of a cut burst lands");
    check_equal(words[1], 32'h2222_2222, "second word of a cut burst is discarded");
    check_equal(words[2], 32'h0, "frame cut inside its command writes nothing");

    // spi_cs_n 5 ns after the last SCK rise, at twelve phases of the core clock (R5)
    progress("registers: spi_cs_n raised 5 ns after the last rise");
    for (int phase = 0; phase < 12; phase++) begin
      pattern = 32'hC0DE_0000 + 32'(phase * 32'h0101);
      @(posedge clk_core);
      #(core_period_ns * real'(phase) / 12.0);
      spi_gap_ns = 50.0;
      spi_write_early_end((phase % 2 == 0) ? REG_IF_L2 : REG_IF_L5, pattern, 5.0);
      if (phase % 2 == 1) begin
        spi_read_words(REG_IF_L2, 2, words);
        check_equal(words[0], pattern - 32'h0101, $sformatf("IF_L2 written with spi_cs_n 5 ns after the last rise, phase %0d/12", phase - 1));
        check_equal(words[1], pattern, $sformatf("IF_L5 written with spi_cs_n 5 ns after the last rise, phase %0d/12", phase));
      end
    end
    spi_gap_ns = 60.0;

    // chip reset at its minimum length inside a write frame, then the next frame (R6)
    progress("registers: chip reset pulsed inside write frames");
    for (int bit_index = 0; bit_index < 48; bit_index = bit_index + ((bit_index < 18 || bit_index > 44) ? 1 : 3)) begin
      pattern = 32'h5EED_0000 + 32'(bit_index);
      fork
        reg_write(REG_TEST_WINDOW, pattern);
        begin
          #(12.0 + 2.0 * spi_half_ns * real'(bit_index) + real'(bit_index % 7));
          chip_reset(reset_min_ns);
        end
      join
      reg_expect(REG_TEST_WINDOW, '1, TEST_WINDOW_RESET,
                 $sformatf("TEST_WINDOW after a write frame cut by rst_n before rise %0d, read in the next frame", bit_index + 1));
    end
    reg_expect(REG_IF_L2, '1, 32'h0, "IF_L2 after the chip reset pulses");

    check_reset_release();
    check_idle_channel_words();
    check_test_mode_clocks();
  endtask

  // The core reset releases on the second clk_core edge after rst_n rises, so
  // the core first takes its inputs at the third. A pps pulse that ends just
  // before that edge must be lost, and one that ends just after it seen.
  task automatic check_reset_release();
    logic [31:0] status;
    progress("registers: core reset release against a pps pulse");
    for (int trial = 0; trial < 2; trial++) begin
      spi_claim();
      rst_n = 1'b0;
      #(reset_min_ns);
      @(posedge clk_core);
      #(core_period_ns / 4.0);
      rst_n = 1'b1;
      #(1.0);
      pps = 1'b1;

      // end the pulse 1 ns before or 1 ns after the third edge
      @(posedge clk_core);
      @(posedge clk_core);
      if (trial == 0) begin
        #(core_period_ns - 1.0);
      end else begin
        @(posedge clk_core);
        #(1.0);
      end
      pps = 1'b0;
      spi_in_use = 1'b0;

      reg_read(REG_STATUS, status);
      if (trial == 0) begin
        check(status[STATUS_PPS_SEEN] === 1'b0, "PPS_SEEN stays clear for a pps pulse that ends before the third clk_core edge after rst_n rises");
      end else begin
        check(status[STATUS_PPS_SEEN] === 1'b1, "PPS_SEEN set by a pps pulse that lasts past the third clk_core edge after rst_n rises");
      end
    end
    reg_write(REG_STATUS, 32'h1 << STATUS_PPS_SEEN);
    reg_expect(REG_STATUS, 32'h1 << STATUS_PPS_SEEN, 32'h0, "PPS_SEEN cleared after the release pulses");
  endtask

  // CARRIER_NOW changes only at an enable rise, a receiver reset or a loop
  // write, so a disabled channel keeps it while the receiver runs
  task automatic check_idle_channel_words();
    logic [31:0] words[$];
    logic [31:0] pattern;
    progress("registers: set-up words of disabled channels with the receiver running");
    reg_write(REG_CTRL, CTRL_AIDING_EN);

    // first and last channel of each band, CARRIER_NOW at 0 since the chip reset
    for (int band = 0; band < NUM_BANDS; band++) begin
      for (int channel = 0; channel < NUM_CHANNELS; channel = channel + NUM_CHANNELS - 1) begin
        reg_write(channel_address(band, channel, FIELD_CARRIER), 32'h1357_9BDF + 32'(channel_bit(band, channel)));
      end
    end
    wait_core(8);
    for (int band = 0; band < NUM_BANDS; band++) begin
      for (int channel = 0; channel < NUM_CHANNELS; channel = channel + NUM_CHANNELS - 1) begin
        pattern = 32'h1357_9BDF + 32'(channel_bit(band, channel));
        spi_read_words(channel_address(band, channel, FIELD_CARRIER), 6, words);
        check_equal(words[0], pattern, $sformatf("CARRIER of disabled band %0d channel %0d with the receiver running", band, channel));
        check_equal(words[5], 32'h0, $sformatf("CARRIER_NOW of disabled band %0d channel %0d keeps its value while the receiver runs", band, channel));
      end
    end

    // a timed start far ahead, so the channel never runs
    reg_write(channel_address(BAND_L1, 0, FIELD_START), 32'hFFFF_0000);
    channel_enable(BAND_L1, 0, 1'b1);
    reg_expect(channel_address(BAND_L1, 0, FIELD_CARRIER_NOW), '1, 32'h1357_9BDF, "CARRIER_NOW takes CARRIER at the enable rise");
    channel_disable(BAND_L1, 0);
    reg_write(REG_CTRL, CTRL_RESET_VALUE);
  endtask

  // In test mode the sample domain runs on clk_core and the sample hold is
  // masked, so with CTRL at its reset value every FIFO fills and drops. The
  // SCK domain runs on clk_core too, so STATUS is read with clk_core as SCK.
  task automatic check_test_mode_clocks();
    logic [31:0] words[$];
    progress("registers: test mode with scan_en low, sample and SCK domains on clk_core");
    spi_claim();

    // enter test mode under a chip reset
    @(negedge clk_core);
    rst_n = 1'b0;
    test_mode = 1'b1;
    spi_cs_n = 1'b0;
    #(reset_min_ns);
    @(negedge clk_core);
    rst_n = 1'b1;

    // CTRL, STATUS and IRQ_ENABLE, whose first word may come back late at this rate
    core_clock_read(REG_CTRL, 3, words);
    spi_cs_n = 1'b1;
    wait_core(40);
    progress($sformatf("registers: test mode read 0x%08h 0x%08h 0x%08h", words[0], words[1], words[2]));
    check(words[0] === CTRL_RESET_VALUE || words[0] === LATE_WORD, "CTRL read in test mode, on time or late");
    check_equal(words[1] & ~(32'h1 << STATUS_SPI_LATE), 32'h0000_2700,
                "STATUS in test mode: every FIFO dropped samples on clk_core with the receiver reset in force");
    check_equal(words[2], 32'h0, "IRQ_ENABLE read in test mode");

    // leave test mode under a chip reset
    rst_n = 1'b0;
    test_mode = 1'b0;
    #(reset_min_ns);
    rst_n = 1'b1;
    spi_in_use = 1'b0;
    #(200.0);
    check_reset_values("after test mode");
  endtask

  // start a BIST run and count core cycles from the write's last SCK rise to bist_done
  longint bist_pin_cycles;
  realtime bist_start_time;

  task automatic bist_run_timed();
    longint start_cycle;
    bist_pin_cycles = -1;
    fork
      reg_write(REG_BIST_CTRL, 32'h1);
      begin
        wait (spi_cs_n === 1'b0);
        repeat (48) @(posedge spi_sck);
        start_cycle = longint'(core_cycles);
        bist_start_time = $realtime;
        while (bist_done !== 1'b0 && longint'(core_cycles) - start_cycle < 64) begin
          @(posedge clk_core);
        end
        check(bist_done === 1'b0, "bist_done falls when a run starts");
        while (bist_done !== 1'b1 && longint'(core_cycles) - start_cycle < 20000) begin
          @(posedge clk_core);
        end
        check(bist_done === 1'b1, "bist_done rises within 20,000 cycles");
        bist_pin_cycles = longint'(core_cycles) - start_cycle;
      end
    join
  endtask

  // words of a burst that crosses a BIST run are blocked, then real, never anything else
  task automatic check_blocked_burst(input logic [31:0] words[$], input logic [31:0] real_value, input string what,
                                     output int blocked);
    bit seen_real;
    blocked = 0;
    seen_real = 1'b0;
    foreach (words[k]) begin
      if (words[k] === BLOCKED_WORD) begin
        blocked = blocked + 1;
        check(!seen_real, $sformatf("%s: word %0d blocked after a real word", what, k));
      end else begin
        seen_real = 1'b1;
        check_equal(words[k], real_value, $sformatf("%s: word %0d", what, k));
      end
    end
  endtask

  task automatic run_mbist();
    logic [31:0] value;
    logic [31:0] early_count;
    logic [31:0] late_count;
    logic [31:0] words[$];
    longint      pin_cycles;
    longint      bist_cycles;
    int          blocked;
    logic [14:0] buffer_base;
    real         end_offset_ns;

    power_on();

    // start refused while the receiver runs
    progress("mbist: start refused while the receiver runs");
    reg_write(REG_CTRL, CTRL_AIDING_EN);
    reg_write(REG_BIST_CTRL, 32'h1);
    wait_core(20);
    reg_expect(REG_STATUS, 32'h0000_000F, 32'h0000_0008, "STATUS after a start refused with RX_RESET at 0");
    reg_expect(REG_BIST_RESULT, '1, 32'h0, "BIST_RESULT after a refused start");
    check(bist_done === 1'b0 && bist_fail === 1'b0, "BIST pins low after a refused start");
    reg_expect(REG_BIST_CYCLES, '1, 32'h0, "BIST_CYCLES after a refused start");
    reg_write(REG_STATUS, 32'h0000_0008);
    reg_expect(REG_STATUS, 32'h0000_0008, 32'h0, "BIST_REFUSED cleared by writing 1");
    reg_write(REG_CTRL, CTRL_RESET_VALUE);

    // first run, timed from the start write
    progress("mbist: first run");
    reg_write(REG_IRQ_ENABLE, 32'h1 << IRQ_BIST_DONE);
    check(irq === 1'b0, "irq low before the first run");
    fork
      bist_run_timed();
      begin
        #(6000.0);
        reg_read(REG_BIST_CYCLES, early_count);
        reg_expect(REG_STATUS, 32'h0000_2007, 32'h0000_2001, "STATUS busy during a run");
        reg_expect(REG_BIST_RESULT, 32'h0000_0700, 32'h0000_0400, "BIST_RESULT busy during a run");
        reg_write(REG_CTRL, CTRL_AIDING_EN | CTRL_TEST_WINDOW_EN);
        reg_expect(REG_STATUS, 32'h1 << STATUS_RX_RESET_ACTIVE, 32'h1 << STATUS_RX_RESET_ACTIVE,
                   "receiver reset held by the run with CTRL.RX_RESET cleared");
        reg_expect(REG_SAMPLE_COUNT, '1, 32'h0, "SAMPLE_COUNT held at 0 during a run");
        spi_read_words(REG_BUFFER0_BASE, 2, words);
        check_equal(words[0], BLOCKED_WORD, "BUFFER0 read during a run");
        check_equal(words[1], BLOCKED_WORD, "BUFFER0 burst read during a run");
        spi_read_words(REG_BUFFER1_BASE + 15'h1FF, 1, words);
        check_equal(words[0], BLOCKED_WORD, "BUFFER1 read during a run");
        reg_expect(REG_STATUS, 32'h1 << STATUS_BUFFER_BLOCKED, 32'h1 << STATUS_BUFFER_BLOCKED, "BUFFER_BLOCKED set by a read during a run");
        reg_read(REG_BIST_CYCLES, late_count);
        progress($sformatf("mbist: BIST_CYCLES %0d and %0d during the run", early_count, late_count));
        check(early_count > 0 && late_count > early_count && late_count < BIST_RUN_CYCLES, "BIST_CYCLES counts up during a run");
        reg_write(REG_BIST_CTRL, 32'h1);
        reg_expect(REG_STATUS, 32'h1 << STATUS_BIST_REFUSED, 32'h1 << STATUS_BIST_REFUSED, "second start during a run refused");
        reg_write(REG_CTRL, CTRL_RESET_VALUE);
      end
    join
    pin_cycles = bist_pin_cycles;
    reg_read(REG_BIST_CYCLES, value);
    bist_cycles = longint'(value);
    progress($sformatf("mbist: BIST_CYCLES %0d, %0d core cycles from the write to bist_done", bist_cycles, pin_cycles));
    figure("mbist_cycles", bist_cycles);
    check(bist_cycles > 5120 && bist_cycles <= 6000, "BIST_CYCLES within 5,120 to 6,000");
    check(bist_cycles == BIST_RUN_CYCLES, "BIST_CYCLES is 5,127 after a run, as the MBIST section gives it");
    check(pin_cycles >= bist_cycles && pin_cycles <= bist_cycles + 12,
          "BIST_CYCLES agrees with the cycles counted from the start write to bist_done");
    check(bist_fail === 1'b0, "bist_fail low after a good run");
    reg_expect(REG_BIST_RESULT, '1, 32'h0000_0100, "BIST_RESULT after a good run");
    reg_expect(REG_STATUS, 32'h0000_0007, 32'h0000_0002, "STATUS done, not busy, not failed");
    reg_expect(REG_IRQ_STATUS, 32'h1F, 32'h1 << IRQ_BIST_DONE, "IRQ_STATUS.BIST_DONE");
    check(irq === 1'b1, "irq high with BIST_DONE enabled");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    wait_core(4);
    check(irq === 1'b0, "irq low with BIST_DONE masked");
    reg_write(REG_IRQ_ENABLE, 32'h1 << IRQ_BIST_DONE);
    wait_core(4);
    check(irq === 1'b1, "irq high again once unmasked");
    reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_BIST_DONE);
    wait_core(4);
    check(irq === 1'b0, "irq low once BIST_DONE is cleared");
    reg_expect(REG_IRQ_STATUS, 32'h1F, 32'h0, "IRQ_STATUS cleared by writing 1");
    reg_write(REG_STATUS, 32'h0000_0018);
    reg_expect(REG_STATUS, 32'h0000_0018, 32'h0, "BIST_REFUSED and BUFFER_BLOCKED cleared by writing 1");
    reg_expect(REG_BIST_CYCLES, '1, BIST_RUN_CYCLES, "BIST_CYCLES holds its value while no run is busy");

    // macros cleared, seen through both host buffers
    progress("mbist: host buffers read back zero");
    for (int buffer = 0; buffer < 2; buffer++) begin
      buffer_base = (buffer == 0) ? REG_BUFFER0_BASE : REG_BUFFER1_BASE;
      for (int part = 0; part < 3; part++) begin
        spi_read_words(buffer_base + 15'(part * 'hF8), 16, words);
        foreach (words[k]) begin
          check_equal(words[k], 32'h0, $sformatf("BUFFER%0d word 0x%03h after BIST", buffer, part * 'hF8 + k));
        end
      end
    end
    reg_expect(REG_STATUS, 32'h1 << STATUS_BUFFER_BLOCKED, 32'h0, "BUFFER_BLOCKED stays clear for reads after a run");

    // bursts right after the start write and across the end, at several phases
    for (int trial = 0; trial < 3; trial++) begin
      progress($sformatf("mbist: run %0d with bursts across its start and end", trial + 2));
      buffer_base = (trial % 2 == 0) ? REG_BUFFER1_BASE : REG_BUFFER0_BASE;
      spi_gap_ns = 50.0 + 3.1 * real'(trial);
      fork
        bist_run_timed();
        begin
          wait (spi_cs_n === 1'b0);
          wait (spi_cs_n === 1'b1);
          spi_read_words(buffer_base + 15'(trial), 2, words);
          check_blocked_burst(words, 32'h0, "burst right after the start write", blocked);
          check(blocked == 2, "burst right after the start write is blocked");

          // end the run inside the third word of a six-word burst
          end_offset_ns = real'(bist_cycles) * core_period_ns - 1200.0 - 2.5 * 1600.0 + real'(trial) * 533.0 + real'(trial) * 2.9;
          #(bist_start_time + end_offset_ns - $realtime);
          spi_read_words(buffer_base + 15'(8 * trial), 6, words);
          check_blocked_burst(words, 32'h0, $sformatf("burst across the end of run %0d", trial + 2), blocked);
          progress($sformatf("mbist: %0d of 6 words blocked across the end", blocked));
          check(blocked > 0 && blocked < 6, "burst across the end has blocked and real words");
        end
      join
      spi_gap_ns = 60.0;
      reg_expect(REG_BIST_RESULT, '1, 32'h0000_0100, $sformatf("BIST_RESULT after run %0d", trial + 2));
      reg_expect(REG_BIST_CYCLES, '1, BIST_RUN_CYCLES, $sformatf("BIST_CYCLES after run %0d, counted from its own start", trial + 2));
      check(bist_pin_cycles >= BIST_RUN_CYCLES && bist_pin_cycles <= BIST_RUN_CYCLES + 12,
            $sformatf("run %0d takes %0d cycles from the start write to bist_done", trial + 2, bist_pin_cycles));
      reg_expect(REG_STATUS, 32'h1 << STATUS_BUFFER_BLOCKED, 32'h1 << STATUS_BUFFER_BLOCKED, "BUFFER_BLOCKED set by the blocked words");
      reg_write(REG_STATUS, 32'h1 << STATUS_BUFFER_BLOCKED);
      spi_read_words(buffer_base, 4, words);
      foreach (words[k]) begin
        check_equal(words[k], 32'h0, "host buffer after a run");
      end
      reg_expect(REG_STATUS, 32'h1 << STATUS_BUFFER_BLOCKED, 32'h0, "reads after a run are not blocked");
    end
    reg_expect(REG_BIST_CYCLES, '1, BIST_RUN_CYCLES, "BIST_CYCLES still holds after the last run");
  endtask
