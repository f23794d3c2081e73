// Four-state chip reset check

`timescale 1ns/1ps

module smr_reset_x_tb;

  localparam real CORE_PERIOD_NS   = 8.51;
  localparam real SAMPLE_PERIOD_NS = 61.09;
  localparam real SCK_HALF_NS      = 25.0;
  localparam real RESET_LOW_NS     = 250.0;
  localparam real SETTLE_NS        = 400.0;
  localparam logic [31:0] ID_VALUE = 32'h534D_5201;

  // pins
  logic       clk_core;
  logic       rst_n;
  logic       smp_clk;
  logic [1:0] smp_l1_i;
  logic [1:0] smp_l1_q;
  logic [1:0] smp_l2_i;
  logic [1:0] smp_l2_q;
  logic [1:0] smp_l5_i;
  logic [1:0] smp_l5_q;
  logic       spi_sck;
  logic       spi_cs_n;
  logic       spi_mosi;
  wire        spi_miso;
  wire        irq;
  logic       pps;
  logic       test_mode;
  logic       scan_en;
  logic [3:0] scan_in;
  wire  [3:0] scan_out;
  wire        bist_done;
  wire        bist_fail;
  logic       test_spare;

  smr_chip dut (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .smp_clk    (smp_clk),
    .smp_l1_i   (smp_l1_i),
    .smp_l1_q   (smp_l1_q),
    .smp_l2_i   (smp_l2_i),
    .smp_l2_q   (smp_l2_q),
    .smp_l5_i   (smp_l5_i),
    .smp_l5_q   (smp_l5_q),
    .spi_sck    (spi_sck),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .pps        (pps),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .test_spare (test_spare)
  );

  // core clock
  initial begin
    clk_core = 1'b0;
    #(3.17);
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      clk_core = ~clk_core;
    end
  end

  // sample clock
  initial begin
    smp_clk = 1'b0;
    #(11.3);
    forever begin
      #(SAMPLE_PERIOD_NS / 2.0);
      smp_clk = ~smp_clk;
    end
  end

  // fixed inputs
  initial begin
    smp_l1_i = 2'b00;
    smp_l1_q = 2'b00;
    smp_l2_i = 2'b00;
    smp_l2_q = 2'b00;
    smp_l5_i = 2'b00;
    smp_l5_q = 2'b00;
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    pps = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'b0000;
    test_spare = 1'b0;
    rst_n = 1'b1;
  end

  // failures, each output named once
  int    failures;
  string failed_names[$];

  task automatic fail(input string name, input string text);
    failures = failures + 1;
    $display("reset-x: FAIL %s at %0t: %s", name, $realtime, text);
    foreach (failed_names[i]) begin
      if (failed_names[i] == name) begin
        return;
      end
    end
    failed_names.push_back(name);
  endtask

  // check every driven control output and the released MISO
  bit watching;
  int output_checks;

  task automatic check_outputs(input string when);
    output_checks = output_checks + 1;
    if (irq !== 1'b0 && irq !== 1'b1) begin
      fail("irq", $sformatf("%b %s", irq, when));
    end
    if (bist_done !== 1'b0 && bist_done !== 1'b1) begin
      fail("bist_done", $sformatf("%b %s", bist_done, when));
    end
    if (bist_fail !== 1'b0 && bist_fail !== 1'b1) begin
      fail("bist_fail", $sformatf("%b %s", bist_fail, when));
    end
    for (int i = 0; i < 4; i++) begin
      if (scan_out[i] !== 1'b0 && scan_out[i] !== 1'b1) begin
        fail($sformatf("scan_out[%0d]", i), $sformatf("%b %s", scan_out[i], when));
      end
    end
    if (spi_cs_n === 1'b1 && spi_miso !== 1'bz) begin
      fail("spi_miso", $sformatf("%b with spi_cs_n high, %s", spi_miso, when));
    end
  endtask

  // watch the outputs at every core clock fall once the reset has run its length
  always @(negedge clk_core) begin
    if (watching) begin
      check_outputs("after reset");
    end
  end

  // one SCK period, MOSI set while SCK is low and MISO taken at the rise
  logic sampled_miso;

  task automatic sck_cycle(input logic mosi_bit);
    spi_mosi = mosi_bit;
    #(SCK_HALF_NS);
    spi_sck = 1'b1;
    sampled_miso = spi_miso;
    #(SCK_HALF_NS);
    spi_sck = 1'b0;
  endtask

  // read one word: command with the read flag, 8 dummy clocks, 32 data bits
  task automatic read_word(input logic [14:0] address, output logic [31:0] value);
    logic [15:0] command;
    command = {1'b1, address};
    spi_cs_n = 1'b0;
    #(SCK_HALF_NS);
    for (int b = 15; b >= 0; b--) begin
      sck_cycle(command[b]);
    end
    for (int b = 0; b < 8; b++) begin
      sck_cycle(1'b0);
    end

    // check each data bit just after the fall that drives it and at the rise that takes it
    for (int b = 31; b >= 0; b--) begin
      #(1.0);
      if (spi_miso !== 1'b0 && spi_miso !== 1'b1) begin
        fail("spi_miso", $sformatf("%b after the fall that drives data bit %0d", spi_miso, b));
      end
      sck_cycle(1'b0);
      value[b] = sampled_miso;
      if (sampled_miso !== 1'b0 && sampled_miso !== 1'b1) begin
        fail("spi_miso", $sformatf("%b at the rise of data bit %0d", sampled_miso, b));
      end
    end
    spi_mosi = 1'b0;
    #(SCK_HALF_NS);
    spi_cs_n = 1'b1;
  endtask

  // watchdog
  initial begin
    #(20000.0);
    $display("reset-x: FAIL watchdog expired at %0t", $realtime);
    $display("RESET-X FAIL watchdog");
    $error("reset-x: watchdog");
    $finish;
  end

  // reset, settle, check, read ID
  logic [31:0] id_word;
  string       names;

  initial begin
    failures = 0;
    output_checks = 0;
    watching = 1'b0;
    $timeformat(-9, 3, " ns", 0);
    $display("reset-x: every register starts unknown");

    // pulse rst_n low for the minimum chip reset length
    // The fall comes before the first clock edge, because the design's own
    // assertions read unknown state on a clock edge before any reset.
    #(1.0);
    rst_n = 1'b0;
    $display("reset-x: rst_n low at %0t", $realtime);
    #(RESET_LOW_NS - 0.5);
    check_outputs("at the end of the reset");
    watching = 1'b1;
    #(0.5);
    rst_n = 1'b1;
    $display("reset-x: rst_n high at %0t", $realtime);

    // let every domain leave its reset
    #(SETTLE_NS);
    $display("reset-x: %0d output checks since the end of the reset, %0d failures", output_checks, failures);

    // read ID with SPI mode 0
    $display("reset-x: reading ID at %0t", $realtime);
    read_word(15'h0000, id_word);
    $display("reset-x: ID read as %h", id_word);
    if (id_word !== ID_VALUE) begin
      fail("ID", $sformatf("read %h, expected %h", id_word, ID_VALUE));
    end

    // see MISO released again after the frame
    #(100.0);
    watching = 1'b0;
    check_outputs("after the ID read");
    $display("reset-x: %0d output checks in all", output_checks);

    // report
    if (failures == 0) begin
      $display("RESET-X PASS");
    end else begin
      names = "";
      foreach (failed_names[i]) begin
        names = {names, " ", failed_names[i]};
      end
      $display("RESET-X FAIL%s", names);
      $error("reset-x: %0d failures", failures);
    end
    $finish;
  end

endmodule
