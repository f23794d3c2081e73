// Jamnagar-SMR chip testbench

module smr_tb;
  import smr_pkg::*;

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

  `include "smr_tb_checks.svh"
  `include "smr_tb_spi.svh"
  `include "smr_tb_codes.svh"
  `include "smr_tb_signal.svh"
  `include "smr_tb_model.svh"
  `include "smr_tb_setup.svh"
  `include "smr_tb_run_host.svh"
  `include "smr_tb_run_receiver.svh"
  `include "smr_tb_order.svh"
  `include "smr_tb_exceptions.svh"

  // core clock
  real core_period_ns;
  longint unsigned core_cycles;

  initial begin
    core_period_ns = 8.51;
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      $display("bench: clk_core period %0.3f ns", core_period_ns);
    end
    clk_core = 1'b0;
    core_cycles = 0;
    #(3.17);
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
      if (clk_core) begin
        core_cycles = core_cycles + 1;
      end
    end
  end

  // fixed inputs
  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'b0000;
    test_spare = 1'b0;
    pps = 1'b0;
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    rst_n = 1'b0;
  end

  // watchdog
  real watchdog_us;

  initial begin
    watchdog_us = 3000.0;
    if ($value$plusargs("watchdog_us=%f", watchdog_us)) begin
      $display("bench: watchdog at %0.1f us", watchdog_us);
    end
    #(watchdog_us * 1000.0);
    $display("FAIL watchdog expired at %0t", $time);
    $display("BENCH FAIL");
    $finish;
  end

  // run selection, one process for each run to keep every process small
  string test_name;
  event  run_start;

  initial begin
    error_count = 0;
    check_count = 0;
    test_name = "registers";
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("bench: no +test= given, running registers");
    end
    $display("bench: run %s, %0d channels a band", test_name, NUM_CHANNELS);
    signal_init();
    code_self_test();
    #(1.0);
    ->run_start;
  end

  initial begin
    @(run_start);
    case (test_name)
      "registers", "resets", "mbist", "buffers", "workload", "correlation", "tracking", "fade", "aiding", "index", "order": begin
      end
      default: begin
        fail($sformatf("unknown run %s", test_name));
        finish_run();
      end
    endcase
  end

  initial begin
    @(run_start);
    if (test_name == "registers") begin
      run_registers();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "resets") begin
      run_resets();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "mbist") begin
      run_mbist();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "buffers") begin
      run_buffers();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "correlation") begin
      run_correlation();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "tracking") begin
      run_tracking();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "fade") begin
      run_fade();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "aiding") begin
      run_aiding();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "index") begin
      run_index();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "order") begin
      run_order();
      finish_run();
    end
  end

endmodule
