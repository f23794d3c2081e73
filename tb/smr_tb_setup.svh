// Reset, receiver and channel set-up

  localparam logic [31:0] CTRL_RX_RESET       = 32'h0000_0001;
  localparam logic [31:0] CTRL_SMP_RESET      = 32'h0000_0002;
  localparam logic [31:0] CTRL_LOOP_OPEN      = 32'h0000_0004;
  localparam logic [31:0] CTRL_AIDING_EN      = 32'h0000_0008;
  localparam logic [31:0] CTRL_TEST_WINDOW_EN = 32'h0000_0010;
  localparam logic [31:0] CTRL_RESET_VALUE    = 32'h0000_0009;

  localparam int STATUS_BIST_BUSY       = 0;
  localparam int STATUS_BIST_DONE       = 1;
  localparam int STATUS_BIST_FAIL       = 2;
  localparam int STATUS_BIST_REFUSED    = 3;
  localparam int STATUS_BUFFER_BLOCKED  = 4;
  localparam int STATUS_SPI_LATE        = 5;
  localparam int STATUS_FIFO_OVERFLOW   = 8;
  localparam int STATUS_TEST_SPARE      = 12;
  localparam int STATUS_RX_RESET_ACTIVE = 13;
  localparam int STATUS_PPS_SEEN        = 14;

  localparam int IRQ_BUFFER_SWAP     = 0;
  localparam int IRQ_WINDOW_DONE     = 1;
  localparam int IRQ_DUMP_OVERRUN    = 2;
  localparam int IRQ_BIST_DONE       = 3;
  localparam int IRQ_RECORDS_DROPPED = 4;

  localparam logic [31:0] TEST_WINDOW_RESET = 32'hBB81_4040;
  localparam int DUMP_FLOOR = 64;

  // figures of the unit sections
  localparam real RESET_MIN_NS = 250.0;
  localparam int  BIST_RUN_CYCLES = 5127;
  localparam logic [31:0] LOOP_CONFIG0_RESET = 32'h0838_2840;
  localparam logic [31:0] LOOP_CONFIG1_RESET = 32'h000C_7050;
  localparam logic [31:0] LOOP_CONFIG0_MASK = 32'hFFFF_FFFF;
  localparam logic [31:0] LOOP_CONFIG1_MASK = 32'h00FF_FFFF;
  localparam logic [31:0] BUFFER_STATUS_RESET = 32'h0000_0001;
  localparam logic [31:0] CAPTURE_CTRL_MASK = 32'h0000_013F;

  real power_on_ns = 400.0;
  int  workload_samples = 4000;

  // chip reset pulse, by default the shortest that the specification allows
  real reset_min_ns;

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic chip_reset(input real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  // first reset of a run, long enough for every clock to tick under it
  task automatic power_on();
    bench_init();

    // Give rst_n and the frame reset a falling edge even when the start
    // state already holds them low. A simulated flip-flop clears on the edge
    // of its reset, and the SCK side has no clock under the reset, so a pulse
    // of spi_cs_n with SCK idle comes first, as a host's idle select would.
    rst_n = 1'b1;
    spi_cs_n = 1'b1;
    #(1.0);
    spi_cs_n = 1'b0;
    #(1.0);
    spi_cs_n = 1'b1;
    #(1.0);
    rst_n = 1'b0;
    #(power_on_ns);
    rst_n = 1'b1;
    #(200.0);
    progress("chip reset released");
  endtask

  task automatic bench_init();
    spi_in_use = 1'b0;
    miso_pull = 1'b1;
    spi_late_words = 0;
    spi_late_expected = 0;
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    reset_min_ns = RESET_MIN_NS;
  endtask

  function automatic logic [14:0] channel_address(input int band, input int channel, input int field);
    return REG_CHANNEL_BASE + 15'(band * 'h40 + channel * 8 + field);
  endfunction

  function automatic int channel_bit(input int band, input int channel);
    return 8 * band + channel;
  endfunction

  // set-up words of one channel, left disabled
  task automatic channel_setup(input int band, input int channel, input logic [31:0] carrier,
                               input logic [31:0] code, input logic [31:0] code_phase,
                               input logic [31:0] code_init, input logic [31:0] start);
    logic [31:0] words[$];
    words.push_back(carrier);
    words.push_back(code);
    words.push_back(code_phase);
    words.push_back(code_init);
    words.push_back(start);
    spi_write_words(channel_address(band, channel, FIELD_CARRIER), words);
  endtask

  task automatic channel_enable(input int band, input int channel, input bit timed);
    reg_write(channel_address(band, channel, FIELD_CTRL), {30'h0, timed, 1'b1});
  endtask

  task automatic channel_disable(input int band, input int channel);
    reg_write(channel_address(band, channel, FIELD_CTRL), 32'h0);
  endtask

  // block until the next smp_clk rising edge
  task automatic wait_samples(input int count);
    repeat (count) @(posedge smp_clk);
  endtask

  // bench sample number of the engines' sample index 0
  longint index_base;
  logic [31:0] if_word [3];

  task automatic set_intermediate_frequencies(input real l1_hz, input real l2_hz, input real l5_hz);
    logic [31:0] words[$];
    if_word[BAND_L1] = hz_to_word(l1_hz);
    if_word[BAND_L2] = hz_to_word(l2_hz);
    if_word[BAND_L5] = hz_to_word(l5_hz);
    words.push_back(if_word[BAND_L1]);
    words.push_back(if_word[BAND_L2]);
    words.push_back(if_word[BAND_L5]);
    spi_write_words(REG_IF_L1, words);
  endtask

  // The count that pps latches must be the sample index at the edge, within the
  // delay of the pin synchronizer and the FIFO crossing.
  task automatic check_pps();
    longint at_edge;
    logic [31:0] latched;
    logic [31:0] status;
    @(posedge smp_clk);
    #(20.0);
    at_edge = sample_number - index_base;
    pps = 1'b1;
    #(300.0);
    pps = 1'b0;
    reg_read(REG_PPS_SAMPLE_COUNT, latched);
    progress($sformatf("pps at sample index %0d, PPS_SAMPLE_COUNT %0d", at_edge, latched));
    check(longint'(latched) >= at_edge - 3 && longint'(latched) <= at_edge + 1, "PPS_SAMPLE_COUNT is the sample count at the pps edge");
    reg_read(REG_STATUS, status);
    check(status[STATUS_PPS_SEEN] === 1'b1, "STATUS.PPS_SEEN after a pps edge");
    reg_write(REG_STATUS, 32'h1 << STATUS_PPS_SEEN);
    reg_expect(REG_STATUS, 32'h1 << STATUS_PPS_SEEN, 32'h0, "PPS_SEEN cleared by writing 1");
  endtask

  // one satellite on a band and the channel that tracks it, starting at an engine sample index
  task automatic place_satellite(input int band, input int channel, input int slot, input int prn,
                                 input real doppler_hz, input int amplitude, input logic [31:0] start_index);
    logic [31:0] carrier;
    logic [31:0] code;
    carrier = if_word[band] + hz_to_word(doppler_hz);
    code = doppler_code_word(band, doppler_hz);
    if (slot >= 0) begin
      source_set(band, slot, prn, carrier, code, amplitude, longint'(start_index) + index_base);
    end
    channel_setup(band, channel, carrier, code, 32'h0, code_init_word(band, prn), start_index);
  endtask

  // move a placed signal once the index base is known
  function automatic void source_restart(input int band, input int slot, input logic [31:0] start_index);
    source[band][slot].start_sample = longint'(start_index) + index_base;
    source[band][slot].carrier_phase = 32'h0;
    source[band][slot].code_fraction = 32'h0;
    source[band][slot].chip_index = 0;
  endfunction

  // Write CTRL with its last SCK rise 10 ns after a sample edge. A release of the sample
  // hold then lands before the next edge, and sample index 0 is the second edge after it.
  task automatic ctrl_write_aligned(input logic [31:0] value);
    real    to_last_rise;
    real    delay;
    longint edge_number;
    to_last_rise = 2.0 + 47.0 * 2.0 * spi_half_ns + spi_half_ns;
    while (spi_in_use) begin
      #(spi_half_ns);
    end
    @(posedge smp_clk);
    edge_number = sample_number;
    delay = SAMPLE_PERIOD_NS - ((to_last_rise - 10.0) - SAMPLE_PERIOD_NS * real'(int'($floor((to_last_rise - 10.0) / SAMPLE_PERIOD_NS))));
    #(delay);
    reg_write(REG_CTRL, value);
    index_base = edge_number + longint'($floor((delay + to_last_rise - 10.0) / SAMPLE_PERIOD_NS + 0.5)) + 2;
  endtask

  // 4-word host buffer records
  typedef struct {
    int          kind;
    int          band;
    int          channel;
    int          sequence_number;
    logic [31:0] word1;
    logic [31:0] word2;
    logic [31:0] word3;
  } record_t;

  function automatic record_t record_decode(input logic [31:0] words[$], input int first);
    record_t record;
    record.kind = int'(words[first][31:28]);
    record.band = int'(words[first][27:26]);
    record.channel = int'(words[first][25:23]);
    record.sequence_number = int'(words[first][15:0]);
    record.word1 = words[first + 1];
    record.word2 = words[first + 2];
    record.word3 = words[first + 3];
    return record;
  endfunction

  task automatic read_records(input int buffer, input int first_record, input int count, output record_t records[$]);
    logic [31:0] words[$];
    logic [14:0] base;
    records.delete();
    base = (buffer == 0) ? REG_BUFFER0_BASE : REG_BUFFER1_BASE;
    spi_read_words(base + 15'(4 * first_record), 4 * count, words);
    for (int k = 0; k < count; k++) begin
      records.push_back(record_decode(words, 4 * k));
    end
  endtask

  // CAPTURE_CTRL word
  function automatic logic [31:0] capture_word(input bit records_on, input bit capture_on, input int band, input int channel);
    return {23'h0, records_on, 2'b00, 3'(channel), 2'(band), capture_on};
  endfunction
