// Index engine unit testbench

`timescale 1ns / 1ps

module index_engine_tb;

  localparam int NUM_CHANNELS = 6;
  localparam int COMMANDS = 4096;
  localparam int EXPECTED = 1024;
  localparam int WINDOW_TIMEOUT = 400_000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rx_reset = 1'b0;
  logic        test_window_en = 1'b0;
  logic [11:0] window_records = 12'd2;
  logic        pps = 1'b0;
  logic        pps_edge;
  logic [NUM_CHANNELS-1:0] enable_rise [3];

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

  always #4.255 clk = !clk;

  smr_index_engine #(
    .NUM_CHANNELS      (NUM_CHANNELS),
    .CYCLES_PER_SECOND (2000)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .rx_reset         (rx_reset),
    .test_window_en   (test_window_en),
    .window_records   (window_records),
    .pps              (pps),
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

  // loop-state SRAM: grant withheld at random, as while the loop engine works
  logic [63:0] loop_state [256];
  logic [63:0] loop_pipe [2];
  logic [15:0] grant_lfsr = 16'hACE1;

  assign ls_gnt = grant_lfsr[2:0] != 3'd0 && grant_lfsr[5:3] != 3'd0;

  always_ff @(posedge clk) begin
    grant_lfsr <= {grant_lfsr[14:0], grant_lfsr[15] ^ grant_lfsr[13] ^ grant_lfsr[12] ^ grant_lfsr[10]};
    if (ls_req && ls_gnt && ls_we) begin
      loop_state[ls_addr] <= ls_wdata;
    end
    loop_pipe[0] <= (ls_req && ls_gnt && !ls_we) ? loop_state[ls_addr] : 64'hBAD0_BAD0_BAD0_BAD0;
    loop_pipe[1] <= loop_pipe[0];
    ls_rdata     <= loop_pipe[1];
  end

  // index sums SRAM: always granted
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

  // check that the engine keeps to its own words
  always_ff @(posedge clk) begin
    if (rst_n && ls_req && ls_gnt) begin
      assert ((ls_addr % 12) >= 6 && ls_addr < 8'(3 * NUM_CHANNELS * 12))
        else $error("loop-state access outside the detrend words: %0d", ls_addr);
    end
    if (rst_n && is_req) begin
      assert (is_addr < 6'(3 * NUM_CHANNELS * 3))
        else $error("sums access outside the table: %0d", is_addr);
    end
  end

  // vectors
  logic [95:0] commands [COMMANDS];
  logic [95:0] expected [EXPECTED];
  int          expected_lines;
  int          global_window = 0;
  int          window_results = 0;
  int          checked = 0;
  int          errors = 0;
  int          windows_seen = 0;

  // compare each result with the model's line for this window
  always_ff @(posedge clk) begin
    if (result_valid) begin
      automatic bit found = 1'b0;
      for (int i = 0; i < expected_lines; i++) begin
        if (expected[i][95:80] == 16'(global_window) && expected[i][63:60] == 4'(result_band)
            && expected[i][59:56] == 4'(result_channel)) begin
          found = 1'b1;
          if (expected[i][55:44] != result_count || expected[i][31:16] != result_s4
              || expected[i][15:0] != result_sigma_phi || expected[i][79:64] != window_count) begin
            $error("window %0d band %0d channel %0d: count %0d s4 %h sigma %h window %0d, model %0d %h %h %0d",
                   global_window, result_band, result_channel, result_count, result_s4, result_sigma_phi,
                   window_count, expected[i][55:44], expected[i][31:16], expected[i][15:0], expected[i][79:64]);
            errors++;
          end
        end
      end
      if (!found) begin
        $error("window %0d: result for band %0d channel %0d not in the model", global_window,
               result_band, result_channel);
        errors++;
      end
      window_results++;
      checked++;
    end
    if (window_done) begin
      for (int i = 0; i < expected_lines; i++) begin
        if (expected[i][95:80] == 16'(global_window) && expected[i][63:60] == 4'hF) begin
          if (expected[i][55:44] != 12'(window_results)) begin
            $error("window %0d closed with %0d results, model %0d", global_window, window_results,
                   expected[i][55:44]);
            errors++;
          end
        end
      end
      $display("[%0t] window %0d done, %0d results", $time, global_window, window_results);
      global_window++;
      windows_seen++;
      window_results = 0;
    end
  end

  // measure the result pass and count records held behind it
  int pass_cycles = 0;
  int longest_pass = 0;
  int held_cycles = 0;

  always_ff @(posedge clk) begin
    if (dut.pass_busy) begin
      pass_cycles++;
    end
    if (dut.sums_valid && dut.pending[dut.sums_slot]) begin
      held_cycles++;
    end
    if (window_done) begin
      if (pass_cycles > longest_pass) begin
        longest_pass = pass_cycles;
      end
      pass_cycles = 0;
    end
  end

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  initial begin
    int index;
    int start_window;
    logic [3:0] op;

    for (int b = 0; b < 3; b++) begin
      enable_rise[b] = '0;
    end

    // fill both SRAMs with junk, because they are never cleared
    for (int i = 0; i < 256; i++) begin
      loop_state[i] = {$urandom, $urandom};
    end
    for (int i = 0; i < 64; i++) begin
      index_sums[i] = {$urandom, $urandom};
    end

    for (int i = 0; i < EXPECTED; i++) begin
      expected[i] = '1;
    end
    $readmemh("tests/cases/index_stimulus.hex", commands);
    $readmemh("tests/cases/index_expected.hex", expected);
    expected_lines = 0;
    while (expected_lines < EXPECTED && expected[expected_lines] !== '1 && expected[expected_lines] !== 'x) begin
      expected_lines++;
    end
    $display("index engine: %0d expected lines", expected_lines);

    wait_cycles(5);
    rst_n = 1'b1;
    wait_cycles(5);

    index = 0;
    forever begin
      op = commands[index][95:92];
      wait_cycles(int'(commands[index][83:64]));
      case (op)
        4'd0: break;
        4'd1: begin
          record_valid     <= 1'b1;
          record_band      <= commands[index][89:88];
          record_channel   <= commands[index][86:84];
          record_phase     <= commands[index][63:32];
          record_intensity <= commands[index][31:0];
          @(posedge clk);
          record_valid <= 1'b0;
        end
        4'd2: begin
          $display("[%0t] enable band %0d channel %0d", $time, commands[index][89:88], commands[index][86:84]);
          enable_rise[commands[index][89:88]][commands[index][86:84]] <= 1'b1;
          @(posedge clk);
          enable_rise[commands[index][89:88]][commands[index][86:84]] <= 1'b0;
        end
        4'd3: begin
          $display("[%0t] receiver reset", $time);
          rx_reset <= 1'b1;
          wait_cycles(int'(commands[index][63:32]));
          rx_reset <= 1'b0;
        end
        4'd4: begin
          pps <= 1'b1;
          wait_cycles(6);
          pps <= 1'b0;
        end
        4'd5: begin
          start_window = windows_seen;
          for (int t = 0; t < WINDOW_TIMEOUT && windows_seen == start_window; t++) begin
            @(posedge clk);
          end
          if (windows_seen == start_window) begin
            $error("no window end within %0d cycles", WINDOW_TIMEOUT);
            errors++;
            break;
          end
        end
        4'd6: begin
          test_window_en <= commands[index][32];
          window_records <= commands[index][11:0];
          $display("[%0t] test window %0d, %0d records", $time, commands[index][32], commands[index][11:0]);
        end
        default: ;
      endcase
      index++;
    end

    wait_cycles(100);
    for (int i = 0; i < expected_lines; i++) begin
      if (expected[i][63:60] == 4'hF && int'(expected[i][95:80]) >= windows_seen) begin
        $error("window %0d never closed", expected[i][95:80]);
        errors++;
      end
    end
    $display("index engine: %0d results checked in %0d windows", checked, windows_seen);
    $display("index engine: longest result pass %0d cycles, records held behind it for %0d cycles",
             longest_pass, held_cycles);
    if (held_cycles == 0) begin
      $error("no record waited behind a result pass");
      errors++;
    end
    if (errors == 0 && checked > 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed (%0d errors)", errors);
      $fatal(1, "index engine test failed");
    end
    $finish;
  end

endmodule
