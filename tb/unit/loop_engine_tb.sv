// Loop engine unit testbench

`timescale 1ns / 1ps

module loop_engine_tb;
  import smr_pkg::*;

  localparam int N = NUM_CHANNELS;
  localparam int FADE_SWITCH_LIMIT = 27;
  localparam int MAX_STIM = 4096;
  localparam int MAX_EXPECT = 8192;

  localparam int STIM_DUMP = 1;
  localparam int STIM_ENABLE = 2;
  localparam int EXPECT_NCO = 1;
  localparam int EXPECT_RECORD = 2;
  localparam int EXPECT_HISTORY = 3;
  localparam int EXPECT_REPORT = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rx_reset = 1'b0;

  always #4 clk = ~clk;

  // unit ports
  logic        loop_open;
  logic        aiding_en;
  logic [31:0] if_word [NUM_BANDS];
  logic [31:0] loop_config0;
  logic [31:0] loop_config1;
  logic        test_window_en;
  logic [11:0] dump_samples;
  logic [7:0]  record_dumps;
  logic [N-1:0] dump_valid [NUM_BANDS];
  logic        dump_read [NUM_BANDS];
  logic [2:0]  dump_channel [NUM_BANDS];
  logic [DUMP_RECORD_BITS-1:0] dump_record [NUM_BANDS];
  logic [N-1:0] channel_enabled [NUM_BANDS];
  logic [N-1:0] enable_rise [NUM_BANDS];
  logic        nco_we [NUM_BANDS];
  logic [2:0]  nco_channel [NUM_BANDS];
  logic        nco_carrier_we [NUM_BANDS];
  logic [31:0] nco_carrier [NUM_BANDS];
  logic        nco_code_we [NUM_BANDS];
  logic [31:0] nco_code [NUM_BANDS];
  logic        hist_req [NUM_BANDS];
  logic        hist_we [NUM_BANDS];
  logic [8:0]  hist_addr [NUM_BANDS];
  logic [31:0] hist_wdata [NUM_BANDS];
  logic [31:0] hist_rdata [NUM_BANDS];
  logic        ls_req;
  logic        ls_we;
  logic [7:0]  ls_addr;
  logic [63:0] ls_wdata;
  logic [63:0] ls_rdata;
  logic        report_valid;
  logic [1:0]  report_band;
  logic [2:0]  report_channel;
  logic [15:0] report_prompt_i;
  logic [15:0] report_prompt_q;
  logic        record_valid;
  logic [1:0]  record_band;
  logic [2:0]  record_channel;
  logic [31:0] record_phase;
  logic [31:0] record_intensity;
  logic [N-1:0] lock_flags [NUM_BANDS];
  logic [N-1:0] fade_flags [NUM_BANDS];
  logic [7:0]  fade_switch_last;
  logic [7:0]  fade_switch_max;

  smr_loop_engine #(
    .NUM_CHANNELS (N)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .rx_reset         (rx_reset),
    .loop_open        (loop_open),
    .aiding_en        (aiding_en),
    .if_word          (if_word),
    .loop_config0     (loop_config0),
    .loop_config1     (loop_config1),
    .test_window_en   (test_window_en),
    .dump_samples     (dump_samples),
    .record_dumps     (record_dumps),
    .dump_valid       (dump_valid),
    .dump_read        (dump_read),
    .dump_channel     (dump_channel),
    .dump_record      (dump_record),
    .channel_enabled  (channel_enabled),
    .enable_rise      (enable_rise),
    .nco_we           (nco_we),
    .nco_channel      (nco_channel),
    .nco_carrier_we   (nco_carrier_we),
    .nco_carrier      (nco_carrier),
    .nco_code_we      (nco_code_we),
    .nco_code         (nco_code),
    .hist_req         (hist_req),
    .hist_we          (hist_we),
    .hist_addr        (hist_addr),
    .hist_wdata       (hist_wdata),
    .hist_rdata       (hist_rdata),
    .ls_req           (ls_req),
    .ls_we            (ls_we),
    .ls_addr          (ls_addr),
    .ls_wdata         (ls_wdata),
    .ls_rdata         (ls_rdata),
    .report_valid     (report_valid),
    .report_band      (report_band),
    .report_channel   (report_channel),
    .report_prompt_i  (report_prompt_i),
    .report_prompt_q  (report_prompt_q),
    .record_valid     (record_valid),
    .record_band      (record_band),
    .record_channel   (record_channel),
    .record_phase     (record_phase),
    .record_intensity (record_intensity),
    .lock_flags       (lock_flags),
    .fade_flags       (fade_flags),
    .fade_switch_last (fade_switch_last),
    .fade_switch_max  (fade_switch_max)
  );

  // case files
  logic [31:0]  config_words [64];
  logic [255:0] stim [MAX_STIM];
  logic [127:0] expected [MAX_EXPECT];
  logic         used [MAX_EXPECT];
  string        case_name;
  string        case_dir;
  int           stim_count;
  int           expect_count;
  int           end_cycle;
  logic         contention;

  int now;
  int stim_index;
  int errors;
  int matched;
  int aided_writes;
  int switch_largest;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR: cycle %0d: %s", now, message);
    end
  endtask

  // next unused expected event of a stream
  function automatic int next_expected(input int kind, input int band);
    for (int i = 0; i < expect_count; i++) begin
      if (!used[i] && int'(expected[i][127:120]) == kind
          && (kind == EXPECT_RECORD || kind == EXPECT_REPORT || int'(expected[i][119:112]) == band)) begin
        return i;
      end
    end
    return -1;
  endfunction

  // engine stand-ins
  logic [95:0] dump_data [NUM_BANDS][8];
  logic [31:0] carrier_state [NUM_BANDS][8];
  logic [31:0] code_state [NUM_BANDS][8];
  logic [31:0] carrier_predicted [NUM_BANDS][8];
  int          rise_cycle [NUM_BANDS][8];

  // state SRAM stand-in, never cleared, three-cycle read
  logic [63:0] state_memory [256];
  logic [63:0] read_stage1;
  logic [63:0] read_stage2;

  always @(posedge clk) begin
    if (ls_req && ls_we) begin
      state_memory[ls_addr] <= ls_wdata;
    end
    read_stage1 <= (ls_req && !ls_we) ? state_memory[ls_addr] : 64'hx;
    read_stage2 <= read_stage1;
    ls_rdata <= read_stage2;
    if (ls_req && (ls_addr % 8'd12) >= 8'd6) begin
      fail($sformatf("state access to index engine word at %0d", ls_addr));
    end
  end

  for (genvar b = 0; b < NUM_BANDS; b++) begin : g_band
    assign hist_rdata[b] = 32'd0;
    assign channel_enabled[b] = '1;
  end

  // stimulus, dump reads and NCO writes
  always @(posedge clk) begin
    if (rst_n) begin
      now <= now + 1;
      for (int b = 0; b < NUM_BANDS; b++) begin
        enable_rise[b] <= '0;
        if (dump_read[b]) begin
          dump_record[b] <= {carrier_state[b][dump_channel[b]], code_state[b][dump_channel[b]],
                             dump_data[b][dump_channel[b]]};
          dump_valid[b][dump_channel[b]] <= 1'b0;
          if (carrier_state[b][dump_channel[b]] != carrier_predicted[b][dump_channel[b]]) begin
            fail($sformatf("band %0d channel %0d carrier in use %08x, model %08x", b, dump_channel[b],
                           carrier_state[b][dump_channel[b]], carrier_predicted[b][dump_channel[b]]));
          end
        end
        if (nco_we[b] && nco_carrier_we[b]) begin
          carrier_state[b][nco_channel[b]] <= nco_carrier[b];
        end
        if (nco_we[b] && nco_code_we[b]) begin
          code_state[b][nco_channel[b]] <= nco_code[b];
        end
      end
      while (stim_index < stim_count && int'(stim[stim_index][255:224]) == now + 1) begin
        automatic int kind = int'(stim[stim_index][223:216]);
        automatic int band = int'(stim[stim_index][215:208]);
        automatic int channel = int'(stim[stim_index][207:200]);
        if (kind == STIM_DUMP) begin
          dump_valid[band][channel] <= 1'b1;
          dump_data[band][channel] <= stim[stim_index][95:0];
          carrier_predicted[band][channel] <= stim[stim_index][159:128];
          if (!dump_valid[band][channel]) begin
            rise_cycle[band][channel] = now + 1;
          end
        end else begin
          enable_rise[band][channel] <= 1'b1;
          carrier_state[band][channel] <= stim[stim_index][159:128];
          code_state[band][channel] <= stim[stim_index][127:96];
        end
        stim_index++;
      end
    end
  end

  // compare the unit's transfers with the model
  always @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < NUM_BANDS; b++) begin
        if (nco_we[b]) begin
          automatic int i = next_expected(EXPECT_NCO, b);
          if (i < 0) begin
            fail($sformatf("unexpected NCO write on band %0d channel %0d", b, nco_channel[b]));
          end else begin
            automatic logic [7:0] flags = expected[i][103:96];
            used[i] = 1'b1;
            matched++;
            if (int'(nco_channel[b]) != int'(expected[i][111:104])
                || nco_carrier_we[b] != flags[0] || nco_code_we[b] != flags[1]
                || (flags[0] && nco_carrier[b] != expected[i][95:64])
                || (flags[1] && nco_code[b] != expected[i][63:32])) begin
              fail($sformatf("band %0d NCO write ch %0d carrier %0b %08x code %0b %08x, model %s",
                             b, nco_channel[b], nco_carrier_we[b], nco_carrier[b], nco_code_we[b],
                             nco_code[b], $sformatf("%032x", expected[i])));
            end
            if (flags[2] && flags[0]) begin
              automatic longint exact_floor = longint'(expected[i][31:0]);
              automatic longint word = longint'(nco_carrier[b]);
              automatic int source = int'(flags[5:4]);
              automatic int latency = now - rise_cycle[source][nco_channel[b]];
              aided_writes++;
              if (flags[3] ? (word < exact_floor - 1 || word > exact_floor + 1)
                           : (word < exact_floor || word > exact_floor + 1)) begin
                fail($sformatf("aided word %08x more than 1 LSB from exact %08x", nco_carrier[b],
                               expected[i][31:0]));
              end
              if (latency > FADE_SWITCH_LIMIT && !contention) begin
                fail($sformatf("fade switch %0d cycles on band %0d", latency, b));
              end
              if (latency > switch_largest) begin
                switch_largest = latency;
              end
              if (int'(fade_switch_last) != latency) begin
                fail($sformatf("FADE_SWITCH last %0d, measured %0d", fade_switch_last, latency));
              end
            end
          end
        end

        if (hist_req[b] && hist_we[b]) begin
          automatic int i = next_expected(EXPECT_HISTORY, b);
          if (i < 0) begin
            fail($sformatf("unexpected history write on band %0d", b));
          end else begin
            used[i] = 1'b1;
            matched++;
            if (32'(hist_addr[b]) != expected[i][95:64] || hist_wdata[b] != expected[i][63:32]) begin
              fail($sformatf("band %0d history %03x %08x, model %03x %08x", b, hist_addr[b],
                             hist_wdata[b], expected[i][72:64], expected[i][63:32]));
            end
          end
        end
      end

      if (report_valid) begin
        automatic int i = next_expected(EXPECT_REPORT, 0);
        if (i < 0) begin
          fail("unexpected report");
        end else begin
          used[i] = 1'b1;
          matched++;
          if (32'(report_band) != 32'(expected[i][119:112]) || 32'(report_channel) != 32'(expected[i][111:104])
              || 32'(report_prompt_i) != expected[i][95:64] || 32'(report_prompt_q) != expected[i][63:32]) begin
            fail($sformatf("report %0d/%0d %04x %04x, model %032x", report_band, report_channel,
                           report_prompt_i, report_prompt_q, expected[i]));
          end
        end
      end

      if (record_valid) begin
        automatic int i = next_expected(EXPECT_RECORD, 0);
        if (i < 0) begin
          fail("unexpected record");
        end else begin
          used[i] = 1'b1;
          matched++;
          if (32'(record_band) != 32'(expected[i][119:112]) || 32'(record_channel) != 32'(expected[i][111:104])
              || record_phase != expected[i][95:64] || record_intensity != expected[i][63:32]) begin
            fail($sformatf("record %0d/%0d phase %08x intensity %08x, model %032x", record_band,
                           record_channel, record_phase, record_intensity, expected[i]));
          end
        end
      end
    end
  end

  // run one case
  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "aiding";
    end
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    $readmemh($sformatf("%s/loop_%s_config.hex", case_dir, case_name), config_words);
    stim_count = int'(config_words[7]);
    expect_count = int'(config_words[8]);
    end_cycle = int'(config_words[9]);
    contention = config_words[10][0];
    if (stim_count == 0 || expect_count == 0 || stim_count > MAX_STIM || expect_count > MAX_EXPECT) begin
      $fatal(1, "case %s: cannot read its vectors from %s", case_name, case_dir);
    end
    $readmemh($sformatf("%s/loop_%s_stim.hex", case_dir, case_name), stim);
    $readmemh($sformatf("%s/loop_%s_expect.hex", case_dir, case_name), expected);
    $display("loop_engine_tb: case %s, %0d stimuli, %0d expected transfers", case_name, stim_count,
             expect_count);

    for (int b = 0; b < NUM_BANDS; b++) begin
      if_word[b] = config_words[b];
      dump_valid[b] = '0;
      enable_rise[b] = '0;
      dump_record[b] = '0;
      for (int c = 0; c < 8; c++) begin
        carrier_state[b][c] = config_words[16 + (b * 8 + c) * 2];
        code_state[b][c] = config_words[17 + (b * 8 + c) * 2];
        carrier_predicted[b][c] = carrier_state[b][c];
        rise_cycle[b][c] = 0;
      end
    end
    loop_config0 = config_words[3];
    loop_config1 = config_words[4];
    loop_open = config_words[5][0];
    aiding_en = config_words[5][1];
    test_window_en = config_words[5][2];
    record_dumps = config_words[6][7:0];
    dump_samples = config_words[11][11:0];
    for (int i = 0; i < 256; i++) begin
      state_memory[i] = 64'h5A5A_C3C3_0F0F_9696;
    end
    for (int i = 0; i < MAX_EXPECT; i++) begin
      used[i] = 1'b0;
    end
    now = 0;
    stim_index = 0;
    errors = 0;
    matched = 0;
    aided_writes = 0;
    switch_largest = 0;

    // release the chip reset before cycle 1
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    while (now < end_cycle) begin
      @(posedge clk);
      if (now % 5000 == 0) begin
        $display("loop_engine_tb: cycle %0d, %0d of %0d transfers matched", now, matched, expect_count);
      end
    end

    for (int i = 0; i < expect_count; i++) begin
      if (!used[i]) begin
        fail($sformatf("model transfer %032x never seen", expected[i]));
      end
    end
    $display("loop_engine_tb: case %s, %0d transfers matched, %0d aided carrier words", case_name,
             matched, aided_writes);
    if (contention) begin
      $display("loop_engine_tb: fade switch with queued services %0d cycles, not held to %0d",
               switch_largest, FADE_SWITCH_LIMIT);
    end else begin
      $display("fade_switch_cycles %0d", switch_largest);
    end
    $display("loop_engine_tb: FADE_SWITCH register last %0d, largest %0d", fade_switch_last,
             fade_switch_max);
    if (int'(fade_switch_max) != switch_largest) begin
      fail($sformatf("FADE_SWITCH largest %0d, measured %0d", fade_switch_max, switch_largest));
    end
    if (errors != 0) begin
      $fatal(1, "loop_engine_tb: case %s FAILED with %0d errors", case_name, errors);
    end
    $display("loop_engine_tb: case %s PASSED", case_name);
    $finish;
  end

endmodule
