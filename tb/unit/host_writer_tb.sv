// Host writer unit testbench

`timescale 1ns / 1ps

module host_writer_tb;

  localparam int OFFERED_MAX = 2048;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rx_reset = 1'b0;
  logic        record_en = 1'b1;
  logic        capture_en = 1'b1;
  logic [1:0]  capture_band = 2'd2;
  logic [2:0]  capture_channel = 3'd1;
  logic        report_valid = 1'b0;
  logic [1:0]  report_band = '0;
  logic [2:0]  report_channel = '0;
  logic [15:0] report_prompt_i = '0;
  logic [15:0] report_prompt_q = '0;
  logic        record_valid = 1'b0;
  logic [1:0]  record_band = '0;
  logic [2:0]  record_channel = '0;
  logic [31:0] record_phase = '0;
  logic [31:0] record_intensity = '0;
  logic        result_valid = 1'b0;
  logic [1:0]  result_band = '0;
  logic [2:0]  result_channel = '0;
  logic [15:0] result_s4 = '0;
  logic [15:0] result_sigma_phi = '0;
  logic [11:0] result_count = '0;
  logic [15:0] window_count = '0;
  logic        buffer_release = 1'b0;
  logic        hb_write_req [2];
  logic [8:0]  hb_write_addr;
  logic [31:0] hb_write_data;
  logic        buffer_host_index;
  logic        buffer_host_held;
  logic [9:0]  buffer_fill;
  logic [15:0] records_dropped;
  logic        buffer_swap_event;
  logic        record_drop_event;

  always #4.255 clk = !clk;

  smr_host_writer dut (.*);

  // buffers as the host would read them
  logic [31:0] buffer [2][512];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (hb_write_req[b]) begin
        buffer[b][hb_write_addr] <= hb_write_data;
      end
    end
    assert (!rst_n || !(hb_write_req[0] && hb_write_req[1])) else $error("both buffers written at once");
  end

  // offered records in order, header without its sequence number
  logic [31:0] offered [OFFERED_MAX][4];
  int          offered_count = 0;
  int          matched = 0;
  int          written = 0;
  int          skipped = 0;
  int          errors = 0;
  int          swaps = 0;
  int          drop_events = 0;

  always_ff @(posedge clk) begin
    if (buffer_swap_event) begin
      swaps++;
    end
    if (record_drop_event) begin
      drop_events++;
    end
  end

  function automatic void offer(input logic [3:0] kind, input logic [1:0] band, input logic [2:0] channel,
                                input logic [31:0] first, input logic [31:0] second);
    offered[offered_count][0] = {kind, band, channel, 23'd0};
    offered[offered_count][1] = first;
    offered[offered_count][2] = second;
    offered[offered_count][3] = '0;
    offered_count++;
  endfunction

  // match a handed-over buffer against the offered list, allowing for drops
  task automatic check_buffer(input int index);
    for (int r = 0; r < 128; r++) begin
      automatic logic [31:0] header = buffer[index][4 * r];
      automatic int j = matched;
      while (j < offered_count && !({header[31:16], 16'd0} == offered[j][0]
             && buffer[index][4 * r + 1] == offered[j][1] && buffer[index][4 * r + 2] == offered[j][2]
             && buffer[index][4 * r + 3] == offered[j][3])) begin
        j++;
      end
      if (j == offered_count) begin
        $error("buffer %0d record %0d (%h) was never offered", index, r, header);
        errors++;
        return;
      end
      if (int'(header[15:0]) != (written & 16'hFFFF)) begin
        $error("buffer %0d record %0d sequence %0d, expected %0d", index, r, header[15:0], written);
        errors++;
      end
      skipped += j - matched;
      matched = j + 1;
      written++;
    end
    $display("[%0t] buffer %0d checked, %0d records written, %0d skipped", $time, index, written, skipped);
  endtask

  task automatic send_record(input logic [1:0] band, input logic [2:0] channel);
    record_valid     <= 1'b1;
    record_band      <= band;
    record_channel   <= channel;
    record_phase     <= $urandom;
    record_intensity <= $urandom;
    #0;
  endtask

  // one cycle of traffic, shared by sources that fire together
  task automatic traffic(input bit with_record, input bit with_result, input bit with_report,
                         input bit on_target);
    logic [31:0] phase;
    logic [31:0] intensity;
    logic [15:0] prompt_i;
    logic [15:0] prompt_q;
    phase     = $urandom;
    intensity = $urandom;
    prompt_i  = 16'($urandom);
    prompt_q  = 16'($urandom);
    if (with_result) begin
      result_valid     <= 1'b1;
      result_band      <= 2'($urandom_range(0, 2));
      result_channel   <= 3'($urandom_range(0, 5));
      result_s4        <= 16'($urandom);
      result_sigma_phi <= 16'($urandom);
      result_count     <= 12'($urandom);
    end
    if (with_record) begin
      record_valid     <= 1'b1;
      record_band      <= 2'($urandom_range(0, 2));
      record_channel   <= 3'($urandom_range(0, 5));
      record_phase     <= phase;
      record_intensity <= intensity;
    end
    if (with_report) begin
      report_valid    <= 1'b1;
      report_band     <= on_target ? capture_band : 2'd0;
      report_channel  <= on_target ? capture_channel : 3'd4;
      report_prompt_i <= prompt_i;
      report_prompt_q <= prompt_q;
    end
    @(posedge clk);
    if (with_result && result_valid) begin
      offer(4'd3, result_band, result_channel, {result_s4, result_sigma_phi}, {4'd0, result_count, window_count});
    end
    if (with_record && record_en) begin
      offer(4'd1, record_band, record_channel, record_phase, record_intensity);
    end
    if (with_report && on_target && capture_en) begin
      offer(4'd2, report_band, report_channel, {report_prompt_i, report_prompt_q}, 32'd0);
    end
    result_valid <= 1'b0;
    record_valid <= 1'b0;
    report_valid <= 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic expect_state(input string step, input logic index, input logic held, input int fill,
                              input int dropped);
    if (buffer_host_index !== index || buffer_host_held !== held || buffer_fill !== 10'(fill)
        || records_dropped !== 16'(dropped)) begin
      $error("%s: host index %0d held %0d fill %0d dropped %0d, expected %0d %0d %0d %0d", step,
             buffer_host_index, buffer_host_held, buffer_fill, records_dropped, index, held, fill, dropped);
      errors++;
    end else begin
      $display("[%0t] %s: host index %0d held %0d fill %0d dropped %0d", $time, step, index, held, fill,
               dropped);
    end
  endtask

  initial begin
    idle(3);
    rst_n = 1'b1;
    idle(3);
    expect_state("after reset", 1'b1, 1'b0, 0, 0);

    // fill buffer 0 with a mix, sources colliding now and then
    $display("host writer: filling buffer 0");
    for (int i = 0; i < 60; i++) begin
      traffic(1'b1, (i % 7) == 0, (i % 3) == 0, (i % 6) == 0);
      idle(5);
    end
    while (offered_count < 128) begin
      traffic(1'b0, 1'b0, 1'b1, 1'b1);
      idle(4);
    end
    idle(20);
    expect_state("buffer 0 handed over", 1'b0, 1'b1, 4 * (offered_count - 128), 0);
    if (swaps != 1) begin
      $error("expected one swap, saw %0d", swaps);
      errors++;
    end
    check_buffer(0);

    // fill buffer 1 while the host holds buffer 0, then overflow the queue
    $display("host writer: holding buffer 0");
    while (offered_count < 256) begin
      traffic(1'b1, 1'b0, 1'b0, 1'b0);
      idle(5);
    end
    idle(10);
    for (int i = 0; i < 10; i++) begin
      traffic(1'b1, 1'b1, 1'b0, 1'b0);
      idle(1);
    end
    idle(10);
    expect_state("held with buffer 1 full", 1'b0, 1'b1, 512, 16);
    if (drop_events != 8) begin
      $error("expected 8 drop pulses, saw %0d", drop_events);
      errors++;
    end

    // release: buffer 1 goes to the host and the queue drains into buffer 0
    buffer_release <= 1'b1;
    @(posedge clk);
    buffer_release <= 1'b0;
    idle(30);
    expect_state("buffer 1 handed over", 1'b1, 1'b1, 16, 16);
    check_buffer(1);

    // a capture of another channel and disabled sources are not written
    record_en  <= 1'b0;
    capture_en <= 1'b0;
    for (int i = 0; i < 5; i++) begin
      traffic(1'b1, 1'b0, 1'b1, 1'b1);
      idle(3);
    end
    idle(10);
    expect_state("sources off", 1'b1, 1'b1, 16, 16);

    // receiver reset in mid-traffic clears the writer
    record_en  <= 1'b1;
    capture_en <= 1'b1;
    traffic(1'b1, 1'b1, 1'b1, 1'b1);
    rx_reset <= 1'b1;
    idle(2);
    rx_reset <= 1'b0;
    expect_state("after receiver reset", 1'b1, 1'b0, 0, 0);

    // first cycle after the reset: records go to buffer 0 from word 0, sequence 0
    offered_count = 0;
    matched = 0;
    written = 0;
    skipped = 0;
    while (offered_count < 128) begin
      traffic(1'b1, 1'b1, 1'b0, 1'b0);
      idle(7);
    end
    idle(10);
    expect_state("buffer 0 after reset", 1'b0, 1'b1, 0, 0);
    check_buffer(0);
    if (skipped != 0) begin
      $error("records lost without a drop: %0d", skipped);
      errors++;
    end

    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed (%0d errors)", errors);
      $fatal(1, "host writer test failed");
    end
    $finish;
  end

endmodule
