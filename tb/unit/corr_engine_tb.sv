// Correlator engine unit testbench

module corr_engine_tb;

  parameter int BAND         = 0;
  parameter int NUM_CHANNELS = 6;

  localparam int N            = NUM_CHANNELS;
  localparam int MAX_LINES    = 4096;
  localparam int MAX_EXPECTED = 256;

  localparam logic [7:0] OP_CONFIG       = 8'h00;
  localparam logic [7:0] OP_SETUP        = 8'h01;
  localparam logic [7:0] OP_SAMPLES      = 8'h02;
  localparam logic [7:0] OP_NCO          = 8'h03;
  localparam logic [7:0] OP_EXPECT       = 8'h04;
  localparam logic [7:0] OP_WINDOW       = 8'h05;
  localparam logic [7:0] OP_RELEASE      = 8'h06;
  localparam logic [7:0] OP_UNREAD       = 8'h07;
  localparam logic [7:0] OP_FINAL        = 8'h08;
  localparam logic [7:0] OP_EXPECT_FINAL = 8'h09;
  localparam logic [7:0] OP_SETUP_READ   = 8'h0A;
  localparam logic [7:0] OP_RESET        = 8'h0B;
  localparam logic [7:0] OP_END          = 8'hFF;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rx_reset = 1'b1;

  always #5 clk = ~clk;

  // engine ports
  logic          fifo_empty;
  logic [3:0]    fifo_data;
  logic          fifo_pop;
  logic [31:0]   sample_count;
  logic          busy;
  logic          test_window_en = 1'b0;
  logic [11:0]   dump_samples = 12'd0;
  logic          setup_we = 1'b0;
  logic [2:0]    setup_channel = '0;
  logic [2:0]    setup_field = '0;
  logic [31:0]   setup_wdata = '0;
  logic [2:0]    setup_rd_channel = '0;
  logic [2:0]    setup_rd_field = '0;
  logic [31:0]   setup_rdata;
  logic [N-1:0]  channel_enabled;
  logic [N-1:0]  enable_rise;
  logic          nco_we = 1'b0;
  logic [2:0]    nco_channel = '0;
  logic          nco_carrier_we = 1'b0;
  logic [31:0]   nco_carrier = '0;
  logic          nco_code_we = 1'b0;
  logic [31:0]   nco_code = '0;
  logic [N-1:0]  dump_valid;
  logic          dump_read = 1'b0;
  logic [2:0]    dump_channel = '0;
  logic [159:0]  dump_record;
  logic [N-1:0]  dump_overrun;
  logic [N-1:0]  overrun_clear = '0;

  smr_corr_engine #(
    .BAND         (BAND),
    .NUM_CHANNELS (N)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .rx_reset         (rx_reset),
    .scan_en          (1'b0),
    .fifo_empty       (fifo_empty),
    .fifo_data        (fifo_data),
    .fifo_pop         (fifo_pop),
    .sample_count     (sample_count),
    .busy             (busy),
    .test_window_en   (test_window_en),
    .dump_samples     (dump_samples),
    .setup_we         (setup_we),
    .setup_channel    (setup_channel),
    .setup_field      (setup_field),
    .setup_wdata      (setup_wdata),
    .setup_rd_channel (setup_rd_channel),
    .setup_rd_field   (setup_rd_field),
    .setup_rdata      (setup_rdata),
    .channel_enabled  (channel_enabled),
    .enable_rise      (enable_rise),
    .nco_we           (nco_we),
    .nco_channel      (nco_channel),
    .nco_carrier_we   (nco_carrier_we),
    .nco_carrier      (nco_carrier),
    .nco_code_we      (nco_code_we),
    .nco_code         (nco_code),
    .dump_valid       (dump_valid),
    .dump_read        (dump_read),
    .dump_channel     (dump_channel),
    .dump_record      (dump_record),
    .dump_overrun     (dump_overrun),
    .overrun_clear    (overrun_clear)
  );

  int errors = 0;

  // sample source and an 8-entry first-word-fall-through FIFO
  logic [3:0] source [$];
  logic [3:0] fifo_memory [8];
  int         fifo_read = 0;
  int         fifo_count = 0;
  int         pace = 0;
  int         rate_phase = 0;
  logic       fifo_clear = 1'b0;

  assign fifo_empty = fifo_count == 0;
  assign fifo_data  = fifo_empty ? 4'd0 : fifo_memory[fifo_read];

  always @(posedge clk) begin
    int count;
    logic push;
    count = fifo_count;
    if (fifo_pop) begin
      fifo_read <= (fifo_read + 1) % 8;
      count = count - 1;
    end

    // fill at 16.368 MHz against 117.5 MHz, or as fast as possible
    push = 1'b0;
    if (pace == 1) begin
      push = count < 8 && source.size() > 0;
    end else begin
      rate_phase = rate_phase + 16368;
      if (rate_phase >= 117500) begin
        rate_phase = rate_phase - 117500;
        push = source.size() > 0;
        if (push && count == 8) begin
          $display("ERROR: sample FIFO overflowed");
          errors++;
          push = 1'b0;
        end
      end
    end
    if (push) begin
      fifo_memory[(fifo_read + fifo_count) % 8] <= source.pop_front();
      count = count + 1;
    end
    fifo_count <= count;
    if (fifo_clear) begin
      source.delete();
      fifo_count <= 0;
    end
  end

  // count engine cycles per sample
  longint busy_cycles = 0;
  longint pops = 0;

  always @(posedge clk) begin
    if (rx_reset) begin
      busy_cycles = 0;
      pops = 0;
    end
    if (busy) begin
      busy_cycles++;
    end
    if (fifo_pop) begin
      pops++;
    end
  end

  // expected dumps, one list per channel
  logic [159:0] expected [8][MAX_EXPECTED];
  int           expected_head [8];
  int           expected_tail [8];
  int           dumps_checked = 0;
  logic [7:0]   unread = '0;
  logic         reader_hold = 1'b0;

  function automatic bit expected_empty();
    for (int c = 0; c < 8; c++) begin
      if (expected_head[c] != expected_tail[c] && !unread[c]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // read every dump of the channels that are read, and compare it
  typedef enum logic [1:0] {READ_IDLE, READ_WAIT, READ_TAKE} read_state_t;
  read_state_t read_state = READ_IDLE;
  int          read_channel = 0;

  always @(posedge clk) begin
    case (read_state)
      READ_IDLE: begin
        if (!reader_hold && !rx_reset) begin
          for (int c = N - 1; c >= 0; c--) begin
            if (dump_valid[c] && !unread[c]) begin
              read_channel = c;
            end
          end
          if ((dump_valid & ~unread[N-1:0]) != '0) begin
            dump_read    <= 1'b1;
            dump_channel <= 3'(read_channel);
            read_state   <= READ_WAIT;
          end
        end
      end
      READ_WAIT: begin
        dump_read  <= 1'b0;
        read_state <= READ_TAKE;
      end
      default: begin
        if (expected_head[read_channel] == expected_tail[read_channel]) begin
          $display("ERROR: " , "channel %0d dumped %h with no dump expected", read_channel, dump_record);
          errors++;
        end else begin
          if (dump_record !== expected[read_channel][expected_head[read_channel]]) begin
            $display("ERROR: " , "channel %0d dump %0d: got %h, expected %h", read_channel,
                   expected_head[read_channel], dump_record,
                   expected[read_channel][expected_head[read_channel]]);
            errors++;
          end
          expected_head[read_channel]++;
          dumps_checked++;
        end
        read_state <= READ_IDLE;
      end
    endcase
  end

  // command stream, driven at the falling edge to keep clear of the gated clocks
  logic [191:0] lines [MAX_LINES];
  string        vectors;

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain();
    while (source.size() > 0 || fifo_count > 0 || busy) begin
      @(negedge clk);
    end
    wait_cycles(8);
    while (!expected_empty() || read_state != READ_IDLE) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_idle();
    while (source.size() > 0 || fifo_count > 0 || busy) begin
      @(negedge clk);
    end
    wait_cycles(4);
  endtask

  task automatic setup_write(logic [2:0] channel, logic [2:0] field, logic [31:0] data);
    setup_we      <= 1'b1;
    setup_channel <= channel;
    setup_field   <= field;
    setup_wdata   <= data;
    @(negedge clk);
    setup_we      <= 1'b0;
  endtask

  task automatic setup_check(logic [2:0] channel, logic [2:0] field, logic [31:0] data);
    setup_rd_channel <= channel;
    setup_rd_field   <= field;
    wait_cycles(2);
    if (setup_rdata !== data) begin
      $display("ERROR: " , "set-up read of channel %0d field %0d: got %h, expected %h", channel, field,
             setup_rdata, data);
      errors++;
    end
  endtask

  task automatic check_reset_ports();
    if (fifo_pop !== 1'b0 || busy !== 1'b0 || sample_count !== 32'd0 || dump_valid !== '0 ||
        dump_overrun !== '0 || dump_record !== '0 || enable_rise !== '0) begin
      $display("ERROR: " , "ports not at their receiver reset values");
      errors++;
    end
  endtask

  task automatic final_check(logic [191:0] line);
    logic [N-1:0] overrun_expected;
    drain();
    overrun_expected = line[32 +: N];
    if (sample_count !== line[31:0]) begin
      $display("ERROR: " , "sample_count %0d, expected %0d", sample_count, line[31:0]);
      errors++;
    end
    if (dump_overrun !== overrun_expected) begin
      $display("ERROR: " , "dump_overrun %b, expected %b", dump_overrun, overrun_expected);
      errors++;
    end
    $display("  %0d samples, overrun %b", sample_count, dump_overrun);
  endtask

  task automatic final_read(logic [191:0] line);
    int channel;
    channel = int'(line[170:168]);
    reader_hold  <= 1'b1;
    @(negedge clk);
    dump_read    <= 1'b1;
    dump_channel <= 3'(channel);
    @(negedge clk);
    dump_read    <= 1'b0;
    @(negedge clk);
    if (dump_record !== line[159:0]) begin
      $display("ERROR: " , "last record of channel %0d: got %h, expected %h", channel, dump_record, line[159:0]);
      errors++;
    end
    if (dump_valid[channel] !== 1'b0) begin
      $display("ERROR: " , "dump_valid of channel %0d not cleared by the read", channel);
      errors++;
    end

    // clear the overrun flag
    overrun_clear <= '0;
    overrun_clear[channel] <= 1'b1;
    @(negedge clk);
    overrun_clear <= '0;
    @(negedge clk);
    if (dump_overrun[channel] !== 1'b0) begin
      $display("ERROR: " , "overrun of channel %0d not cleared", channel);
      errors++;
    end
    dumps_checked++;
    reader_hold <= 1'b0;
  endtask

  initial begin
    int     line_count;
    logic [191:0] line;
    logic [7:0]   op;
    real    ratio;

    for (int c = 0; c < 8; c++) begin
      expected_head[c] = 0;
      expected_tail[c] = 0;
    end
    for (int k = 0; k < MAX_LINES; k++) begin
      lines[k] = {8'hFF, 184'd0};
    end
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors= file given");
    end
    $readmemh(vectors, lines);
    $display("corr_engine_tb: BAND %0d, %0d channels, %s", BAND, N, vectors);

    wait_cycles(3);
    rst_n <= 1'b1;
    wait_cycles(2);
    check_reset_ports();

    line_count = 0;
    for (int k = 0; k < MAX_LINES; k++) begin
      line = lines[k];
      op   = line[191:184];
      line_count++;
      case (op)
        OP_CONFIG: begin
          pace = int'(line[7:0]);
          if (int'(line[23:16]) != BAND || int'(line[15:8]) != N) begin
            $fatal(1, "vectors are for BAND %0d with %0d channels", line[23:16], line[15:8]);
          end
        end
        OP_SETUP: begin
          wait_idle();
          setup_write(line[42:40], line[38:36], line[31:0]);
        end
        OP_SAMPLES: begin
          for (int s = 0; s < int'(line[167:160]); s++) begin
            source.push_back(line[4*s +: 4]);
          end
        end
        OP_NCO: begin
          wait_idle();
          nco_we         <= 1'b1;
          nco_channel    <= line[170:168];
          nco_carrier_we <= line[165];
          nco_code_we    <= line[164];
          nco_carrier    <= line[63:32];
          nco_code       <= line[31:0];
          @(negedge clk);
          nco_we         <= 1'b0;
        end
        OP_EXPECT: begin
          expected[line[170:168]][expected_tail[line[170:168]]] = line[159:0];
          expected_tail[line[170:168]]++;
        end
        OP_WINDOW: begin
          test_window_en <= line[12];
          dump_samples   <= line[11:0];
        end
        OP_UNREAD: begin
          unread <= line[7:0];
        end
        OP_RELEASE: begin
          @(negedge clk);
          rx_reset <= 1'b0;
          @(negedge clk);
          $display("  receiver reset released");
        end
        OP_FINAL: begin
          final_check(line);
        end
        OP_EXPECT_FINAL: begin
          final_read(line);
        end
        OP_SETUP_READ: begin
          setup_check(line[42:40], line[38:36], line[31:0]);
        end
        OP_RESET: begin
          while (!expected_empty() || read_state != READ_IDLE) begin
            @(negedge clk);
          end
          $display("  receiver reset with %0d samples queued", source.size() + fifo_count);
          rx_reset   <= 1'b1;
          fifo_clear <= 1'b1;
          @(negedge clk);
          fifo_clear <= 1'b0;
          @(negedge clk);
          check_reset_ports();
          for (int c = 0; c < 8; c++) begin
            expected_head[c] = 0;
            expected_tail[c] = 0;
          end
        end
        default: begin
          break;
        end
      endcase
    end

    drain();
    for (int c = 0; c < N; c++) begin
      if (expected_head[c] != expected_tail[c] && !unread[c]) begin
        $display("ERROR: " , "channel %0d: %0d expected dumps never came", c, expected_tail[c] - expected_head[c]);
        errors++;
      end
    end
    ratio = (pops == 0) ? 0.0 : real'(busy_cycles) / real'(pops);
    $display("  %0d commands, %0d dumps checked, %0.3f engine cycles per sample", line_count,
             dumps_checked, ratio);
    if (ratio > 7.0 || busy_cycles != pops * N) begin
      $display("ERROR: " , "engine cycles per sample %0.3f, expected %0d", ratio, N);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
