// Index engine floor testbench

`timescale 1ns / 1ps

module index_floor_tb #(
  parameter int NUM_CHANNELS = smr_pkg::NUM_CHANNELS
);

  localparam int NUM_BANDS = smr_pkg::NUM_BANDS;
  localparam int SLOTS = NUM_BANDS * NUM_CHANNELS;
  localparam int WINDOW_RECORDS = 8;
  localparam int SERVICE_CYCLES = 16;
  localparam int RECORD_CYCLE = 13;
  localparam int ROUND_BUSY = SERVICE_CYCLES * SLOTS + 2;
  localparam int SETTLE_CYCLES = 6000;

  // case settings
  int     seed = 1;
  int     period = 384;
  int     windows = 12;
  int     enables = 4;
  int     spread = 0;
  int     max_gap = 100;
  int     reset_window = 0;
  bit     random_pulses = 1'b0;
  bit     shuffle = 1'b0;
  longint time_limit;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rx_reset = 1'b0;
  logic        pps_edge;
  logic [NUM_CHANNELS-1:0] enable_rise [NUM_BANDS];

  logic        record_valid = 1'b0;
  logic [1:0]  record_band = '0;
  logic [2:0]  record_channel = '0;
  logic [31:0] record_phase = '0;
  logic [31:0] record_intensity = '0;

  logic        ls_req;
  logic        ls_gnt;
  logic        ls_we;
  logic [7:0]  ls_addr;
  logic [63:0] ls_wdata;
  logic [63:0] ls_rdata;
  logic        is_req;
  logic        is_we;
  logic [5:0]  is_addr;
  logic [63:0] is_wdata;
  logic [63:0] is_rdata;

  logic        result_valid;
  logic [1:0]  result_band;
  logic [2:0]  result_channel;
  logic [15:0] result_s4;
  logic [15:0] result_sigma_phi;
  logic [11:0] result_count;
  logic        window_done;
  logic [15:0] window_count;

  always #4 clk = !clk;

  smr_index_engine #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .rx_reset         (rx_reset),
    .test_window_en   (1'b1),
    .window_records   (12'(WINDOW_RECORDS)),
    .pps              (1'b0),
    .pps_edge         (pps_edge),
    .enable_rise      (enable_rise),
    .record_valid     (record_valid),
    .record_band      (record_band),
    .record_channel   (record_channel),
    .record_phase     (record_phase),
    .record_intensity (record_intensity),
    .ls_req           (ls_req),
    .ls_gnt           (ls_gnt),
    .ls_we            (ls_we),
    .ls_addr          (ls_addr),
    .ls_wdata         (ls_wdata),
    .ls_rdata         (ls_rdata),
    .is_req           (is_req),
    .is_we            (is_we),
    .is_addr          (is_addr),
    .is_wdata         (is_wdata),
    .is_rdata         (is_rdata),
    .result_valid     (result_valid),
    .result_band      (result_band),
    .result_channel   (result_channel),
    .result_s4        (result_s4),
    .result_sigma_phi (result_sigma_phi),
    .result_count     (result_count),
    .window_done      (window_done),
    .window_count     (window_count)
  );

  // xorshift, so a seed gives the same run in every simulator
  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    return next ^ (next << 5);
  endfunction

  function automatic logic [31:0] seed_word(input int stream);
    return 32'(seed) * 32'h9E37_79B9 + 32'(stream) * 32'h85EB_CA6B + 32'h1;
  endfunction

  // Loop engine

  // A round of dumps is one service of every band-channel, 16 cycles apart,
  // each with its record in cycle 13. The loop engine holds the loop-state
  // port in cycles 2-6, 10-13 and 15-17 of a service, so the index engine
  // is granted only cycles 7, 8, 9 and 14 while the round lasts.
  longint      now = 0;
  int          round_cycle = 0;
  int          first_slot = 0;
  bit          sending = 1'b1;
  int          phase;
  logic        loop_busy;
  logic [31:0] record_random;
  int          windows_total = 0;

  always_comb begin
    phase     = round_cycle % SERVICE_CYCLES;
    loop_busy = sending && ((round_cycle < SERVICE_CYCLES * SLOTS && phase inside {[2:6], [10:13], 15})
                            || (round_cycle >= SERVICE_CYCLES && round_cycle < ROUND_BUSY && phase inside {0, 1}));
  end

  assign ls_gnt = ls_req && !loop_busy;

  always_ff @(posedge clk) begin
    automatic int next_cycle = round_cycle + 1 == period ? 0 : round_cycle + 1;
    automatic int slot = ((next_cycle / SERVICE_CYCLES) + first_slot) % SLOTS;
    if (!rst_n) begin
      record_random = seed_word(1);
      record_valid  <= 1'b0;
    end else begin
      now         <= now + 1;
      round_cycle <= next_cycle;

      // start a round, or stop once every window has ended
      if (next_cycle == 0) begin
        if (windows_total >= windows) begin
          sending <= 1'b0;
        end
        if (shuffle) begin
          record_random = xorshift(record_random);
          first_slot <= int'(record_random % 32'(SLOTS));
        end
      end

      // send one record a service
      record_valid <= 1'b0;
      if (sending && next_cycle % SERVICE_CYCLES == RECORD_CYCLE && next_cycle < SERVICE_CYCLES * SLOTS) begin
        record_random = xorshift(record_random);
        record_valid     <= 1'b1;
        record_band      <= 2'(slot / NUM_CHANNELS);
        record_channel   <= 3'(slot % NUM_CHANNELS);
        record_phase     <= record_random;
        record_intensity <= 32'd1000 + 32'(record_random[31:24]);
      end
    end
  end

  // SRAMs

  // loop-state SRAM, granted only where the loop engine leaves it free
  logic [63:0] loop_state [256];
  logic [63:0] loop_pipe [2];

  always_ff @(posedge clk) begin
    if (ls_req && ls_gnt && ls_we) begin
      loop_state[ls_addr] <= ls_wdata;
    end
    loop_pipe[0] <= (ls_req && ls_gnt && !ls_we) ? loop_state[ls_addr] : 64'hBAD0_BAD0_BAD0_BAD0;
    loop_pipe[1] <= loop_pipe[0];
    ls_rdata     <= loop_pipe[1];
  end

  // index sums SRAM, always granted
  logic [63:0] index_sums [64];
  logic [63:0] sums_pipe [2];

  always_ff @(posedge clk) begin
    if (is_req && is_we) begin
      index_sums[is_addr] <= is_wdata;
    end
    sums_pipe[0] <= (is_req && !is_we) ? index_sums[is_addr] : 64'hBAD1_BAD1_BAD1_BAD1;
    sums_pipe[1] <= sums_pipe[0];
    is_rdata     <= sums_pipe[1];
  end

  function automatic int count_of(input logic [63:0] word);
    return int'(word[53:42]);
  endfunction

  // Checks

  int          sent [SLOTS];
  int          summed [SLOTS];
  int          reported [SLOTS];
  int          discarded [SLOTS];
  longint      last_write [SLOTS];
  int          read_count [SLOTS];
  bit          watched [SLOTS];
  logic [2:0]  copied [SLOTS];
  logic [2:0]  moved_read [SLOTS];
  logic [63:0] moved_copy [SLOTS][3];

  int records_sent = 0;
  int accesses = 0;
  int access_errors = 0;
  int moved_checked = 0;
  int moved_wrong = 0;
  int moved_orphans = 0;
  int moved_results = 0;
  int moved_result_errors = 0;
  int results = 0;
  int count_errors = 0;
  int l1_results = 0;
  int l1_errors = 0;
  int window_errors = 0;
  int queue_peak = 0;
  int pass_cycles = 0;
  int longest_pass = 0;
  int count_low = 4096;
  int count_high = 0;
  int window_results = 0;
  int window_index = 0;
  int lost_before = 0;
  bit reset_last = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      // count records sent
      if (record_valid) begin
        sent[int'(record_band) * NUM_CHANNELS + int'(record_channel)]++;
        records_sent++;
      end

      // keep the index engine to words 6 to 10 of its band-channels
      if (ls_req && ls_gnt) begin
        accesses++;
        if (ls_addr % 12 < 6 || ls_addr % 12 > 10 || int'(ls_addr) >= 12 * SLOTS) begin
          access_errors++;
          $display("index floor: ERROR loop-state %s of word %0d outside the engine's words",
                   ls_we ? "write" : "read", ls_addr);
        end
      end
      if (is_req && int'(is_addr) >= 3 * SLOTS) begin
        access_errors++;
        $display("index floor: ERROR sums access %0d outside the table", is_addr);
      end

      // A band-channel enabled while its result is pending has its sums
      // overwritten by the next record, which must move them first. Keep the
      // words that stood there, to compare them with what the pass reads.
      for (int s = 0; s < SLOTS; s++) begin
        if (enable_rise[s / NUM_CHANNELS][s % NUM_CHANNELS]) begin
          if (dut.has_record[s] && (!dut.pending[s] || copied[s] != '0)) begin
            discarded[s] += count_of(index_sums[s * 3 + 1]);
          end
          if (dut.pending[s]) begin
            watched[s] = 1'b1;
          end
        end
      end
      if (is_req && is_we && int'(is_addr) < 3 * SLOTS) begin
        automatic int s = int'(is_addr) / 3;
        automatic int k = int'(is_addr) % 3;
        if (watched[s] && dut.pending[s] && !copied[s][k]) begin
          moved_copy[s][k] = index_sums[is_addr];
          copied[s][k]     = 1'b1;
        end
        if (k == 1) begin
          summed[s]++;
        end
        last_write[s] = now;
      end

      // compare each read of moved sums with the words they came from
      if (ls_req && ls_gnt && !ls_we && ls_addr % 12 >= 8 && ls_addr % 12 <= 10 && int'(ls_addr) < 12 * SLOTS) begin
        automatic int s = int'(ls_addr) / 12;
        automatic int k = int'(ls_addr) % 12 - 8;
        moved_checked++;
        moved_read[s][k] = 1'b1;
        if (!copied[s][k]) begin
          moved_orphans++;
          $display("index floor: ERROR band-channel %0d: moved word %0d read, but no sums were moved", s, k);
        end else if (loop_state[ls_addr][55:0] !== moved_copy[s][k][55:0]) begin
          moved_wrong++;
          $display("index floor: ERROR band-channel %0d: moved word %0d reads %h, the sums held %h",
                   s, k, loop_state[ls_addr][55:0], moved_copy[s][k][55:0]);
        end
      end

      // note the count that the pass reads from the sums port
      if (dut.result_start) begin
        read_count[dut.next_slot] = count_of(index_sums[int'(dut.next_slot) * 3 + 1]);
      end

      // compare each result's count with the sums it was read from
      if (result_valid) begin
        automatic int s = int'(result_band) * NUM_CHANNELS + int'(result_channel);
        automatic int expected = read_count[s];
        results++;
        window_results++;
        if (copied[s] != '0) begin
          moved_results++;
          expected = count_of(moved_copy[s][1]);
          if (copied[s] != 3'b111 || moved_read[s] != 3'b111) begin
            moved_result_errors++;
            $display("index floor: ERROR band-channel %0d: result of moved sums, words moved %b, read %b",
                     s, copied[s], moved_read[s]);
          end
        end
        if (int'(result_count) != expected) begin
          count_errors++;
          $display("index floor: ERROR band-channel %0d: result counts %0d records, its sums held %0d",
                   s, result_count, expected);
        end
        if (s == 0) begin
          l1_results++;
          if (int'(result_count) != WINDOW_RECORDS) begin
            l1_errors++;
            $display("index floor: ERROR L1 channel 0 counts %0d records, not %0d", result_count, WINDOW_RECORDS);
          end
        end
        if (int'(result_count) < count_low) begin
          count_low = int'(result_count);
        end
        if (int'(result_count) > count_high) begin
          count_high = int'(result_count);
        end
        reported[s] += int'(result_count);
        watched[s]    = 1'b0;
        copied[s]     = '0;
        moved_read[s] = '0;
      end

      // measure the queue and the pass
      if (int'(dut.queue_used) > queue_peak) begin
        queue_peak = int'(dut.queue_used);
      end
      if (dut.pass_busy) begin
        pass_cycles++;
      end
      if (window_done) begin
        windows_total++;
        window_index++;
        if (int'(window_count) != window_index) begin
          window_errors++;
          $display("index floor: ERROR window %0d ended with window_count %0d, not %0d", windows_total, window_count,
                   window_index);
        end
        if (pass_cycles > longest_pass) begin
          longest_pass = pass_cycles;
        end
        $display("index floor: window %0d done at cycle %0d, %0d results, pass %0d cycles, fullest queue %0d",
                 windows_total, now, window_results, pass_cycles, queue_peak);
        pass_cycles    = 0;
        window_results = 0;
      end

      // A receiver reset drops the records in the engine, the open windows
      // and the pass, so count again from it.
      if (rx_reset) begin
        if (!reset_last) begin
          lost_before += int'(dut.records_lost);
        end
        for (int s = 0; s < SLOTS; s++) begin
          sent[s]       = 0;
          summed[s]     = 0;
          reported[s]   = 0;
          discarded[s]  = 0;
          watched[s]    = 1'b0;
          copied[s]     = '0;
          moved_read[s] = '0;
        end
        window_index   = 0;
        pass_cycles    = 0;
        window_results = 0;
      end
      reset_last = rx_reset;
    end
  end

  // Enable pulses

  // A pulse is kept clear of records of its own band-channel still in the
  // engine, which would undo the new window start.
  int          pulses = 0;
  int          pulses_skipped = 0;
  logic [31:0] enable_random;

  function automatic bit slot_clear(input int slot);
    return sent[slot] == summed[slot] && now - last_write[slot] >= 32
        && !(record_valid && int'(record_band) * NUM_CHANNELS + int'(record_channel) == slot);
  endfunction

  task automatic pulse(input int slot);
    enable_rise[slot / NUM_CHANNELS][slot % NUM_CHANNELS] = 1'b1;
    @(negedge clk);
    enable_rise[slot / NUM_CHANNELS][slot % NUM_CHANNELS] = 1'b0;
    pulses++;
  endtask

  // the highest pending band-channels, which the pass reads last, soon after the window end
  task automatic pulse_highest();
    repeat (40) @(negedge clk);
    for (int e = 0; e < enables && e < SLOTS - 1; e++) begin
      automatic int slot = SLOTS - 1 - e;
      for (int t = 0; t < period && !slot_clear(slot); t++) begin
        @(negedge clk);
      end
      if (dut.pending[slot] && slot_clear(slot)) begin
        pulse(slot);
      end else begin
        pulses_skipped++;
      end
      repeat (spread) @(negedge clk);
    end
  endtask

  int resets = 0;
  int reset_moved = 0;

  function automatic int moved_pending();
    int count = 0;
    for (int s = 0; s < SLOTS; s++) begin
      if (copied[s] != '0 && dut.pending[s]) begin
        count++;
      end
    end
    return count;
  endfunction

  // reset the receiver while the pass still has moved sums to read
  task automatic receiver_reset();
    for (int t = 0; t < 4 * period && dut.pass_busy && moved_pending() == 0; t++) begin
      @(negedge clk);
    end
    reset_moved = moved_pending();
    $display("index floor: receiver reset in the pass of window %0d at cycle %0d, %0d moved band-channels pending",
             windows_total + 1, now, reset_moved);
    rx_reset = 1'b1;
    repeat (4) @(negedge clk);
    rx_reset = 1'b0;
    resets++;
  endtask

  // random band-channels at random cycles of the pass, pending or not
  task automatic pulse_random();
    int count;
    int slot;
    enable_random = xorshift(enable_random);
    count = 1 + int'(enable_random % 32'(SLOTS - 1));
    @(negedge clk);
    for (int e = 0; e < count && dut.pass_busy; e++) begin
      enable_random = xorshift(enable_random);
      repeat (int'(enable_random % 32'(max_gap + 1))) @(negedge clk);
      enable_random = xorshift(enable_random);
      slot = 1 + int'(enable_random % 32'(SLOTS - 1));
      if (dut.pass_busy && slot_clear(slot)) begin
        pulse(slot);
      end else begin
        pulses_skipped++;
      end
    end
  endtask

  initial begin
    for (int b = 0; b < NUM_BANDS; b++) begin
      enable_rise[b] = '0;
    end
    @(posedge rst_n);
    enable_random = seed_word(2);
    forever begin
      @(negedge clk);
      if (dut.window_apply && windows_total >= 1) begin
        if (random_pulses) begin
          pulse_random();
        end else begin
          pulse_highest();
        end
        if (windows_total + 1 == reset_window && resets == 0) begin
          receiver_reset();
        end
      end
    end
  end

  // Run

  int failures = 0;

  task automatic report(input string name, input bit passed, input string detail);
    $display("index floor: check %s: %s: %s", name, detail, passed ? "PASS" : "FAIL");
    if (!passed) begin
      failures++;
    end
  endtask

  initial begin
    logic [31:0] fill_random;
    int account_errors;
    int open_records;
    int records_summed;
    int records_since_reset;
    int lost;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period=%d", period));
    void'($value$plusargs("windows=%d", windows));
    void'($value$plusargs("enables=%d", enables));
    void'($value$plusargs("spread=%d", spread));
    void'($value$plusargs("max_gap=%d", max_gap));
    void'($value$plusargs("reset_window=%d", reset_window));
    random_pulses = $test$plusargs("random");
    shuffle = $test$plusargs("shuffle");
    time_limit = 64'(windows + 2) * 64'(WINDOW_RECORDS + 2) * 64'(period) * 2 + 64'(SETTLE_CYCLES);

    $display("index floor: %0d channels, %0d band-channels, seed %0d, round of %0d cycles, %0d windows of %0d records",
             NUM_CHANNELS, SLOTS, seed, period, windows, WINDOW_RECORDS);
    if (random_pulses) begin
      $display("index floor: random enable pulses up to %0d cycles apart", max_gap);
    end else begin
      $display("index floor: %0d enable pulses %0d cycles apart on the highest band-channels", enables, spread);
    end
    if (shuffle) begin
      $display("index floor: each round starts at a random band-channel");
    end
    if (reset_window > 0) begin
      $display("index floor: receiver reset in the pass of window %0d", reset_window);
    end
    if (period < ROUND_BUSY) begin
      $display("index floor: ERROR a round of %0d cycles is shorter than %0d services", period, SLOTS);
      $fatal(1, "index floor: FAIL");
    end

    // fill both SRAMs with junk, because they are never cleared
    fill_random = seed_word(3);
    for (int i = 0; i < 256; i++) begin
      fill_random = xorshift(fill_random);
      loop_state[i][63:32] = fill_random;
      fill_random = xorshift(fill_random);
      loop_state[i][31:0] = fill_random;
    end
    for (int i = 0; i < 64; i++) begin
      fill_random = xorshift(fill_random);
      index_sums[i][63:32] = fill_random;
      fill_random = xorshift(fill_random);
      index_sums[i][31:0] = fill_random;
    end

    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    // run the windows, then let the last round and pass drain
    while (windows_total < windows && now < time_limit) begin
      @(negedge clk);
    end
    for (int t = 0; t < SETTLE_CYCLES && (sending || dut.pass_busy || dut.queue_used != '0); t++) begin
      @(negedge clk);
    end
    repeat (400) @(negedge clk);

    // every record sent is in a result, in the open window, or discarded by an enable pulse
    account_errors = 0;
    records_since_reset = 0;
    records_summed = 0;
    for (int s = 0; s < SLOTS; s++) begin
      open_records = dut.has_record[s] ? count_of(index_sums[s * 3 + 1]) : 0;
      records_since_reset += sent[s];
      records_summed += summed[s];
      if (sent[s] != reported[s] + discarded[s] + open_records) begin
        account_errors++;
        $display("index floor: ERROR band-channel %0d: %0d records sent, %0d in results, %0d discarded, %0d open",
                 s, sent[s], reported[s], discarded[s], open_records);
      end
    end
    lost = lost_before + int'(dut.records_lost);

    $display("index floor: %0d records in all, %0d enable pulses (%0d skipped), %0d moved results, %0d results, counts %0d to %0d",
             records_sent, pulses, pulses_skipped, moved_results, results, count_low, count_high);
    report("records", lost == 0 && records_summed == records_since_reset,
           $sformatf("%0d sent, %0d summed, %0d lost to a full queue", records_since_reset, records_summed, lost));
    report("windows", windows_total >= windows && window_errors == 0,
           $sformatf("%0d of %0d windows in %0d cycles, %0d window_count errors", windows_total, windows, now,
                     window_errors));
    if (reset_window > 0) begin
      report("receiver reset", resets == 1 && reset_moved > 0,
             $sformatf("%0d reset in the pass of window %0d, %0d moved band-channels pending", resets, reset_window,
                       reset_moved));
    end
    report("loop-state words", access_errors == 0,
           $sformatf("%0d accesses, %0d outside words 6 to 10 of the band-channels", accesses, access_errors));
    report("moved words", moved_wrong == 0 && moved_orphans == 0,
           $sformatf("%0d reads, %0d wrong, %0d without moved sums", moved_checked, moved_wrong, moved_orphans));
    report("moved results", moved_result_errors == 0,
           $sformatf("%0d results of moved sums, %0d not read whole from the loop-state words", moved_results,
                     moved_result_errors));
    report("result counts", results > 0 && count_errors == 0,
           $sformatf("%0d results, %0d unequal to the sums read", results, count_errors));
    report("L1 channel 0", l1_results > 0 && l1_errors == 0,
           $sformatf("%0d results, %0d not of %0d records", l1_results, l1_errors, WINDOW_RECORDS));
    report("records accounted", account_errors == 0,
           $sformatf("%0d band-channels whose records sent differ from results, discards and open window",
                     account_errors));
    report("pass length", longest_pass < WINDOW_RECORDS * period,
           $sformatf("longest pass %0d cycles, window at least %0d", longest_pass, WINDOW_RECORDS * period));
    report("idle at the end", !dut.pass_busy && dut.queue_used == '0,
           $sformatf("queue %0d, pass %s", dut.queue_used, dut.pass_busy ? "busy" : "idle"));
    $display("index floor: fullest queue %0d, longest pass %0d cycles", queue_peak, longest_pass);

    if (failures == 0) begin
      $display("index floor: PASS");
    end else begin
      $display("index floor: FAIL, %0d checks failed", failures);
      $fatal(1, "index floor: FAIL");
    end
    $finish;
  end

endmodule
