// Receiver runs

  localparam logic [31:0] TEST_WINDOW_FLOOR = 32'h0080_1040;

  // one satellite on channel 0 of every band, started together after the receiver reset
  task automatic start_one_satellite(input logic [31:0] ctrl_bits, input logic [31:0] start_index, input int amplitude);
    set_intermediate_frequencies(4.092e6, -3.1e6, 2.046e6);
    place_satellite(BAND_L1, 0, 0, 1, 1200.0, amplitude, start_index);
    place_satellite(BAND_L2, 0, 0, 2, 935.0, amplitude, start_index);
    place_satellite(BAND_L5, 0, 0, 3, 896.0, amplitude, start_index);
    for (int band = 0; band < NUM_BANDS; band++) begin
      channel_enable(band, 0, 1'b1);
    end
    ctrl_write_aligned(ctrl_bits & ~CTRL_RX_RESET);
    for (int band = 0; band < NUM_BANDS; band++) begin
      source_restart(band, 0, start_index);
    end
  endtask

  // SAMPLE_COUNT must follow the samples that arrived since a time, within a few samples
  task automatic check_count_since(input realtime since, input string what);
    logic [31:0] count;
    real expected;
    reg_read(REG_SAMPLE_COUNT, count);
    expected = ($realtime - since) / SAMPLE_PERIOD_NS;
    check_range(real'(count), expected - 60.0, expected + 4.0, what);
  endtask

  task automatic run_resets();
    record_t     records[$];
    logic [31:0] value;
    logic [31:0] first;
    logic [31:0] words[$];
    realtime     released;

    // short variant for a random start state: the chip reset at its minimum length only
    if ($test$plusargs("quick")) begin
      power_on_ns = RESET_MIN_NS;
      power_on();
      progress("resets: minimum chip reset from the start state");
      check_reset_values("after a minimum-length chip reset");
      reg_write(REG_TEST_WINDOW, TEST_WINDOW_FLOOR);
      start_one_satellite(CTRL_AIDING_EN | CTRL_TEST_WINDOW_EN | CTRL_LOOP_OPEN, 32'd300, 80);
      released = $realtime - spi_gap_ns - spi_tail_ns - spi_half_ns;
      wait_samples(200);
      check_count_since(released, "SAMPLE_COUNT after the first receiver start");
      reg_expect(REG_STATUS, 32'h0000_2700, 32'h0, "no FIFO overflow and no receiver reset after the start");
      reg_expect(REG_DUMP_OVERRUN, '1, 32'h0, "no dump overrun after the start");
      return;
    end

    power_on();
    reg_write(REG_TEST_WINDOW, TEST_WINDOW_FLOOR);
    start_one_satellite(CTRL_AIDING_EN | CTRL_TEST_WINDOW_EN | CTRL_LOOP_OPEN, 32'd400, 80);
    wait_samples(600);
    check_pps();

    // receiver reset alone, with smp_clk running
    progress("resets: receiver reset in mid-traffic");
    reg_read(REG_SAMPLE_COUNT, first);
    check(first > 600, "SAMPLE_COUNT runs before the receiver reset");
    ctrl_set(CTRL_RX_RESET, 32'h0);
    reg_expect(REG_SAMPLE_COUNT, '1, 32'h0, "SAMPLE_COUNT cleared by the receiver reset");
    reg_expect(REG_STATUS, 32'h1 << STATUS_RX_RESET_ACTIVE, 32'h1 << STATUS_RX_RESET_ACTIVE, "RX_RESET_ACTIVE while held");
    wait_samples(200);
    spi_read_words(REG_SAMPLE_COUNT, 1, words);
    check_equal(words[0], 32'h0, "SAMPLE_COUNT held at 0 with smp_clk running");
    spi_read_words(REG_IF_L1, 3, words);
    check_equal(words[0], if_word[BAND_L1], "IF_L1 kept through the receiver reset");
    check_equal(words[2], if_word[BAND_L5], "IF_L5 kept through the receiver reset");
    reg_expect(channel_address(BAND_L5, 0, FIELD_CTRL), '1, 32'h3, "channel enable kept through the receiver reset");
    reg_expect(REG_LOCK_STATUS, '1, 32'h0, "LOCK_STATUS cleared by the receiver reset");
    reg_expect(REG_DUMP_OVERRUN, '1, 32'h0, "DUMP_OVERRUN clear in the receiver reset");
    reg_expect(REG_FADE_SWITCH, '1, 32'h0, "FADE_SWITCH cleared by the receiver reset");

    // release, then read in the next frame: no stale sample may be replayed
    ctrl_set(32'h0, CTRL_RX_RESET);
    released = $realtime - spi_gap_ns - spi_tail_ns - spi_half_ns;
    check_count_since(released, "SAMPLE_COUNT in the first frame after the receiver reset");
    wait_samples(300);
    check_count_since(released, "SAMPLE_COUNT 300 samples after the receiver reset");
    reg_expect(REG_STATUS, 32'h0000_2700, 32'h0, "no FIFO overflow and no receiver reset after the release");

    // sample reset alone
    progress("resets: sample reset in mid-traffic");
    reg_read(REG_SAMPLE_COUNT, first);
    ctrl_set(CTRL_SMP_RESET, 32'h0);
    reg_read(REG_SAMPLE_COUNT, first);
    wait_samples(100);
    reg_read(REG_SAMPLE_COUNT, value);
    check(value == first, $sformatf("no sample taken while the sample reset is held (%0d then %0d)", first, value));
    ctrl_set(32'h0, CTRL_SMP_RESET);
    wait_samples(100);
    reg_read(REG_SAMPLE_COUNT, value);
    check_range(real'(value - first), 90.0, 150.0, "samples taken in the 100 sample periods after the sample reset");
    reg_expect(REG_STATUS, 32'h0000_0700, 32'h0, "no FIFO overflow after the sample reset");

    // frame reset alone, then a frame at once
    progress("resets: frame reset");
    words.delete();
    words.push_back(32'hFFFF_0000);
    spi_write_cut(REG_IF_L2, words, 17);
    spi_gap_ns = 50.0;
    reg_write(REG_IF_L2, 32'h00C0_FFEE);
    spi_gap_ns = 60.0;
    reg_expect(REG_IF_L2, '1, 32'h00C0_FFEE, "write in the first frame after a frame reset");

    // chip reset in mid-traffic, with a burst read cut by it
    progress("resets: chip reset in mid-traffic");
    fork
      spi_read_words(REG_ID, 12, words);
      begin
        #(3000.0);
        chip_reset(reset_min_ns);
      end
    join
    check_reset_values("after a chip reset in mid-traffic");
    spi_read_words(channel_address(BAND_L1, 0, 0), 6, words);
    foreach (words[k]) begin
      check_equal(words[k], 32'h0, $sformatf("L1 channel 0 word %0d after a chip reset", k));
    end
    wait_samples(100);
    reg_expect(REG_SAMPLE_COUNT, '1, 32'h0, "SAMPLE_COUNT held after a chip reset");

    // write frames while rst_n is low are not taken
    progress("resets: frames during the chip reset");
    rst_n = 1'b0;
    reg_write(REG_IF_L1, 32'hDEAD_0001);
    reg_write(REG_CTRL, 32'h0000_0004);
    rst_n = 1'b1;
    reg_expect(REG_IF_L1, '1, 32'h0, "write during the chip reset ignored");
    reg_expect(REG_CTRL, '1, CTRL_RESET_VALUE, "CTRL write during the chip reset ignored");

    // first frame right after the chip reset ends
    rst_n = 1'b0;
    #(reset_min_ns);
    @(posedge clk_core);
    rst_n = 1'b1;
    @(posedge clk_core);
    spi_gap_ns = 50.0;
    reg_write(REG_IF_L1, 32'h1234_ABCD);
    spi_gap_ns = 60.0;
    reg_expect(REG_IF_L1, '1, 32'h1234_ABCD, "write starting one core cycle after the chip reset");

    // chip reset at its minimum length, released at phases across a sample period
    progress("resets: chip reset released across a sample period");
    for (int phase = 0; phase < 8; phase++) begin
      @(posedge smp_clk);
      #(SAMPLE_PERIOD_NS * real'(phase) / 8.0 + 1.3 - reset_min_ns + SAMPLE_PERIOD_NS * 5.0);
      chip_reset(reset_min_ns);
      reg_write(REG_CTRL, CTRL_AIDING_EN);
      released = $realtime - spi_gap_ns - spi_tail_ns - spi_half_ns;
      wait_samples(64);
      check_count_since(released, $sformatf("SAMPLE_COUNT after a chip reset released at phase %0d/8", phase));
      reg_expect(REG_STATUS, 32'h0000_0700, 32'h0, $sformatf("no FIFO overflow after a release at phase %0d/8", phase));
    end

    // chip reset pulses at each SCK cycle of a read word, then the next frame
    progress("resets: chip reset across the SPI words of a read");
    for (int bit_index = 20; bit_index < 60; bit_index = bit_index + 3) begin
      fork
        spi_read_words(REG_ID, 2, words);
        begin
          #(10.0 + 2.0 * spi_half_ns * real'(bit_index) + real'(bit_index % 5) * 1.7);
          chip_reset(reset_min_ns);
        end
      join
      reg_expect(REG_ID, '1, CHIP_ID, $sformatf("ID read after a chip reset at read bit %0d", bit_index));
    end

    // all resets together at their shortest
    progress("resets: chip, receiver and sample resets together");
    reg_write(REG_TEST_WINDOW, TEST_WINDOW_FLOOR);
    start_one_satellite(CTRL_AIDING_EN | CTRL_TEST_WINDOW_EN | CTRL_LOOP_OPEN, 32'd300, 80);
    wait_samples(400);
    reg_write(REG_CTRL, CTRL_TEST_WINDOW_EN | CTRL_LOOP_OPEN | CTRL_SMP_RESET | CTRL_RX_RESET);
    fork
      reg_write(REG_CTRL, CTRL_TEST_WINDOW_EN | CTRL_LOOP_OPEN);
      begin
        #(20.0 + 2.0 * spi_half_ns * 47.0);
        chip_reset(reset_min_ns);
      end
    join
    check_reset_values("after all resets together");
    reg_write(REG_CTRL, CTRL_AIDING_EN);
    released = $realtime - spi_gap_ns - spi_tail_ns - spi_half_ns;
    wait_samples(100);
    check_count_since(released, "SAMPLE_COUNT after all resets together");

    // Assert the receiver reset at seven phases of a sample period, one core cycle apart. The first
    // dump of every band after each release must follow the model, so no engine took a sample while
    // the reset was held.
    progress("resets: receiver reset asserted across a sample period");
    ctrl_set(CTRL_RX_RESET, 32'h0);
    reg_write(REG_TEST_WINDOW, TEST_WINDOW_FLOOR);
    set_intermediate_frequencies(4.092e6, -3.1e6, 2.046e6);
    for (int band = 0; band < NUM_BANDS; band++) begin
      source_set(band, 0, band + 1, if_word[band] + hz_to_word(1300.0), doppler_code_word(band, 1300.0), 120, 0);
      plan_channel(band, 0, band + 1, 1300.0, 128, 32'h0);
      channel_enable(band, 0, 1'b1);
    end
    for (int phase = 0; phase < 7; phase++) begin
      ctrl_write_aligned(CTRL_AIDING_EN | CTRL_TEST_WINDOW_EN | CTRL_LOOP_OPEN);
      for (int band = 0; band < NUM_BANDS; band++) begin
        source_restart(band, 0, 128);
      end
      wait (sample_number > index_base + 128 + 64 + 24);
      read_records(0, 0, 3, records);
      for (int band = 0; band < NUM_BANDS; band++) begin
        check(model_matches(records, band, 0, 64, index_base, 1) == 1,
              $sformatf("first record of band %0d as the model after a receiver reset asserted at phase %0d/7", band, phase));
      end
      @(posedge smp_clk);
      #(SAMPLE_PERIOD_NS * real'(phase) / 7.0);
      reg_write(REG_CTRL, CTRL_AIDING_EN | CTRL_TEST_WINDOW_EN | CTRL_LOOP_OPEN | CTRL_RX_RESET);
    end
  endtask


  // every channel of every band, three satellites a band, timed to start together
  task automatic start_all_channels(input logic [31:0] ctrl_bits, input longint start_index, input int amplitude);
    real doppler;
    set_intermediate_frequencies(4.092e6, -3.1e6, 2.046e6);
    for (int band = 0; band < NUM_BANDS; band++) begin
      for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
        doppler = 2400.0 - 1100.0 * real'(channel) + 150.0 * real'(band);
        if (channel < SOURCES) begin
          source_set(band, channel, channel + 1, if_word[band] + hz_to_word(doppler),
                     doppler_code_word(band, doppler), amplitude, 0);
        end
        plan_channel(band, channel, channel + 1, doppler, start_index, 32'h0);
        channel_enable(band, channel, 1'b1);
      end
    end
    ctrl_write_aligned(ctrl_bits & ~CTRL_RX_RESET);
    for (int band = 0; band < NUM_BANDS; band++) begin
      for (int channel = 0; channel < SOURCES && channel < NUM_CHANNELS; channel++) begin
        source_restart(band, channel, 32'(start_index));
      end
    end
  endtask

  // host side of the buffers: on each swap read some records, then release
  int host_buffer;
  int host_swaps;
  int host_records_read;
  bit host_running;

  task automatic host_service(input int records_per_swap, input bit check_sequence);
    record_t records[$];
    logic [31:0] value;
    host_buffer = 0;
    host_swaps = 0;
    host_records_read = 0;
    while (host_running) begin
      while (irq !== 1'b1 && host_running) begin
        @(posedge clk_core);
      end
      if (!host_running) begin
        break;
      end
      reg_read(REG_IRQ_STATUS, value);
      reg_write(REG_IRQ_STATUS, value);
      if (value[IRQ_BUFFER_SWAP]) begin
        read_records(host_buffer, 0, records_per_swap, records);
        host_records_read = host_records_read + records.size();
        if (check_sequence) begin
          foreach (records[k]) begin
            check(records[k].kind >= 1 && records[k].kind <= 3, $sformatf("record type %0d in buffer %0d", records[k].kind, host_buffer));
          end
        end
        reg_write(REG_BUFFER_RELEASE, 32'h1);
        host_swaps = host_swaps + 1;
        host_buffer = 1 - host_buffer;
      end
    end
  endtask

  task automatic run_workload();
    logic [31:0] words[$];
    logic [31:0] status;
    longint      first_count;
    longint      first_busy;
    real         ratio;

    power_on();
    bist_run_timed();

    // floor dump window, records every 2 dumps, windows of 4 records
    progress("workload: all channels of all bands");
    reg_write(REG_TEST_WINDOW, {12'd8, 8'd2, 12'd64});
    reg_write(REG_CAPTURE_CTRL, capture_word(1'b1, 1'b1, BAND_L1, 0));
    reg_write(REG_IRQ_ENABLE, (32'h1 << IRQ_BUFFER_SWAP) | (32'h1 << IRQ_WINDOW_DONE));
    start_all_channels(CTRL_AIDING_EN | CTRL_TEST_WINDOW_EN, 800, 70);
    host_running = 1'b1;
    fork
      host_service(8, 1'b1);
      begin
        wait (sample_number > index_base + 2000);
        spi_read_words(REG_SAMPLE_COUNT, 1, words);
        first_count = longint'(words[0]);
        spi_read_words(REG_ENGINE_BUSY, 1, words);
        first_busy = longint'(words[0]);
        wait (sample_number > index_base + 2000 + workload_samples);
        host_running = 1'b0;
      end
    join
    spi_read_words(REG_SAMPLE_COUNT, 1, words);
    first_count = longint'(words[0]) - first_count;
    spi_read_words(REG_ENGINE_BUSY, 1, words);
    first_busy = longint'(words[0]) - first_busy;
    ratio = real'(first_busy) / real'(first_count);
    progress($sformatf("workload: %0d busy cycles over %0d samples, %0d swaps, %0d records read",
                       first_busy, first_count, host_swaps, host_records_read));
    figure_real("engine_cycles_per_sample", ratio);
    check(ratio <= 7.0, "engine cycles a sample within 7.0");
    check_range(ratio, real'(NUM_CHANNELS) - 0.02, real'(NUM_CHANNELS) + 0.02, "engine cycles a sample equal the channel count");
    reg_read(REG_STATUS, status);
    check(status[10:8] == 3'b000, "no FIFO overflow in the workload");
    check(status[STATUS_SPI_LATE] == 1'b0, "no late SPI word in the workload");
    reg_expect(REG_DUMP_OVERRUN, '1, 32'h0, "no dump overrun with every channel started together at the floor");
    reg_expect(REG_IRQ_STATUS, 32'h1 << IRQ_DUMP_OVERRUN, 32'h0, "no dump overrun interrupt");
    check(host_swaps >= 2, "the host buffers swapped during the workload");
  endtask

  // set-up words of every configured channel, for the model
  typedef struct {
    bit          used;
    int          prn;
    logic [31:0] carrier;
    logic [31:0] code;
    logic [31:0] code_phase;
    longint      start_index;
  } channel_plan_t;

  channel_plan_t plan [3][8];

  task automatic plan_channel(input int band, input int channel, input int prn, input real doppler_hz,
                              input longint start_index, input logic [31:0] code_phase);
    if (band == BAND_L1) begin
      check(prn >= 1 && prn <= CA_CHECKED_PRNS, $sformatf("L1 PRN %0d is one whose first chips the bench checks", prn));
    end
    plan[band][channel].used = 1'b1;
    plan[band][channel].prn = prn;
    plan[band][channel].carrier = if_word[band] + hz_to_word(doppler_hz);
    plan[band][channel].code = doppler_code_word(band, doppler_hz);
    plan[band][channel].code_phase = code_phase;
    plan[band][channel].start_index = start_index;
    replica_set(band, channel, code_init_word(band, prn));
    channel_setup(band, channel, plan[band][channel].carrier, plan[band][channel].code, code_phase,
                  code_init_word(band, prn), 32'(start_index));
  endtask

  // records of one kind for one band and channel, in sequence order
  function automatic int select_records(input record_t records[$], input int kind, input int band, input int channel,
                                        output record_t chosen[$]);
    chosen.delete();
    foreach (records[k]) begin
      if (records[k].kind == kind && records[k].band == band && records[k].channel == channel) begin
        chosen.push_back(records[k]);
      end
    end
    return chosen.size();
  endfunction

  // count the records of a channel that match the model at one index base
  function automatic int model_matches(input record_t records[$], input int band, input int channel,
                                       input int dump_samples, input longint base, input int kind);
    record_t chosen[$];
    logic [15:0] prompt_i [16];
    logic [15:0] prompt_q [16];
    int count;
    int matched;
    count = select_records(records, kind, band, channel, chosen);
    if (count > 16) begin
      count = 16;
    end
    model_dumps(band, channel, plan[band][channel].carrier, plan[band][channel].code, plan[band][channel].code_phase,
                plan[band][channel].start_index, dump_samples, count, base, prompt_i, prompt_q);
    matched = 0;
    for (int k = 0; k < count; k++) begin
      if (kind == 1) begin
        matched = matched + int'(chosen[k].word2 == record_intensity_of(prompt_i[k], prompt_q[k]));
      end else begin
        matched = matched + int'(chosen[k].word1 == {prompt_i[k], prompt_q[k]});
      end
    end
    return matched;
  endfunction

  task automatic run_correlation();
    record_t     records[$];
    record_t     chosen[$];
    longint      base_found;
    longint      base_hold;
    int          dump_samples;
    int          matched;
    int          count;
    int          best;
    longint      power [3][3];
    logic [15:0] prompt_i [16];
    logic [15:0] prompt_q [16];

    power_on();
    bist_run_timed();

    // three channels a band: right PRN and code phase, right PRN 40 samples late, absent PRN
    progress("correlation: set-up");
    dump_samples = 1024;
    reg_write(REG_TEST_WINDOW, {12'hFFF, 8'd1, 12'(dump_samples)});
    reg_write(REG_CAPTURE_CTRL, capture_word(1'b1, 1'b1, BAND_L5, 0));
    set_intermediate_frequencies(4.092e6, -3.1e6, 2.046e6);
    for (int band = 0; band < NUM_BANDS; band++) begin
      source_set(band, 0, band + 1, if_word[band] + hz_to_word(1700.0 - 900.0 * band),
                 doppler_code_word(band, 1700.0 - 900.0 * band), 80, 0);
      plan_channel(band, 0, band + 1, 1700.0 - 900.0 * band, 1100, 32'h0);
      plan_channel(band, 1, band + 1, 1700.0 - 900.0 * band, 1140, 32'h0);
      plan_channel(band, 2, band + 8, 1700.0 - 900.0 * band, 1100, 32'h0);
      for (int channel = 0; channel < 3; channel++) begin
        channel_enable(band, channel, 1'b1);
      end
    end
    ctrl_write_aligned(CTRL_AIDING_EN | CTRL_LOOP_OPEN | CTRL_TEST_WINDOW_EN);
    base_hold = index_base;
    for (int band = 0; band < NUM_BANDS; band++) begin
      source_restart(band, 0, 1100);
    end

    // three whole dumps after the partial first one
    wait (sample_number > base_hold + 1100 + 4 * dump_samples + 40);
    progress("correlation: reading records");
    read_records(0, 0, 40, records);

    // find the index base at which the model matched the L1 right channel
    base_found = -1;
    best = -1;
    for (longint base = base_hold - 3; base <= base_hold + 3; base++) begin
      matched = model_matches(records, BAND_L1, 0, dump_samples, base, 1);
      if (matched > best) begin
        best = matched;
        base_found = base;
      end
    end
    progress($sformatf("correlation: model matched at index base %0d (%0d records)", base_found, best));
    check(base_found == base_hold, "sample index 0 is the second sample edge after the sample hold ends");

    // every record of every channel against the model
    for (int band = 0; band < NUM_BANDS; band++) begin
      for (int channel = 0; channel < 3; channel++) begin
        count = select_records(records, 1, band, channel, chosen);
        matched = model_matches(records, band, channel, dump_samples, base_found, 1);
        check(count >= 3, $sformatf("band %0d channel %0d: %0d records", band, channel, count));
        check(matched == count, $sformatf("band %0d channel %0d: %0d of %0d record intensities as the model", band, channel, matched, count));
        power[band][channel] = 0;
        for (int k = 1; k < count && k < 4; k++) begin
          power[band][channel] = power[band][channel] + longint'(chosen[k].word2);
        end
      end
      progress($sformatf("correlation: band %0d intensity right %0d, late code %0d, absent PRN %0d",
                         band, power[band][0], power[band][1], power[band][2]));
      check(power[band][0] > 8 * power[band][1], $sformatf("band %0d: prompt power falls with a code offset", band));
      check(power[band][0] > 8 * power[band][2], $sformatf("band %0d: prompt power low for an absent PRN", band));
    end

    // captured prompt values of L5 channel 0
    count = select_records(records, 2, BAND_L5, 0, chosen);
    matched = model_matches(records, BAND_L5, 0, dump_samples, base_found, 2);
    check(count >= 3, $sformatf("%0d capture records of L5 channel 0", count));
    check(matched == count, $sformatf("%0d of %0d captured prompt values as the model", matched, count));
    foreach (records[k]) begin
      check(records[k].kind == 1 || (records[k].kind == 2 && records[k].band == BAND_L5 && records[k].channel == 0),
            $sformatf("record %0d is a 50 Hz record or a capture of L5 channel 0", k));
      check(records[k].sequence_number == k, $sformatf("record %0d has sequence %0d", k, records[k].sequence_number));
    end

    run_code_epochs();
  endtask

  // The code word 2^32 - 2^22 steps 1,023 chips in every 1,024 samples, so the code periods last 1,024
  // samples on L1, 10,240 on L5 and 20,480 on L2, and dumps at code epochs fit in a short run.
  localparam logic [31:0] FAST_CODE_WORD = 32'hFFC0_0000;
  localparam longint      EPOCH_START = 256;

  // prompt values of a channel's dumps at its code epochs, from its plan
  function automatic void model_epoch_dumps(input int band, input int channel, input longint base, input int count,
                                            output logic [31:0] prompts[$]);
    model_channel_t channel_model;
    longint index;
    prompts.delete();
    model_start(channel_model, band, channel, plan[band][channel].carrier, plan[band][channel].code, plan[band][channel].code_phase);
    index = plan[band][channel].start_index;
    while (prompts.size() < count) begin
      if (model_sample(channel_model, history_sample(band, base + index))) begin
        model_dump(channel_model);
        prompts.push_back({channel_model.dump[2], channel_model.dump[3]});
      end
      index = index + 1;
    end
  endfunction

  task automatic expect_fill(input longint index, input int records, input string what);
    logic [31:0] value;
    wait (sample_number >= index_base + index);
    reg_read(REG_BUFFER_STATUS, value);
    check(int'(value[11:2]) == 4 * records, $sformatf("%s: %0d words in buffer 0, expected %0d", what, value[11:2], 4 * records));
  endtask

  // normal mode: dumps at code epochs, the 50 Hz record rules and a window ended by the 60th pps edge
  task automatic run_code_epochs();
    record_t     records[$];
    record_t     chosen[$];
    logic [31:0] prompts[$];
    logic [31:0] intensity;
    logic [31:0] value;
    real         doppler;
    longint      epoch;

    progress("correlation: dumps at code epochs with the test window off");
    ctrl_set(CTRL_RX_RESET, 32'h0);
    for (int band = 0; band < NUM_BANDS; band++) begin
      for (int channel = 0; channel < 3; channel++) begin
        channel_disable(band, channel);
      end
    end
    reg_write(REG_CAPTURE_CTRL, capture_word(1'b1, 1'b1, BAND_L1, 0));
    for (int band = 0; band < NUM_BANDS; band++) begin
      doppler = 1700.0 - 900.0 * band;
      source_set(band, 0, band + 1, if_word[band] + hz_to_word(doppler), FAST_CODE_WORD, 80, 0);
      plan_channel(band, 0, band + 1, doppler, EPOCH_START, 32'h0);
      plan[band][0].code = FAST_CODE_WORD;
      reg_write(channel_address(band, 0, FIELD_CODE), FAST_CODE_WORD);
      channel_enable(band, 0, 1'b1);
    end
    ctrl_write_aligned(CTRL_AIDING_EN | CTRL_LOOP_OPEN);
    for (int band = 0; band < NUM_BANDS; band++) begin
      source_restart(band, 0, 32'(EPOCH_START));
    end

    // one capture of L1 channel 0 at each epoch, and none between
    for (int k = 0; k < 3; k++) begin
      epoch = EPOCH_START + 1024 * (k + 1) - 1;
      expect_fill(epoch - 150, k, $sformatf("150 samples before L1 epoch %0d", k + 1));
      expect_fill(epoch + 100, k + 1, $sformatf("100 samples after L1 epoch %0d", k + 1));
    end
    reg_write(REG_CAPTURE_CTRL, capture_word(1'b1, 1'b1, BAND_L5, 0));

    // L5 epochs at 10,240 samples, with L1's 20th dump, L2's first and L5's second on one sample
    epoch = EPOCH_START + 10240 - 1;
    expect_fill(epoch - 150, 3, "150 samples before the first L5 epoch");
    expect_fill(epoch + 100, 4, "100 samples after the first L5 epoch");
    epoch = EPOCH_START + 20480 - 1;
    expect_fill(epoch - 150, 4, "150 samples before the 20th L1 epoch");
    expect_fill(epoch + 100, 7, "after the 20th L1 epoch: a 50 Hz record of L1 and of L2, and an L5 capture");

    // every record against the model
    read_records(0, 0, 7, records);
    foreach (records[k]) begin
      check(records[k].sequence_number == k, $sformatf("epoch record %0d has sequence %0d", k, records[k].sequence_number));
    end
    model_epoch_dumps(BAND_L1, 0, index_base, 20, prompts);
    check(select_records(records, 2, BAND_L1, 0, chosen) == 3, "three captures of L1 channel 0");
    foreach (chosen[k]) begin
      check_equal(chosen[k].word1, prompts[k], $sformatf("L1 capture at code epoch %0d", k + 1));
    end
    intensity = 0;
    foreach (prompts[k]) begin
      intensity = intensity + record_intensity_of(prompts[k][31:16], prompts[k][15:0]);
    end
    if (select_records(records, 1, BAND_L1, 0, chosen) == 1) begin
      check_equal(chosen[0].word2, intensity, "L1 50 Hz record at the 20th dump, its intensity summed over 20 dumps");
    end else begin
      fail("no single 50 Hz record of L1 channel 0 after 20 dumps");
    end
    model_epoch_dumps(BAND_L5, 0, index_base, 2, prompts);
    check(select_records(records, 2, BAND_L5, 0, chosen) == 2, "two captures of L5 channel 0");
    foreach (chosen[k]) begin
      check_equal(chosen[k].word1, prompts[k], $sformatf("L5 capture at code epoch %0d", k + 1));
    end
    model_epoch_dumps(BAND_L2, 0, index_base, 1, prompts);
    if (select_records(records, 1, BAND_L2, 0, chosen) == 1) begin
      check_equal(chosen[0].word2, record_intensity_of(prompts[0][31:16], prompts[0][15:0]), "L2 50 Hz record at its first code epoch");
    end else begin
      fail("no single 50 Hz record of L2 channel 0 after its first epoch");
    end

    // 59 pps edges leave the window open, the 60th ends it with one result for each channel that sent a record
    progress("correlation: 60 pps edges end a normal index window");
    for (int k = 0; k < 59; k++) begin
      pps = 1'b1;
      #(100.0);
      pps = 1'b0;
      #(100.0);
    end
    reg_expect(REG_WINDOW_COUNT, '1, 32'h0, "no window end after 59 pps edges");
    check_pps();
    wait_core(400);
    reg_expect(REG_WINDOW_COUNT, '1, 32'h1, "the 60th pps edge ends the window");
    reg_expect(REG_IRQ_STATUS, 32'h1 << IRQ_WINDOW_DONE, 32'h1 << IRQ_WINDOW_DONE, "IRQ_STATUS.WINDOW_DONE after the 60th pps edge");
    read_records(0, 7, 2, records);
    foreach (records[k]) begin
      check(records[k].kind == 3 && records[k].band == (k == 0 ? BAND_L1 : BAND_L2) && records[k].channel == 0 &&
            records[k].sequence_number == 7 + k,
            $sformatf("result %0d: type %0d band %0d channel %0d sequence %0d", k, records[k].kind, records[k].band,
                      records[k].channel, records[k].sequence_number));
      check_equal(records[k].word1, 32'h0, $sformatf("S4 and sigma-phi of a one-record window, result %0d", k));
      check_equal(records[k].word2, 32'h0001_0000, $sformatf("count 1 in window 0, result %0d", k));
    end
    reg_read(REG_BUFFER_STATUS, value);
    check(value[11:2] == 10'd36, $sformatf("nine records in buffer 0 after the window (0x%08h)", value));
  endtask





  // one satellite on channel 0 of every band, Doppler scaled by carrier frequency
  task automatic start_satellite(input real l1_doppler_hz, input int amplitude [3], input logic [31:0] ctrl_bits,
                                 input longint start_index, input logic [31:0] capture);
    real doppler;
    set_intermediate_frequencies(4.092e6, -3.1e6, 2.046e6);
    reg_write(REG_CAPTURE_CTRL, capture);
    for (int band = 0; band < NUM_BANDS; band++) begin
      doppler = l1_doppler_hz * carrier_hz(band) / carrier_hz(BAND_L1);
      source_set(band, 0, 1, if_word[band] + hz_to_word(doppler), doppler_code_word(band, doppler), amplitude[band], 0);
      plan_channel(band, 0, 1, doppler, start_index, 32'h0);
      channel_enable(band, 0, 1'b1);
    end
    ctrl_write_aligned(ctrl_bits & ~CTRL_RX_RESET);
    for (int band = 0; band < NUM_BANDS; band++) begin
      source_restart(band, 0, 32'(start_index));
    end
  endtask

  // engine sample index of the sample being taken now
  function automatic longint current_index();
    return sample_number - index_base;
  endfunction

  // wait for the edge that takes the next dump sample of a test window
  task automatic wait_next_dump(input int dump_samples);
    longint target;
    target = ((current_index() + 1) / dump_samples + 1) * dump_samples - 1;
    wait (sample_number >= index_base + target);
  endtask

  task automatic wait_dumps(input int dump_samples, input int count);
    repeat (count) begin
      wait_next_dump(dump_samples);
    end
  endtask

  // words of one channel field read right after a dump's services, before the next dump
  task automatic read_after_dump(input int dump_samples, input logic [14:0] first, input logic [14:0] second,
                                 output logic [31:0] first_value, output logic [31:0] second_value);
    logic [31:0] words[$];
    real saved_gap;
    real saved_tail;
    saved_gap = spi_gap_ns;
    saved_tail = spi_tail_ns;
    spi_gap_ns = 50.0;
    spi_tail_ns = 5.0;
    wait_next_dump(dump_samples);
    spi_read_words(first, 1, words);
    first_value = words[0];
    spi_read_words(second, 1, words);
    second_value = words[0];
    spi_gap_ns = saved_gap;
    spi_tail_ns = saved_tail;
  endtask

  function automatic longint signed_difference(input logic [31:0] a, input logic [31:0] b);
    return longint'($signed(a - b));
  endfunction

  // aided carrier and code words of a faded band against the source band's word (R2, R3, R1)
  task automatic check_aiding(input int faded, input int source_band, input int samples, input string what);
    logic [31:0] source_word;
    logic [31:0] faded_word;
    logic [31:0] expected;
    longint      doppler;
    real         code_expected;
    int          good;
    good = 0;
    for (int k = 0; k < samples; k++) begin
      read_after_dump(64, channel_address(source_band, 0, FIELD_CARRIER_NOW),
                      channel_address(faded, 0, (k % 2 == 0) ? FIELD_CARRIER_NOW : FIELD_CODE_NOW),
                      source_word, faded_word);
      doppler = signed_difference(source_word, if_word[source_band]);
      if (k % 2 == 0) begin
        expected = aided_word(faded, source_band, source_word, if_word[faded], if_word[source_band]);
        check(signed_difference(faded_word, expected) >= -1 && signed_difference(faded_word, expected) <= 1,
              $sformatf("%s: carrier word of band %0d 0x%08h, from band %0d word 0x%08h expected 0x%08h",
                        what, faded, faded_word, source_band, source_word, expected));
      end else begin
        code_expected = real'(nominal_code_word(faded)) + real'(doppler) * chip_hz(faded) / carrier_hz(source_band);
        check(real'(faded_word) - code_expected >= -1.0 && real'(faded_word) - code_expected <= 1.0,
              $sformatf("%s: code word of band %0d 0x%08h, from band %0d Doppler word %0d expected %0.1f",
                        what, faded, faded_word, source_band, doppler, code_expected));
      end
    end
  endtask

  // with CTRL.AIDING_EN at 0 a faded band runs its own loop, so its carrier word leaves the aided value
  task automatic check_not_aided(input int faded, input int source_band, input int samples, input string what);
    logic [31:0] source_word;
    logic [31:0] faded_word;
    logic [31:0] expected;
    logic [31:0] previous_word;
    int          near;
    int          moved;
    near = 0;
    moved = 0;
    for (int k = 0; k < samples; k++) begin
      read_after_dump(64, channel_address(source_band, 0, FIELD_CARRIER_NOW), channel_address(faded, 0, FIELD_CARRIER_NOW),
                      source_word, faded_word);
      expected = aided_word(faded, source_band, source_word, if_word[faded], if_word[source_band]);
      if (signed_difference(faded_word, expected) >= -1 && signed_difference(faded_word, expected) <= 1) begin
        near = near + 1;
      end
      if (k > 0 && faded_word != previous_word) begin
        moved = moved + 1;
      end
      previous_word = faded_word;
    end
    progress($sformatf("%s: %0d of %0d carrier words of band %0d within 1 LSB of the aided word, %0d of %0d changed",
                       what, near, samples, faded, moved, samples - 1));
    check(near <= 1, $sformatf("%s: band %0d takes no aided carrier word", what, faded));

    // a seeded band would hold its word, but its own loop moves it at almost every service
    check(moved >= samples - 2, $sformatf("%s: band %0d runs its own loop", what, faded));
  endtask

  function automatic int largest_byte(input logic [31:0] value);
    int largest;
    largest = 0;
    for (int k = 0; k < 4; k++) begin
      if (int'(value[8 * k +: 8]) > largest) begin
        largest = int'(value[8 * k +: 8]);
      end
    end
    return largest;
  endfunction

  // capture records of a channel in buffer 0 from a sequence number
  task automatic read_captures(input int first, input int count, output record_t records[$]);
    read_records(0, first, count, records);
  endtask

  task automatic run_fade();
    int          amplitude [3];
    logic [31:0] value;
    logic [31:0] first_word [3];
    logic [31:0] later_word [3];
    record_t     records[$];
    longint      fade_start;
    longint      fade_end;
    longint      power_before;
    longint      power_after;
    int          first_dump;
    int          dump_number;

    power_on();
    bist_run_timed();

    // one satellite on all bands, with L2's channel disabled so that L1 is the only source
    progress("fade: one satellite on L1, L2 and L5 at +3 kHz");
    reg_write(REG_TEST_WINDOW, {12'hFFF, 8'hFF, 12'd64});
    amplitude[BAND_L1] = 150;
    amplitude[BAND_L2] = 150;
    amplitude[BAND_L5] = 150;
    start_satellite(3000.0, amplitude, CTRL_AIDING_EN | CTRL_TEST_WINDOW_EN, 640, capture_word(1'b0, 1'b1, BAND_L5, 0));
    channel_disable(BAND_L2, 0);
    first_dump = 703;
    wait (sample_number > index_base + 640);
    wait_dumps(64, 26);
    reg_read(REG_LOCK_STATUS, value);
    check(value[channel_bit(BAND_L1, 0)] && value[channel_bit(BAND_L5, 0)], $sformatf("L1 and L5 locked (LOCK_STATUS 0x%08h)", value));
    reg_expect(REG_FADE_STATUS, '1, 32'h0, "no fade while every band has its signal");

    // L5 signal removed
    progress("fade: L5 signal removed");
    wait_next_dump(64);
    fade_start = current_index();
    source[BAND_L5][0].fade_amplitude = 0;
    wait_dumps(64, 41);
    reg_read(REG_FADE_STATUS, value);
    check(value[channel_bit(BAND_L5, 0)] === 1'b1, $sformatf("L5 channel 0 faded (FADE_STATUS 0x%08h)", value));
    check(value[channel_bit(BAND_L1, 0)] === 1'b0, "L1 channel 0 not faded");
    check_aiding(BAND_L5, BAND_L1, 8, "L5 faded, L1 strongest");
    reg_read(REG_FADE_SWITCH, value);
    progress($sformatf("fade: FADE_SWITCH 0x%08h", value));
    figure("fade_switch_cycles", largest_byte(value));
    check(largest_byte(value) >= 17 && largest_byte(value) <= 27, "fade switch within 17 to 27 core cycles");

    // aiding switched off and on again while L5 stays faded
    progress("fade: CTRL.AIDING_EN cleared with L5 faded");
    ctrl_set(32'h0, CTRL_AIDING_EN);
    wait_dumps(64, 1);
    check_not_aided(BAND_L5, BAND_L1, 4, "aiding off");
    reg_read(REG_FADE_STATUS, value);
    check(value[channel_bit(BAND_L5, 0)] === 1'b1, $sformatf("L5 channel 0 still faded with aiding off (FADE_STATUS 0x%08h)", value));
    ctrl_set(CTRL_AIDING_EN, 32'h0);
    wait_dumps(64, 1);
    check_aiding(BAND_L5, BAND_L1, 2, "aiding on again");

    // L5 dumps keep their period through the fade
    fade_end = current_index();
    dump_number = int'((fade_end + 1 - first_dump) / 64) + 1;
    read_captures(dump_number - 4, 2, records);
    foreach (records[k]) begin
      check(records[k].kind == 2 && records[k].band == BAND_L5 && records[k].channel == 0 &&
            records[k].sequence_number == dump_number - 4 + k,
            $sformatf("capture %0d of L5 channel 0 in place during the fade (type %0d sequence %0d)",
                      dump_number - 4 + k, records[k].kind, records[k].sequence_number));
    end

    // signal back: prompt power returns within a few dumps (R1)
    progress("fade: L5 signal back");
    wait_next_dump(64);
    source[BAND_L5][0].fade_amplitude = -1;
    fade_end = current_index();
    wait_dumps(64, 4);
    dump_number = int'((fade_end + 1 - first_dump) / 64);
    read_captures(dump_number + 1, 3, records);
    power_after = 0;
    foreach (records[k]) begin
      power_after = power_after + dump_power(records[k].word1[31:16], records[k].word1[15:0]);
    end
    read_captures(int'((fade_start + 1 - first_dump) / 64) - 3, 3, records);
    power_before = 0;
    foreach (records[k]) begin
      power_before = power_before + dump_power(records[k].word1[31:16], records[k].word1[15:0]);
    end
    progress($sformatf("fade: L5 prompt power %0d before the fade, %0d in the 3 dumps after it", power_before, power_after));
    check(power_after * 4 > power_before, "L5 prompt power back within 4 dumps of the fade's end");
    wait_dumps(64, 40);
    reg_read(REG_FADE_STATUS, value);
    check(value[channel_bit(BAND_L5, 0)] === 1'b0, "L5 fade cleared after the signal returns");

    // every band faded: each band keeps its own loop
    progress("fade: every band faded");
    for (int band = 0; band < NUM_BANDS; band++) begin
      source[band][0].fade_amplitude = 0;
    end
    wait_dumps(64, 42);
    reg_read(REG_FADE_STATUS, value);
    check(value[channel_bit(BAND_L1, 0)] && value[channel_bit(BAND_L5, 0)], $sformatf("L1 and L5 faded (FADE_STATUS 0x%08h)", value));
    for (int band = 0; band < NUM_BANDS; band = band + 2) begin
      reg_read(channel_address(band, 0, FIELD_CARRIER_NOW), first_word[band]);
    end
    wait_dumps(64, 3);
    for (int band = 0; band < NUM_BANDS; band = band + 2) begin
      reg_read(channel_address(band, 0, FIELD_CARRIER_NOW), later_word[band]);
      check(later_word[band] != first_word[band], $sformatf("band %0d keeps its own loop with no band locked", band));
    end
  endtask

  task automatic run_aiding();
    int          amplitude [3];
    logic [31:0] value;

    power_on();

    // six pairs: each band in turn is the only one with its signal
    reg_write(REG_TEST_WINDOW, {12'hFFF, 8'hFF, 12'd64});
    amplitude[BAND_L1] = 150;
    amplitude[BAND_L2] = 150;
    amplitude[BAND_L5] = 150;
    start_satellite(-21000.0, amplitude, CTRL_AIDING_EN | CTRL_TEST_WINDOW_EN, 640, capture_word(1'b0, 1'b0, 0, 0));
    wait (sample_number > index_base + 640);
    wait_dumps(64, 26);
    reg_read(REG_LOCK_STATUS, value);
    check((value & 32'h0001_0101) == 32'h0001_0101, $sformatf("all bands locked (LOCK_STATUS 0x%08h)", value));
    for (int source_band = 0; source_band < NUM_BANDS; source_band++) begin
      progress($sformatf("aiding: only band %0d keeps its signal", source_band));
      for (int band = 0; band < NUM_BANDS; band++) begin
        source[band][0].fade_amplitude = (band == source_band) ? -1 : 0;
      end
      wait_dumps(64, 42);
      reg_read(REG_FADE_STATUS, value);
      for (int faded = 0; faded < NUM_BANDS; faded = faded + 2) begin
        if (faded != source_band) begin
          check(value[channel_bit(faded, 0)] === 1'b1, $sformatf("band %0d faded without its signal (FADE_STATUS 0x%08h)", faded, value));
        end
      end
      check(value[channel_bit(source_band, 0)] === 1'b0, $sformatf("band %0d with its signal not faded", source_band));

      // L2 alone does not fade at the floor window, see the verification notes
      for (int faded = 0; faded < NUM_BANDS; faded++) begin
        if (faded != source_band && value[channel_bit(faded, 0)] === 1'b1) begin
          check_aiding(faded, source_band, 4, $sformatf("band %0d aided by band %0d", faded, source_band));
        end else if (faded != source_band) begin
          progress($sformatf("aiding: band %0d not faded, pair with source band %0d not checked", faded, source_band));
        end
      end
    end
    reg_read(REG_FADE_SWITCH, value);
    check(largest_byte(value) <= 27, $sformatf("fade switch within 27 cycles with two faded bands (0x%08h)", value));
  endtask

  // largest carrier word step of one PLL service at the test window floor: a quarter cycle of error at the widest step
  localparam longint ONE_CORRECTION = 64'd16384 * 64'd14450 / 64'd256;

  // DLL term of a code word, given the carrier word of the same service, or -1000 when the two came from different services
  function automatic int dll_term(input int band, input logic [31:0] carrier, input logic [31:0] code);
    longint d;
    longint aided;
    longint rest;
    longint rc [3] = '{10894, 13981, 145889};
    d = signed_difference(carrier, if_word[band]);
    if (d > 33554431) begin
      d = 33554431;
    end
    if (d < -33554432) begin
      d = -33554432;
    end
    aided = (d * rc[band] + 64'sd8388608) >>> 24;
    rest = signed_difference(code, nominal_code_word(band)) - aided;
    if (rest % 512 != 0 || rest / 512 > 256 || rest / 512 < -256) begin
      return -1000;
    end
    return int'(rest / 512);
  endfunction

  // first-dump records of channel 0 on every band against the model
  task automatic check_first_dumps(input int first_record, input string what);
    record_t records[$];
    record_t chosen[$];
    int      matched;
    read_records(0, first_record, 6, records);
    for (int band = 0; band < NUM_BANDS; band++) begin
      if (select_records(records, 1, band, 0, chosen) > 0) begin
        chosen = chosen[0:0];
        matched = model_matches(chosen, band, 0, 64, index_base, 1);
        check(matched == 1, $sformatf("%s: first record of band %0d as the model (intensity %0d)", what, band, chosen[0].word2));
      end else begin
        fail($sformatf("%s: no first record of band %0d", what, band));
      end
    end
  endtask

  // carrier word after a channel's first dump, against its set-up word (R7)
  task automatic check_first_service(input longint first_dump, input string what);
    logic [31:0] words[$];
    longint      step;
    wait (sample_number >= index_base + first_dump - 1);
    for (int band = 0; band < NUM_BANDS; band = band + 2) begin
      spi_read_words(channel_address(band, 0, FIELD_CARRIER_NOW), 1, words);
      step = signed_difference(words[0], plan[band][0].carrier);
      progress($sformatf("%s: band %0d carrier word moved %0d after the first dump", what, band, step));
      check(step != 0 && step >= -ONE_CORRECTION && step <= ONE_CORRECTION,
            $sformatf("%s: band %0d carrier word within one loop correction of its set-up word", what, band));
    end
  endtask

  // point channel 0 of every band at a new satellite
  task automatic move_satellite(input int prn, input real l1_doppler_hz, input real setup_offset_hz, input longint start_index);
    real doppler;
    for (int band = 0; band < NUM_BANDS; band++) begin
      doppler = l1_doppler_hz * carrier_hz(band) / carrier_hz(BAND_L1);
      channel_disable(band, 0);
      source_set(band, 0, prn, if_word[band] + hz_to_word(doppler), doppler_code_word(band, doppler), 150, 0);
      plan_channel(band, 0, prn, doppler + setup_offset_hz, start_index, 32'h0);
      channel_enable(band, 0, 1'b1);
    end
  endtask

  // CARRIER_NOW near the signal's carrier and a balanced DLL term on every band
  task automatic check_tracking(input real l1_doppler_hz, input bit setup_off);
    logic [31:0] words[$];
    real         carrier_mean;
    real         truth;
    real         term_sum;
    int          term;
    int          terms;
    for (int band = 0; band < NUM_BANDS; band = band + 2) begin
      carrier_mean = 0.0;
      term_sum = 0.0;
      terms = 0;
      for (int k = 0; k < 6; k++) begin
        spi_read_words(channel_address(band, 0, FIELD_CARRIER_NOW), 2, words);
        carrier_mean = carrier_mean + real'(signed_difference(words[0], if_word[band])) / 6.0;
        term = dll_term(band, words[0], words[1]);
        if (term != -1000) begin
          term_sum = term_sum + real'(term);
          terms = terms + 1;
        end
      end
      truth = l1_doppler_hz * carrier_hz(band) / carrier_hz(BAND_L1) / SAMPLE_HZ * 4294967296.0;
      progress($sformatf("tracking: band %0d Doppler word %0.0f against %0.0f, DLL term %0.1f over %0d reads",
                         band, carrier_mean, truth, term_sum / real'(terms > 0 ? terms : 1), terms));
      check(carrier_mean - truth > -157000.0 && carrier_mean - truth < 157000.0,
            $sformatf("band %0d CARRIER_NOW within 600 Hz of the signal's carrier, the PLL's noise at the floor window", band));
      if (setup_off) begin
        check(carrier_mean - real'(signed_difference(plan[band][0].carrier, if_word[band])) > 235000.0 ||
              carrier_mean - real'(signed_difference(plan[band][0].carrier, if_word[band])) < -235000.0,
              $sformatf("band %0d CARRIER_NOW moved more than 900 Hz away from its set-up word", band));
      end
      check(terms >= 3, $sformatf("band %0d code word is the carrier-aided word plus a whole DLL step", band));
      check(terms > 0 && term_sum / real'(terms) > -64.0 && term_sum / real'(terms) < 64.0,
            $sformatf("band %0d early and late balanced", band));
    end
  endtask

  // set-up pattern of one field, whose complement the second pass writes so that every bit is seen both ways
  function automatic logic [31:0] setup_pattern(input int band, input int channel, input int field, input bit second);
    logic [31:0] value;
    value = 32'h9E37_79B9 * 32'(1 + field + 8 * channel + 64 * band);
    return second ? ~value : value;
  endfunction

  // CODE_INIT keeps only its generator's bits
  function automatic logic [31:0] setup_readback(input int band, input int channel, input int field, input bit second);
    logic [31:0] value;
    int          init_bits [3] = '{10, 27, 13};
    case (field)
      FIELD_CTRL: value = 32'h0;
      FIELD_CODE_INIT: value = setup_pattern(band, channel, field, second) & ((32'h1 << init_bits[band]) - 32'h1);
      FIELD_CARRIER_NOW: value = setup_pattern(band, channel, FIELD_CARRIER, second);
      FIELD_CODE_NOW: value = setup_pattern(band, channel, FIELD_CODE, second);
      default: value = setup_pattern(band, channel, field, second);
    endcase
    return value;
  endfunction

  // Write fields 1 to 5 of every disabled channel during the receiver reset, then read all eight
  // fields of each band in one burst. The words in use follow the set-up words while the reset is held.
  task automatic check_setup_words(input bit second);
    logic [31:0] words[$];
    int          wrong;
    for (int band = 0; band < NUM_BANDS; band++) begin
      for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
        words.delete();
        for (int field = FIELD_CARRIER; field <= FIELD_START; field++) begin
          words.push_back(setup_pattern(band, channel, field, second));
        end
        spi_write_words(channel_address(band, channel, FIELD_CARRIER), words);
      end
    end
    for (int band = 0; band < NUM_BANDS; band++) begin
      spi_read_words(channel_address(band, 0, FIELD_CTRL), 8 * NUM_CHANNELS, words);
      for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
        wrong = 0;
        for (int field = 0; field < 8; field++) begin
          if (words[8 * channel + field] !== setup_readback(band, channel, field, second)) begin
            fail($sformatf("band %0d channel %0d field %0d reads 0x%08h, expected 0x%08h", band, channel, field,
                           words[8 * channel + field], setup_readback(band, channel, field, second)));
            wrong = wrong + 1;
          end
        end
        check(wrong == 0, $sformatf("set-up and words in use of band %0d channel %0d, %s pattern", band, channel,
                                    second ? "second" : "first"));
      end
    end
  endtask

  // Close the loop on every channel of every band and compare the carrier and code words of each first
  // service with the model. The early and late values of a dump reach the pins only through the DLL
  // term of the code word. The dump window leaves time to read all channels before the second dump,
  // also at seven channels.
  localparam int     SERVICE_DUMP_SAMPLES = 2560;
  localparam longint SERVICE_START = 200;

  task automatic run_first_services();
    logic [95:0] dumps[$];
    logic [31:0] words[$];
    logic [31:0] carrier;
    logic [31:0] code;
    longint      first_dump;
    real         doppler;
    int          prn;

    // the receiver reset of the power-on holds every channel disabled
    progress("tracking: set-up words of every channel during the receiver reset");
    check_setup_words(1'b0);
    check_setup_words(1'b1);

    // three satellites a band and one absent PRN, each channel at its own Doppler and code phase
    progress("tracking: first loop service of every channel");
    reg_write(REG_TEST_WINDOW, {12'hFFF, 8'd1, 12'(SERVICE_DUMP_SAMPLES)});
    set_intermediate_frequencies(4.092e6, -3.1e6, 2.046e6);
    for (int band = 0; band < NUM_BANDS; band++) begin
      for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
        doppler = -2600.0 + 1700.0 * real'(channel) + 450.0 * real'(band);
        prn = (channel < SOURCES) ? channel + 1 : 6 + band;
        if (channel < SOURCES) begin
          source_set(band, channel, prn, if_word[band] + hz_to_word(doppler), doppler_code_word(band, doppler), 120, 0);
        end
        plan_channel(band, channel, prn, doppler, SERVICE_START, {2'(channel + 1), 30'h0});
        channel_enable(band, channel, 1'b1);
      end
    end
    ctrl_write_aligned(CTRL_AIDING_EN | CTRL_TEST_WINDOW_EN);
    for (int band = 0; band < NUM_BANDS; band++) begin
      for (int channel = 0; channel < SOURCES && channel < NUM_CHANNELS; channel++) begin
        source_restart(band, channel, 32'(SERVICE_START));
      end
    end

    // words of each first service, read before the second dump
    first_dump = (SERVICE_START + SERVICE_DUMP_SAMPLES) / SERVICE_DUMP_SAMPLES * SERVICE_DUMP_SAMPLES - 1;
    wait (sample_number > index_base + first_dump + 60);
    for (int band = 0; band < NUM_BANDS; band++) begin
      for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
        model_window_dumps(band, channel, plan[band][channel].carrier, plan[band][channel].code,
                           plan[band][channel].code_phase, plan[band][channel].start_index, SERVICE_DUMP_SAMPLES, 1,
                           index_base, dumps);
        model_first_service(band, plan[band][channel].carrier, if_word[band], dumps[0], TEST_SHIFT_RESET, carrier, code);
        spi_read_words(channel_address(band, channel, FIELD_CARRIER_NOW), 2, words);
        check_equal(words[0], carrier, $sformatf("band %0d channel %0d carrier word after its first service", band, channel));
        check_equal(words[1], code, $sformatf("band %0d channel %0d code word after its first service (DLL term %0d)",
                                              band, channel, code_discriminator(dumps[0])));
      end
    end
    check(current_index() < first_dump + SERVICE_DUMP_SAMPLES, "first-service words read before the second dump");

    ctrl_set(CTRL_RX_RESET, 32'h0);
    for (int band = 0; band < NUM_BANDS; band++) begin
      for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
        channel_disable(band, channel);
      end
      for (int slot = 0; slot < SOURCES; slot++) begin
        source[band][slot].enabled = 1'b0;
      end
    end
  endtask

  task automatic run_tracking();
    int          amplitude [3];
    logic [31:0] value;
    longint      start_index;

    power_on();
    bist_run_timed();
    run_first_services();

    // one satellite, a different IF on every band (R3)
    progress("tracking: closed loop on all bands");
    reg_write(REG_TEST_WINDOW, {12'hFFF, 8'd1, 12'd64});
    amplitude[BAND_L1] = 150;
    amplitude[BAND_L2] = 150;
    amplitude[BAND_L5] = 150;
    start_satellite(3200.0, amplitude, CTRL_AIDING_EN | CTRL_TEST_WINDOW_EN, 640, capture_word(1'b1, 1'b0, 0, 0));
    wait (sample_number > index_base + 710);
    check_first_dumps(0, "start");
    wait_dumps(64, 24);
    reg_read(REG_LOCK_STATUS, value);
    check((value & 32'h0001_0101) == 32'h0001_0101, $sformatf("every band locked (LOCK_STATUS 0x%08h)", value));

    check_tracking(3200.0, 1'b0);

    // receiver reset, then a new satellite at another Doppler (R7)
    progress("tracking: receiver reset and a new satellite");
    ctrl_set(CTRL_RX_RESET, 32'h0);
    start_index = 1280;
    move_satellite(2, -2500.0, 0.0, start_index);
    ctrl_write_aligned(CTRL_AIDING_EN | CTRL_TEST_WINDOW_EN);
    for (int band = 0; band < NUM_BANDS; band++) begin
      source_restart(band, 0, 32'(start_index));
    end
    check_first_service(start_index + 63, "after the receiver reset");
    wait (sample_number > index_base + start_index + 64 + 20);
    check_first_dumps(0, "after the receiver reset");

    // disable and enable with another satellite, while the receiver runs (R7)
    progress("tracking: channel enabled again with a new satellite");
    wait_dumps(64, 8);
    start_index = (current_index() / 64 + 14) * 64;
    move_satellite(3, 4100.0, 1500.0, start_index);
    for (int band = 0; band < NUM_BANDS; band++) begin
      source_restart(band, 0, 32'(start_index));
    end
    check_first_service(start_index + 63, "after the channel is enabled again");
    wait_dumps(64, 24);
    reg_read(REG_LOCK_STATUS, value);
    check((value & 32'h0001_0001) == 32'h0001_0001, $sformatf("L1 and L5 locked on the new satellite (LOCK_STATUS 0x%08h)", value));
    check_tracking(4100.0, 1'b1);
  endtask

  // S4 and sigma-phi of a channel over some of its records, from the model's dumps in open loop. The second
  // record of a channel seeds the Doppler estimate and adds nothing to the phase state.
  task automatic model_window(input int band, input int channel, input int first_record, input int count,
                              input int record_dumps, output int s4, output int sigma_phi);
    model_channel_t channel_model;
    longint index;
    longint trend;
    longint ratio;
    longint ratios[$];
    longint phases[$];
    longint accumulator;
    longint phase_error;
    longint record_phase;
    longint previous;
    longint difference;
    longint doppler;
    longint detrend_error;
    longint phi;
    logic [31:0] intensity;
    int dumps;
    int records;
    bit epoch;
    model_start(channel_model, band, channel, plan[band][channel].carrier, plan[band][channel].code, plan[band][channel].code_phase);
    index = plan[band][channel].start_index;
    dumps = 0;
    records = 0;
    intensity = 0;
    trend = 0;
    accumulator = 0;
    previous = 0;
    doppler = 0;
    phi = 0;
    while (records < first_record + count) begin
      epoch = model_sample(channel_model, history_sample(band, index_base + index));
      if ((index + 1) % 64 == 0) begin
        model_dump(channel_model);
        intensity = intensity + record_intensity_of(channel_model.dump[2], channel_model.dump[3]);
        accumulator = (accumulator + signed_difference(plan[band][channel].carrier, if_word[band]) * 64) & ((longint'(1) <<< 54) - 1);
        phase_error = cordic_phase(channel_model.dump[2], channel_model.dump[3]);
        dumps = dumps + 1;
        if (dumps % record_dumps == 0) begin
          detrend_intensity(trend, records == 0, intensity, ratio);
          record_phase = ((accumulator >>> 22) + (phase_error >>> 6)) & 64'hFFFF_FFFF;
          difference = clamp(longint'($signed(32'(record_phase - previous))), 24);
          if (records == 0) begin
            phi = 0;
            doppler = 0;
          end else if (records == 1) begin
            doppler = difference * 256;
          end else begin
            detrend_error = difference * 256 - doppler;
            doppler = saturate(doppler + (detrend_error >>> 7), 32);
            phi = saturate(phi - (phi >>> 7) + detrend_error, 24);
          end
          previous = record_phase;
          if (records >= first_record) begin
            ratios.push_back(ratio);
            phases.push_back(phi >>> 8);
          end
          records = records + 1;
          intensity = 0;
        end
      end
      index = index + 1;
    end
    s4 = window_s4(ratios);
    sigma_phi = window_sigma_phi(phases);
  endtask

  // results of one window, found by band and channel
  function automatic bit find_result(input record_t records[$], input int band, input int channel, input int window,
                                     output record_t result);
    foreach (records[k]) begin
      if (records[k].kind == 3 && records[k].band == band && records[k].channel == channel &&
          int'(records[k].word2[15:0]) == window) begin
        result = records[k];
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic real q14(input logic [15:0] value);
    return real'(value) / 16384.0;
  endfunction

  task automatic run_index();
    record_t     records[$];
    record_t     result;
    logic [31:0] value;
    longint      restart;
    longint      restart_l5;
    int          expected_s4;
    int          expected_sigma;
    int          found;

    power_on();
    bist_run_timed();

    // windows of 12 records of 2 dumps, in open loop so that every dump follows the model
    progress("index: scintillating and quiet signals");
    reg_write(REG_TEST_WINDOW, {12'd12, 8'd2, 12'd64});
    reg_write(REG_CAPTURE_CTRL, capture_word(1'b0, 1'b0, 0, 0));
    reg_write(REG_IRQ_ENABLE, 32'h1 << IRQ_WINDOW_DONE);
    set_intermediate_frequencies(4.092e6, -3.1e6, 2.046e6);
    source_set(BAND_L1, 0, 1, if_word[BAND_L1] + hz_to_word(1500.0), doppler_code_word(BAND_L1, 1500.0), 100, 0);
    source_set(BAND_L1, 1, 2, if_word[BAND_L1] + hz_to_word(-700.0), doppler_code_word(BAND_L1, -700.0), 100, 0);
    source_set(BAND_L5, 0, 1, if_word[BAND_L5] + hz_to_word(1100.0), doppler_code_word(BAND_L5, 1100.0), 150, 0);
    source[BAND_L1][0].modulation_samples = 128;
    source[BAND_L1][0].modulation_percent = 50;
    source[BAND_L1][1].modulation_samples = 128;
    source[BAND_L1][1].modulation_percent = 50;
    source[BAND_L5][0].modulation_samples = 128;
    source[BAND_L5][0].phase_step = 32'h2000_0000;
    plan_channel(BAND_L1, 0, 1, 1500.0, 640, 32'h0);
    plan_channel(BAND_L1, 1, 2, -700.0, 640, 32'h0);
    plan_channel(BAND_L5, 0, 1, 1100.0, 640, 32'h0);
    channel_enable(BAND_L1, 0, 1'b1);
    channel_enable(BAND_L1, 1, 1'b1);
    channel_enable(BAND_L5, 0, 1'b1);
    ctrl_write_aligned(CTRL_AIDING_EN | CTRL_LOOP_OPEN | CTRL_TEST_WINDOW_EN);
    source_restart(BAND_L1, 0, 640);
    source_restart(BAND_L1, 1, 640);
    source_restart(BAND_L5, 0, 640);

    // windows 0 and 1
    wait (sample_number > index_base + 640 + 24 * 128 + 300);
    read_records(0, 0, 6, records);
    reg_read(REG_WINDOW_COUNT, value);
    check(value == 2, $sformatf("WINDOW_COUNT %0d after two windows", value));
    reg_expect(REG_IRQ_STATUS, 32'h1 << IRQ_WINDOW_DONE, 32'h1 << IRQ_WINDOW_DONE, "IRQ_STATUS.WINDOW_DONE");
    check(irq === 1'b1, "irq high on WINDOW_DONE");
    reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_WINDOW_DONE);
    if (find_result(records, BAND_L1, 0, 1, result)) begin
      model_window(BAND_L1, 0, 12, 12, 2, expected_s4, expected_sigma);
      progress($sformatf("index: L1 channel 0 window 1 S4 %0.3f (model %0.3f), sigma-phi %0d (model %0d), count %0d",
                         q14(result.word1[31:16]), q14(16'(expected_s4)), result.word1[15:0], expected_sigma, result.word2[27:16]));
      check(int'(result.word1[31:16]) == expected_s4, "S4 of the scintillating L1 channel as the model");
      check(int'(result.word1[15:0]) == expected_sigma, "sigma-phi of the scintillating L1 channel as the model");
      check(result.word2[27:16] == 12, "window of 12 records");
    end else begin
      fail("no window 1 result of L1 channel 0");
    end
    if (find_result(records, BAND_L1, 1, 1, result)) begin
      progress($sformatf("index: L1 channel 1 window 1 S4 %0.3f", q14(result.word1[31:16])));
      check_range(q14(result.word1[31:16]), 0.55, 1.0, "S4 of a 50% amplitude square wave (0.8), loosened for noise and 2-bit samples");
    end else begin
      fail("no window 1 result of L1 channel 1");
    end
    if (find_result(records, BAND_L5, 0, 1, result)) begin
      // The window end lands between services of one dump, so this channel's window may start a record
      // early or late against L1 channel 0's. The model must match at one of those starts.
      found = 0;
      for (int first = 11; first <= 13; first++) begin
        model_window(BAND_L5, 0, first, int'(result.word2[27:16]), 2, expected_s4, expected_sigma);
        if (int'(result.word1[31:16]) == expected_s4 && int'(result.word1[15:0]) == expected_sigma) begin
          found = first;
        end
      end
      progress($sformatf("index: L5 channel 0 window 1 S4 %0.3f, sigma-phi %0d, count %0d, model match from record %0d",
                         q14(result.word1[31:16]), result.word1[15:0], result.word2[27:16], found));
      check(found > 0, "S4 and sigma-phi of the phase-stepped L5 channel as the model");
    end else begin
      fail("no window 1 result of L5 channel 0");
    end

    // L1 channel 1 moved to a quiet satellite in the middle of window 3
    progress("index: L1 channel 1 enabled again mid-window with a quiet satellite");
    wait (sample_number > index_base + 640 + 37 * 128);
    restart = 640 + 40 * 128;
    channel_disable(BAND_L1, 1);
    source_set(BAND_L1, 2, 3, if_word[BAND_L1] + hz_to_word(2100.0), doppler_code_word(BAND_L1, 2100.0), 150, 0);
    plan_channel(BAND_L1, 1, 3, 2100.0, restart, 32'h0);
    channel_enable(BAND_L1, 1, 1'b1);
    source_restart(BAND_L1, 2, 32'(restart));
    source[BAND_L1][1].enabled = 1'b0;

    // PRN 1 leaves the band too: over a 64-sample dump its cross-correlation reaches every channel
    source[BAND_L1][0].enabled = 1'b0;

    // L5 channel 0 enabled again on the same satellite after four or five records of window 3
    progress("index: L5 channel 0 enabled again late in window 3");
    wait (sample_number > index_base + 640 + 40 * 128 + 10);
    restart_l5 = 640 + 44 * 128;
    channel_disable(BAND_L5, 0);
    plan_channel(BAND_L5, 0, 1, 1100.0, restart_l5, 32'h0);
    channel_enable(BAND_L5, 0, 1'b1);
    source_restart(BAND_L5, 0, 32'(restart_l5));
    wait (sample_number > index_base + 640 + 48 * 128 + 300);
    read_records(0, 9, 3, records);

    // the enable discards the earlier records, so the window holds the three or four that follow the new start
    if (find_result(records, BAND_L5, 0, 3, result)) begin
      progress($sformatf("index: L5 channel 0 window 3 count %0d", result.word2[27:16]));
      check(result.word2[27:16] >= 3 && result.word2[27:16] <= 4, "records before the new enable are left out of the window");
    end else begin
      fail("no window 3 result of L5 channel 0");
    end
    if (find_result(records, BAND_L1, 1, 3, result)) begin
      progress($sformatf("index: L1 channel 1 window 3 S4 %0.3f over %0d records", q14(result.word1[31:16]), result.word2[27:16]));
      check(result.word2[27:16] > 0 && result.word2[27:16] < 12, "result count shows a partial window after the new enable");
      check_range(q14(result.word1[31:16]), 0.0, 0.45, "S4 of the new quiet satellite alone, noise only, against about 0.8 had the old one been mixed in");
    end else begin
      fail("no window 3 result of L1 channel 1");
    end

    // receiver reset in the middle of window 4
    progress("index: receiver reset mid-window");
    wait (sample_number > index_base + 640 + 54 * 128);
    ctrl_set(CTRL_RX_RESET, 32'h0);
    reg_expect(REG_WINDOW_COUNT, '1, 32'h0, "WINDOW_COUNT cleared by the receiver reset");
    plan[BAND_L1][1].start_index = restart;
    ctrl_write_aligned(CTRL_AIDING_EN | CTRL_LOOP_OPEN | CTRL_TEST_WINDOW_EN);
    source_restart(BAND_L1, 0, 640);
    source_restart(BAND_L1, 2, 32'(restart));
    source_restart(BAND_L5, 0, 32'(restart_l5));
    wait (sample_number > index_base + 640 + 12 * 128 + 300);
    read_records(0, 0, 3, records);
    if (find_result(records, BAND_L1, 0, 0, result)) begin
      model_window(BAND_L1, 0, 0, 12, 2, expected_s4, expected_sigma);
      progress($sformatf("index: first window after the reset S4 %0.3f (model %0.3f), sigma-phi %0d (model %0d), count %0d",
                         q14(result.word1[31:16]), q14(16'(expected_s4)), result.word1[15:0], expected_sigma, result.word2[27:16]));
      check(int'(result.word1[31:16]) == expected_s4, "S4 of the first window after a receiver reset as the model");
      check(int'(result.word1[15:0]) == expected_sigma, "sigma-phi of the first window after a receiver reset as the model");
      check(result.word2[27:16] == 12, "first window after the reset holds only its own 12 records");
    end else begin
      fail("no result of the first window after the receiver reset");
    end
  endtask

  // dumps of the buffers run: six channels from index 640 at 64 samples, each dump with six records and one capture
  localparam int     BURST_RECORDS = 7;
  localparam longint FIRST_BURST_INDEX = 703;

  function automatic bit same_source(input record_t first, input record_t second);
    return first.kind == second.kind && first.band == second.band && first.channel == second.channel;
  endfunction

  // seven records in a row hold every started channel once and one capture, and the eighth repeats the first
  function automatic bit burst_shape(input record_t records[$]);
    int records_seen;
    int captures;
    records_seen = 0;
    captures = 0;
    for (int k = 0; k < BURST_RECORDS; k++) begin
      if (records[k].kind == 1 && records[k].channel % 2 == 0) begin
        records_seen = records_seen + 1;
      end
      if (records[k].kind == 2) begin
        captures = captures + 1;
      end
      for (int j = 0; j < k; j++) begin
        if (same_source(records[j], records[k])) begin
          return 1'b0;
        end
      end
    end
    return records_seen == 6 && captures == 1 && same_source(records[0], records[BURST_RECORDS]);
  endfunction

  function automatic int next_burst();
    return int'((current_index() - FIRST_BURST_INDEX) / 64) + 1;
  endfunction

  // An access lands 2.4 us after the pin edge of a dump sample: the records of its six services are
  // written by then, and those of the next dump start 3.9 us after the edge.
  task automatic wait_burst(input int burst);
    check(current_index() < FIRST_BURST_INDEX + 64 * longint'(burst), $sformatf("dump %0d is still ahead", burst));
    wait (sample_number >= index_base + FIRST_BURST_INDEX + 64 * longint'(burst));
  endtask

  task automatic write_after_burst(input int burst, input logic [14:0] address, input logic [31:0] value);
    wait_burst(burst);
    reg_write(address, value);
  endtask

  task automatic read_after_burst(input int burst, input logic [14:0] address, output logic [31:0] value);
    wait_burst(burst);
    #(1600.0);
    reg_read(address, value);
  endtask

  task automatic run_buffers();
    record_t     records[$];
    record_t     pattern [BURST_RECORDS];
    logic [31:0] value;
    logic [31:0] words[$];
    int          release_burst;
    int          position;

    power_on();
    bist_run_timed();

    // sample FIFO overflow with the core clock slowed, sticky until the sample reset
    progress("buffers: FIFO overflow with the core clock at 20 ns");
    reg_write(REG_TEST_WINDOW, {12'hFFF, 8'd1, 12'd64});
    reg_write(REG_CTRL, CTRL_AIDING_EN | CTRL_TEST_WINDOW_EN);
    wait_samples(50);
    reg_expect(REG_STATUS, 32'h0000_0700, 32'h0, "no FIFO overflow at the normal core clock");
    core_period_ns = 20.0;
    wait_samples(60);
    core_period_ns = 8.51;
    wait_samples(20);
    reg_expect(REG_STATUS, 32'h0000_0700, 32'h0000_0700, "FIFO_OVERFLOW on every band after the core fell behind");
    wait_samples(40);
    reg_expect(REG_STATUS, 32'h0000_0700, 32'h0000_0700, "FIFO_OVERFLOW stays set");
    reg_write(REG_STATUS, 32'h0000_0700);
    reg_expect(REG_STATUS, 32'h0000_0700, 32'h0000_0700, "FIFO_OVERFLOW is not cleared by writing 1");

    // late read: at 100 ns the core cannot answer the first word within the 6 SCK periods it has
    progress("buffers: SPI read late with the core clock at 100 ns");
    words.delete();
    words.push_back(32'h1357_9BDF);
    words.push_back(32'h2468_ACE0);
    spi_write_words(REG_IF_L1, words);
    core_period_ns = 100.0;
    wait_core(2);
    spi_read_words(REG_IF_L1, 2, words);
    core_period_ns = 8.51;
    wait_core(4);
    spi_late_expected = spi_late_expected + 1;
    check_equal(words[0], LATE_WORD, "first word of a read with the core clock at 100 ns");
    check_equal(words[1], 32'h2468_ACE0, "second word of the same read, which has 30 SCK periods");
    reg_expect(REG_STATUS, 32'h1 << STATUS_SPI_LATE, 32'h1 << STATUS_SPI_LATE, "STATUS.SPI_LATE after a late read");
    reg_write(REG_STATUS, 32'h1 << STATUS_SPI_LATE);
    reg_expect(REG_STATUS, 32'h1 << STATUS_SPI_LATE, 32'h0, "SPI_LATE cleared by writing 1");

    // dropped write: at 500 ns the first word of a burst is still open when the second completes
    progress("buffers: SPI write dropped with the core clock at 500 ns");
    words.delete();
    words.push_back(32'hA1A1_0001);
    words.push_back(32'hA1A1_0002);
    core_period_ns = 500.0;
    wait_core(2);
    spi_write_words(REG_IF_L1, words);
    wait_core(8);
    core_period_ns = 8.51;
    wait_core(4);
    spi_read_words(REG_IF_L1, 2, words);
    check_equal(words[0], 32'hA1A1_0001, "first word of a write burst with the core clock at 500 ns");
    check_equal(words[1], 32'h2468_ACE0, "second word of that burst is dropped");
    reg_expect(REG_STATUS, 32'h1 << STATUS_SPI_LATE, 32'h1 << STATUS_SPI_LATE, "STATUS.SPI_LATE after a dropped write");
    reg_write(REG_STATUS, 32'h1 << STATUS_SPI_LATE);
    ctrl_set(CTRL_SMP_RESET, 32'h0);
    ctrl_set(32'h0, CTRL_SMP_RESET);
    reg_expect(REG_STATUS, 32'h0000_0700, 32'h0, "FIFO_OVERFLOW cleared by the sample reset");

    // six channels, records every dump and a capture of L5 channel 2
    progress("buffers: ping-pong");
    ctrl_set(CTRL_RX_RESET, 32'h0);
    reg_write(REG_CAPTURE_CTRL, capture_word(1'b1, 1'b1, BAND_L5, 2));
    reg_write(REG_IRQ_ENABLE, 32'h1 << IRQ_BUFFER_SWAP);
    set_intermediate_frequencies(4.092e6, -3.1e6, 2.046e6);
    for (int band = 0; band < NUM_BANDS; band++) begin
      for (int channel = 0; channel < 3; channel = channel + 2) begin
        source_set(band, channel, channel + 1, if_word[band] + hz_to_word(800.0), doppler_code_word(band, 800.0), 100, 0);
        plan_channel(band, channel, channel + 1, 800.0, 640, 32'h0);
        channel_enable(band, channel, 1'b1);
      end
    end
    ctrl_write_aligned(CTRL_AIDING_EN | CTRL_LOOP_OPEN | CTRL_TEST_WINDOW_EN);
    for (int band = 0; band < NUM_BANDS; band++) begin
      source_restart(band, 0, 640);
      source_restart(band, 2, 640);
    end
    check(irq === 1'b0, "irq low before the first swap");

    // first swap: buffer 0 to the host
    wait_irq(20000, "first buffer swap");
    reg_expect(REG_IRQ_STATUS, 32'h17, 32'h1 << IRQ_BUFFER_SWAP, "BUFFER_SWAP after buffer 0 filled");
    reg_expect(REG_BUFFER_STATUS, 32'h3, 32'h2, "BUFFER_STATUS: the host holds buffer 0");
    read_records(0, 0, 4, records);
    foreach (records[k]) begin
      check(records[k].sequence_number == k, $sformatf("buffer 0 record %0d sequence %0d", k, records[k].sequence_number));
      check(records[k].kind == 1 || (records[k].kind == 2 && records[k].band == BAND_L5 && records[k].channel == 2),
            $sformatf("buffer 0 record %0d is a 50 Hz record or a capture of L5 channel 2", k));
    end
    read_records(0, 127, 1, records);
    check(records[0].sequence_number == 127, "last record of buffer 0");
    reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_BUFFER_SWAP);
    wait_core(3);
    check(irq === 1'b0, "irq low once BUFFER_SWAP is cleared");
    reg_write(REG_BUFFER_RELEASE, 32'h0);
    reg_expect(REG_BUFFER_STATUS, 32'h3, 32'h0, "BUFFER_STATUS: buffer 0 released");

    // second swap: buffer 1; it is then held while buffer 0 fills and records drop
    wait_irq(20000, "second buffer swap");
    reg_expect(REG_BUFFER_STATUS, 32'h3, 32'h3, "BUFFER_STATUS: the host holds buffer 1");
    read_records(1, 0, 1, records);
    check(records[0].sequence_number == 128, "buffer 1 starts with record 128");
    reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_BUFFER_SWAP);

    // move the capture between two dumps, so that every dump keeps its seven records
    position = next_burst();
    write_after_burst(position, REG_CAPTURE_CTRL, capture_word(1'b1, 1'b1, BAND_L1, 0));
    progress($sformatf("buffers: host holds buffer 1, capture moved to L1 channel 0 after dump %0d", position));

    // Record n comes from dump n / 7. Buffer 0 takes records 256 to 383 and is full inside dump 54,
    // the queue takes 384 to 387, and record 388 of dump 55 is the first to find no room. A read
    // after a dump ends in the next one, so the reads go to every other dump.
    read_after_burst(52, REG_IRQ_STATUS, value);
    check(value[IRQ_RECORDS_DROPPED] === 1'b0, "no RECORDS_DROPPED while buffer 0 fills");
    read_after_burst(54, REG_BUFFER_STATUS, value);
    check_equal(value, {16'd0, 4'd0, 10'd512, 2'b11}, "BUFFER_STATUS after dump 54: buffer 0 full, buffer 1 held, nothing dropped");
    read_after_burst(56, REG_IRQ_STATUS, value);
    check(value[IRQ_RECORDS_DROPPED] === 1'b1, "RECORDS_DROPPED once the queue is full");
    check(irq === 1'b0, "irq stays low for a masked cause");
    reg_write(REG_IRQ_ENABLE, (32'h1 << IRQ_BUFFER_SWAP) | (32'h1 << IRQ_RECORDS_DROPPED));
    wait_core(3);
    check(irq === 1'b1, "irq high once RECORDS_DROPPED is enabled");
    reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_RECORDS_DROPPED);
    read_after_burst(60, REG_BUFFER_STATUS, value);
    check_equal(value, {16'(BURST_RECORDS * 61 - 388), 4'd0, 10'd512, 2'b11}, "BUFFER_STATUS after dump 60: seven more drops a dump");

    // release between two dumps; the queue goes first into buffer 1, then the next dump
    release_burst = next_burst();
    write_after_burst(release_burst, REG_BUFFER_RELEASE, 32'hFFFF_FFFF);
    progress($sformatf("buffers: buffer 1 released after dump %0d", release_burst));
    wait_irq(2000, "swap after the release");
    reg_read(REG_BUFFER_STATUS, value);
    check(value[31:16] == 16'(BURST_RECORDS * (release_burst + 1) - 388) && value[1:0] == 2'b10,
          $sformatf("BUFFER_STATUS after the release: %0d dropped, buffer 0 held (0x%08h)", BURST_RECORDS * (release_burst + 1) - 388, value));
    read_records(0, 0, 1, records);
    check(records[0].sequence_number == 256, "buffer 0 starts with record 256 after the held period");
    read_records(0, 120, 8, records);
    foreach (records[k]) begin
      check(records[k].kind == 1 || (records[k].kind == 2 && records[k].band == BAND_L1 && records[k].channel == 0),
            $sformatf("late record %0d is a 50 Hz record or a capture of L1 channel 0", 120 + k));
      pattern[(376 + k) % BURST_RECORDS] = records[k];
    end
    check(burst_shape(records), "each dump gives six 50 Hz records and one capture, in the same order every time");

    // buffer 1: the queued records 384 to 387, then the dump after the release from its first record
    read_records(1, 0, 4 + BURST_RECORDS, records);
    foreach (records[k]) begin
      check(records[k].sequence_number == 384 + k, $sformatf("buffer 1 record %0d sequence %0d", k, records[k].sequence_number));
      position = (k < 4) ? (384 + k) % BURST_RECORDS : k - 4;
      check(same_source(records[k], pattern[position]),
            $sformatf("buffer 1 record %0d (type %0d, band %0d, channel %0d) is record %0d of its dump", k, records[k].kind,
                      records[k].band, records[k].channel, position));
    end
  endtask

  task automatic wait_irq(input int samples, input string what);
    int waited;
    waited = 0;
    while (irq !== 1'b1 && waited < samples) begin
      @(posedge smp_clk);
      waited = waited + 1;
    end
    check(irq === 1'b1, $sformatf("irq for the %s", what));
  endtask
