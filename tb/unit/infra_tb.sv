// Infrastructure unit testbench

`timescale 1ns / 1ps

module infra_tb;

  localparam real CORE_HALF = 4.255;
  localparam real SAMPLE_HALF = 30.547;
  localparam real RESET_MIN = 250.0;
  localparam int ENGINE_CYCLES = 7;
  localparam int BIST_LIMIT = 6000;

  int passed = 0;
  int failed = 0;

  // negative runs, each must make a check fail
  bit bad_edge;
  bit skip_sample;
  bit stuck_dout;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $realtime, what);
    end
  endtask

  // clocks
  logic clk_core_in = 1'b0;
  logic smp_clk_in = 1'b0;
  logic spi_sck_in = 1'b0;
  bit   sample_clock_on = 1'b1;

  always #(CORE_HALF) clk_core_in = ~clk_core_in;

  initial begin
    #13.7;
    forever begin
      #(SAMPLE_HALF);
      if (sample_clock_on) begin
        smp_clk_in = ~smp_clk_in;
      end
    end
  end

  // clocks and resets under test
  logic rst_n_in = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic spi_cs_n = 1'b1;
  logic smp_hold = 1'b1;
  logic clk;
  logic smp_clk;
  logic sck;
  logic sck_n;
  logic rst_core_n;
  logic rst_smp_n;
  logic rst_frame_n;
  logic rst_chip_sck_n;

  smr_clock_reset u_clock_reset (
    .clk_core_in    (clk_core_in),
    .smp_clk_in     (smp_clk_in),
    .spi_sck_in     (spi_sck_in),
    .rst_n_in       (rst_n_in),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .spi_cs_n       (spi_cs_n),
    .smp_hold       (smp_hold),
    .clk_core       (clk),
    .smp_clk        (smp_clk),
    .spi_sck        (sck),
    .spi_sck_n      (sck_n),
    .rst_core_n     (rst_core_n),
    .rst_smp_n      (rst_smp_n),
    .rst_frame_n    (rst_frame_n),
    .rst_chip_sck_n (rst_chip_sck_n)
  );

  // sample FIFO
  logic [3:0] smp_data = 4'd0;
  logic       fifo_pop = 1'b0;
  logic       fifo_empty;
  logic [3:0] fifo_data;
  logic       fifo_overflow;

  smr_sample_fifo u_fifo (
    .smp_clk   (smp_clk),
    .smp_rst_n (rst_smp_n),
    .smp_data  (smp_data),
    .clk       (clk),
    .rst_n     (rst_core_n),
    .clear     (smp_hold),
    .pop       (fifo_pop),
    .empty     (fifo_empty),
    .data      (fifo_data),
    .overflow  (fifo_overflow)
  );

  // MBIST sequencer and the seven wrappers
  logic        bist_start = 1'b0;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_fail;
  logic [6:0]  bist_macro_fail;
  logic [15:0] bist_cycles;
  logic [6:0]  collar_fail;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic        bist_data;
  logic        bist_check;
  logic        bist_expect;
  logic        bist_clear;

  smr_mbist u_mbist (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .start       (bist_start),
    .busy        (bist_busy),
    .done        (bist_done),
    .fail        (bist_fail),
    .macro_fail  (bist_macro_fail),
    .cycles      (bist_cycles),
    .collar_fail (collar_fail),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear)
  );

  // functional ports, one set for each wrapper
  logic        m0_req   [7];
  logic        m0_we    [7];
  logic [8:0]  m0_addr  [7];
  logic [63:0] m0_wdata [7];
  logic        m1_req   [7];
  logic        m1_gnt   [7];
  logic        m1_we    [7];
  logic [8:0]  m1_addr  [7];
  logic [63:0] m1_wdata [7];
  logic [63:0] rdata    [7];

  initial begin
    for (int k = 0; k < 7; k++) begin
      m0_req[k] = 1'b0;
      m0_we[k] = 1'b0;
      m0_addr[k] = '0;
      m0_wdata[k] = '0;
      m1_req[k] = 1'b0;
      m1_we[k] = 1'b0;
      m1_addr[k] = '0;
      m1_wdata[k] = '0;
    end
  end

  for (genvar k = 0; k < 5; k++) begin : g_wide
    logic [31:0] narrow_rdata;

    smr_sram_512x32 u_sram (
      .clk (clk), .rst_n (rst_core_n),
      .m0_req (m0_req[k]), .m0_we (m0_we[k]), .m0_addr (m0_addr[k]), .m0_wdata (m0_wdata[k][31:0]),
      .m1_req (m1_req[k]), .m1_gnt (m1_gnt[k]), .m1_we (m1_we[k]), .m1_addr (m1_addr[k]), .m1_wdata (m1_wdata[k][31:0]),
      .rdata (narrow_rdata),
      .bist_en (bist_en), .bist_men (bist_men), .bist_wen (bist_wen), .bist_ren (bist_ren), .bist_addr (bist_addr),
      .bist_data (bist_data), .bist_check (bist_check), .bist_expect (bist_expect), .bist_clear (bist_clear),
      .bist_fail (collar_fail[k])
    );

    assign rdata[k] = {32'd0, narrow_rdata};
  end

  smr_sram_256x64 u_loop_state (
    .clk (clk), .rst_n (rst_core_n),
    .m0_req (m0_req[5]), .m0_we (m0_we[5]), .m0_addr (m0_addr[5][7:0]), .m0_wdata (m0_wdata[5]),
    .m1_req (m1_req[5]), .m1_gnt (m1_gnt[5]), .m1_we (m1_we[5]), .m1_addr (m1_addr[5][7:0]), .m1_wdata (m1_wdata[5]),
    .rdata (rdata[5]),
    .bist_en (bist_en), .bist_men (bist_men), .bist_wen (bist_wen), .bist_ren (bist_ren), .bist_addr (bist_addr),
    .bist_data (bist_data), .bist_check (bist_check), .bist_expect (bist_expect), .bist_clear (bist_clear),
    .bist_fail (collar_fail[5])
  );

  smr_sram_64x64 u_index_sums (
    .clk (clk), .rst_n (rst_core_n),
    .m0_req (m0_req[6]), .m0_we (m0_we[6]), .m0_addr (m0_addr[6][5:0]), .m0_wdata (m0_wdata[6]),
    .m1_req (m1_req[6]), .m1_gnt (m1_gnt[6]), .m1_we (m1_we[6]), .m1_addr (m1_addr[6][5:0]), .m1_wdata (m1_wdata[6]),
    .rdata (rdata[6]),
    .bist_en (bist_en), .bist_men (bist_men), .bist_wen (bist_wen), .bist_ren (bist_ren), .bist_addr (bist_addr),
    .bist_data (bist_data), .bist_check (bist_check), .bist_expect (bist_expect), .bist_clear (bist_clear),
    .bist_fail (collar_fail[6])
  );

  localparam string MACRO_NAME [7] = '{"u_history_l1", "u_history_l2", "u_history_l5",
                                       "u_host_buffer0", "u_host_buffer1", "u_loop_state", "u_index_sums"};

  function automatic int depth_of(input int k);
    return (k < 5) ? 512 : ((k == 5) ? 256 : 64);
  endfunction

  function automatic logic [63:0] mask_of(input int k);
    return (k < 5) ? 64'h0000_0000_FFFF_FFFF : '1;
  endfunction

  // core cycle count, one step at every rising edge
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // clock and reset tests

  task automatic wait_core_edges(input int count);
    repeat (count) @(posedge clk_core_in);
  endtask

  task automatic test_clock_reset();
    int edges;

    $display("[reset] chip reset applied before the first clock edge");
    #0.5;
    rst_n_in = 1'b0;
    #0.5;
    check(!rst_core_n && !rst_smp_n && !rst_frame_n && !rst_chip_sck_n, "every reset asserted while rst_n is low");

    // release rst_n between core edges, count edges to the release
    #(RESET_MIN);
    @(posedge clk_core_in);
    #2.1;
    rst_n_in = 1'b1;
    #0.1;
    check(rst_chip_sck_n, "rst_chip_sck_n follows rst_n at once");
    check(!rst_core_n, "rst_core_n still held just after rst_n rises");
    edges = 0;
    while (!rst_core_n) begin
      @(posedge clk_core_in);
      #0.1;
      edges++;
    end
    check(edges == 2, $sformatf("rst_core_n released on the second core edge (saw %0d)", edges));
    check(!rst_smp_n, "rst_smp_n held while smp_hold is high");

    // release the sample hold, count sample edges
    @(posedge clk);
    smp_hold <= 1'b0;
    @(posedge clk);
    #0.1;
    edges = 0;
    while (!rst_smp_n) begin
      @(posedge smp_clk_in);
      #0.1;
      edges++;
    end
    check(edges == 2, $sformatf("rst_smp_n released on the second sample edge (saw %0d)", edges));

    // assert the sample hold, it must act at once
    @(posedge clk);
    smp_hold <= 1'b1;
    #0.2;
    check(!rst_smp_n, "smp_hold asserts rst_smp_n without a sample edge");
    check(rst_core_n, "smp_hold leaves rst_core_n alone");

    // run a frame with no SCK edges
    $display("[reset] frame reset follows spi_cs_n");
    #20;
    check(!rst_frame_n, "frame logic held while spi_cs_n is high");
    spi_cs_n = 1'b0;
    #1;
    check(rst_frame_n, "falling spi_cs_n releases the frame logic after a chip reset");
    #100;
    spi_cs_n = 1'b1;
    #0.1;
    check(!rst_frame_n, "rising spi_cs_n holds the frame logic");
    #50;
    spi_cs_n = 1'b0;
    #1;
    check(rst_frame_n, "second frame released");

    // cut a frame with a chip reset of minimum length
    #37.3;
    rst_n_in = 1'b0;
    #0.1;
    check(!rst_frame_n && !rst_core_n && !rst_smp_n && !rst_chip_sck_n, "chip reset asserts every reset at once");
    #(RESET_MIN);
    rst_n_in = 1'b1;
    #30;
    check(!rst_frame_n, "frame cut by a chip reset stays held to its end");
    spi_cs_n = 1'b1;
    #30;
    check(!rst_frame_n, "frame logic held between frames");
    spi_cs_n = 1'b0;
    #1;
    check(rst_frame_n, "next frame after the cut one is released");
    #40;
    spi_cs_n = 1'b1;

    // start a frame 1 ns after a chip reset ends
    #40;
    rst_n_in = 1'b0;
    #(RESET_MIN);
    rst_n_in = 1'b1;
    #1;
    spi_cs_n = 1'b0;
    #1;
    check(rst_frame_n, "frame starting 1 ns after the chip reset is released");
    #40;
    spi_cs_n = 1'b1;

    // check the test-mode bypass
    $display("[reset] test mode bypass");
    wait_core_edges(4);
    test_mode = 1'b1;
    for (int step = 0; step < 40; step++) begin
      #1.3;
      check(smp_clk === clk_core_in && sck === clk_core_in && sck_n === ~clk_core_in,
            "test mode puts the sample and SCK domains on the core clock");
    end
    rst_n_in = 1'b0;
    #0.1;
    check(!rst_core_n && !rst_smp_n && !rst_frame_n && !rst_chip_sck_n, "test mode resets follow rst_n low");
    #20;
    rst_n_in = 1'b1;
    #0.1;
    check(rst_core_n && rst_smp_n && rst_frame_n && rst_chip_sck_n, "test mode resets follow rst_n high at once");
    check(!smp_hold || rst_smp_n, "test mode masks smp_hold");
    test_mode = 1'b0;
    spi_cs_n = 1'b1;

    // leave a clean chip reset behind
    rst_n_in = 1'b0;
    #(RESET_MIN);
    rst_n_in = 1'b1;
    wait_core_edges(4);
    for (int step = 0; step < 8; step++) begin
      #25;
      spi_sck_in = ~spi_sck_in;
      #0.1;
      check(sck === spi_sck_in && sck_n === ~spi_sck_in, "SCK and inverted SCK follow the pin");
    end
  endtask

  // sample FIFO tests

  logic [3:0] next_value = 4'd0;
  logic [3:0] release_value;
  bit         release_seen = 1'b0;
  bit         skip_done = 1'b0;

  // present one sample after every sample edge, note the one taken at release
  always @(posedge smp_clk) begin
    if (!rst_smp_n) begin
      release_value = smp_data;
      release_seen = 1'b1;
    end
    #10;
    if (skip_sample && !skip_done && cycle > 10000) begin
      next_value = next_value + 1'b1;
      skip_done = 1'b1;
    end
    smp_data = next_value;
    next_value = next_value + 1'b1;
  end

  // pop like an engine, one sample in every ENGINE_CYCLES
  bit         consumer_on = 1'b0;
  bit         expect_release = 1'b1;
  logic [3:0] last_popped;
  int         cooldown = 0;
  int         popped = 0;
  int         order_errors = 0;
  bit         gap_expected = 1'b0;
  int         gaps_seen = 0;
  int         run_length = 0;
  int         gap_run = 0;
  int         pop_spacing = ENGINE_CYCLES;

  always @(negedge clk) begin
    fifo_pop = 1'b0;
    if (cooldown > 0) begin
      cooldown--;
    end else if (consumer_on && !fifo_empty) begin
      if (expect_release) begin
        if (fifo_data !== release_value) begin
          order_errors++;
          $display("FAIL %0t: fifo order, first sample after release %0d, expected %0d", $realtime, fifo_data, release_value);
        end
        expect_release = 1'b0;
      end else if (fifo_data !== last_popped + 1'b1) begin
        if (gap_expected) begin
          gaps_seen++;
          gap_expected = 1'b0;
          gap_run = run_length;
        end else begin
          order_errors++;
          $display("FAIL %0t: fifo order, popped %0d after %0d", $realtime, fifo_data, last_popped);
        end
      end
      last_popped = fifo_data;
      fifo_pop = 1'b1;
      popped++;
      run_length++;
      cooldown = pop_spacing - 1;
    end
  end

  task automatic sample_hold_pulse(input int length);
    @(posedge clk);
    smp_hold <= 1'b1;
    repeat (length) @(posedge clk);
    smp_hold <= 1'b0;
    expect_release = 1'b1;
  endtask

  task automatic test_fifo();
    int start_popped;
    int errors_before;

    $display("[fifo] streaming at 16.368 and 117.5 MHz");
    smp_hold <= 1'b1;
    consumer_on = 1'b1;
    sample_hold_pulse(4);
    start_popped = popped;
    errors_before = order_errors;
    #(3000 * 2 * SAMPLE_HALF);
    check(popped - start_popped > 2990, $sformatf("engine-rate consumer took every sample (%0d)", popped - start_popped));
    check(!fifo_overflow, "no overflow at the engine's rate");
    check(order_errors == errors_before, "samples popped in order");

    $display("[fifo] streaming with a consumer popping every 2 cycles");
    pop_spacing = 2;
    #(500 * 2 * SAMPLE_HALF);
    check(!fifo_overflow && order_errors == errors_before, "fast consumer sees every sample in order");
    pop_spacing = ENGINE_CYCLES;

    $display("[fifo] overflow at 16 read pointer positions");
    for (int trial = 0; trial < 16; trial++) begin
      #((1 + $urandom_range(0, 15)) * 2 * SAMPLE_HALF);
      consumer_on = 1'b0;
      #(20 * 2 * SAMPLE_HALF);
      check(fifo_overflow, "overflow flag set after the FIFO filled");
      gaps_seen = 0;
      run_length = 0;
      gap_expected = 1'b1;
      consumer_on = 1'b1;
      #(40 * 2 * SAMPLE_HALF);
      check(gaps_seen == 1 && gap_run == 8, $sformatf("eight stored samples in order, then one gap (run %0d)", gap_run));
      check(order_errors == errors_before, "order kept around the gap");
      check(fifo_overflow, "overflow flag is sticky");
      sample_hold_pulse(3);
      #(4 * 2 * CORE_HALF);
      check(!fifo_overflow, "sample reset clears the overflow flag");
      #(20 * 2 * SAMPLE_HALF);
    end

    $display("[fifo] sample reset of 3 to 40 cycles in mid-traffic, 48 phases");
    for (int trial = 0; trial < 48; trial++) begin
      int length;
      length = (trial < 24) ? 3 : 3 + $urandom_range(0, 37);
      #($urandom_range(0, 6100) / 100.0);
      @(posedge clk);
      smp_hold <= 1'b1;
      @(posedge clk);
      #1;
      check(fifo_empty, "FIFO empty one cycle into the sample reset");
      repeat (length - 1) @(posedge clk);
      smp_hold <= 1'b0;
      expect_release = 1'b1;
      repeat (2) @(posedge clk);
      #1;
      check(fifo_empty, "FIFO empty until the write side restarts");
      #(30 * 2 * SAMPLE_HALF);
    end
    check(order_errors == errors_before, "first sample after every sample reset is the one taken at release");

    $display("[fifo] chip reset of minimum length in mid-traffic, 16 phases");
    for (int trial = 0; trial < 16; trial++) begin
      #($urandom_range(0, 6100) / 100.0);
      rst_n_in = 1'b0;
      #0.1;
      check(fifo_empty && !fifo_overflow, "chip reset empties the FIFO at once");
      expect_release = 1'b1;
      #(RESET_MIN);
      rst_n_in = 1'b1;
      #(30 * 2 * SAMPLE_HALF);
    end
    check(order_errors == errors_before, "first sample after every chip reset is the one taken at release");
    consumer_on = 1'b0;
    $display("[fifo] %0d samples popped, %0d order errors", popped, order_errors);
  endtask

  // SRAM wrapper tests

  logic [63:0] model [7][512];
  logic [63:0] expected_data [$];
  int          expected_due [$];
  int          expected_macro [$];
  int          read_errors = 0;
  int          reads_checked = 0;

  // note every taken request at the clock edge
  always @(posedge clk) begin
    for (int k = 0; k < 7; k++) begin
      if (rst_core_n && !bist_en && !u_history_l1_bist_pin()) begin
        if (m0_req[k]) begin
          take(k, m0_we[k], m0_addr[k], m0_wdata[k]);
        end else if (m1_req[k]) begin
          if (m1_gnt[k] !== 1'b1) begin
            read_errors++;
            $display("FAIL %0t: %s m1 not granted with m0 idle", $realtime, MACRO_NAME[k]);
          end
          take(k, m1_we[k], m1_addr[k], m1_wdata[k]);
        end
      end
      if (m0_req[k] && m1_gnt[k] !== 1'b0) begin
        read_errors++;
        $display("FAIL %0t: %s m1 granted while m0 requests", $realtime, MACRO_NAME[k]);
      end
    end
  end

  function automatic bit u_history_l1_bist_pin();
    return g_wide[0].u_sram.macro_bist_en;
  endfunction

  function automatic void take(input int k, input logic we, input logic [8:0] addr, input logic [63:0] wdata);
    int index;
    index = addr % depth_of(k);
    if (we) begin
      model[k][index] = wdata & mask_of(k);
    end else begin
      expected_data.push_back(model[k][index]);
      expected_due.push_back(cycle + 3);
      expected_macro.push_back(k);
    end
  endfunction

  // check reads in the cycle their data sits in rdata
  always @(negedge clk) begin
    while (expected_due.size() > 0 && expected_due[0] <= cycle) begin
      int k;
      logic [63:0] want;
      k = expected_macro.pop_front();
      want = expected_data.pop_front();
      void'(expected_due.pop_front());
      reads_checked++;
      if (rdata[k] !== want) begin
        read_errors++;
        $display("FAIL %0t: sram read %s got %h, expected %h", $realtime, MACRO_NAME[k], rdata[k], want);
      end
    end
  end

  task automatic idle_masters();
    for (int k = 0; k < 7; k++) begin
      m0_req[k] = 1'b0;
      m1_req[k] = 1'b0;
    end
  endtask

  // fill every word of every macro through m0
  task automatic fill_all(input bit random_data);
    for (int addr = 0; addr < 512; addr++) begin
      @(negedge clk);
      for (int k = 0; k < 7; k++) begin
        m0_req[k] = (addr < depth_of(k));
        m0_we[k] = 1'b1;
        m0_addr[k] = addr[8:0];
        m0_wdata[k] = random_data ? {$urandom, $urandom} : '0;
      end
    end
    @(negedge clk);
    idle_masters();
  endtask

  // read every word of every macro through m0, checked against the model
  task automatic read_all();
    for (int addr = 0; addr < 512; addr++) begin
      @(negedge clk);
      for (int k = 0; k < 7; k++) begin
        m0_req[k] = (addr < depth_of(k));
        m0_we[k] = 1'b0;
        m0_addr[k] = addr[8:0];
      end
    end
    @(negedge clk);
    idle_masters();
    repeat (4) @(negedge clk);
  endtask

  task automatic test_sram();
    int errors_before;
    int m1_pending [7];

    $display("[sram] random traffic on both masters of all seven wrappers");
    errors_before = read_errors;
    if (stuck_dout) begin
      force u_loop_state.macro_dout[17] = 1'b1;
    end

    // write in the first cycle after the chip reset ends
    rst_n_in = 1'b0;
    #(RESET_MIN);
    rst_n_in = 1'b1;
    @(posedge rst_core_n);
    @(negedge clk);
    m0_req[3] = 1'b1;
    m0_we[3] = 1'b1;
    m0_addr[3] = 9'd5;
    m0_wdata[3] = 64'h1234_5678;
    @(negedge clk);
    m0_req[3] = 1'b0;
    m1_req[3] = 1'b1;
    m1_we[3] = 1'b0;
    m1_addr[3] = 9'd5;
    @(negedge clk);
    m1_req[3] = 1'b0;

    fill_all(1'b1);
    for (int k = 0; k < 7; k++) begin
      m1_pending[k] = 0;
    end
    for (int step = 0; step < 4000; step++) begin
      @(negedge clk);
      for (int k = 0; k < 7; k++) begin
        // hold an m1 request until its grant has been seen
        if (m1_req[k] && !m0_req[k]) begin
          m1_req[k] = 1'b0;
        end
        m0_req[k] = ($urandom_range(0, 99) < 45);
        m0_we[k] = $urandom_range(0, 1);
        m0_addr[k] = $urandom_range(0, depth_of(k) - 1);
        m0_wdata[k] = {$urandom, $urandom};
        if (!m1_req[k] && $urandom_range(0, 99) < 50) begin
          m1_req[k] = 1'b1;
          m1_we[k] = $urandom_range(0, 3) == 0;
          m1_addr[k] = $urandom_range(0, depth_of(k) - 1);
          m1_wdata[k] = {$urandom, $urandom};
        end
      end
    end
    @(negedge clk);
    idle_masters();
    read_all();
    release u_loop_state.macro_dout[17];
    $display("[sram] %0d reads checked, %0d errors", reads_checked, read_errors);
    check(read_errors == errors_before, $sformatf("every read returned the last write, 3 cycles after the request (%0d reads)", reads_checked));
  endtask

  // MBIST tests

  task automatic inject_fault(input int k, input bit on);
    // force one DOUT bit of one macro to 1
    case (k)
      0: if (on) force g_wide[0].u_sram.macro_dout[3] = 1'b1; else release g_wide[0].u_sram.macro_dout[3];
      1: if (on) force g_wide[1].u_sram.macro_dout[30] = 1'b1; else release g_wide[1].u_sram.macro_dout[30];
      2: if (on) force g_wide[2].u_sram.macro_dout[11] = 1'b1; else release g_wide[2].u_sram.macro_dout[11];
      3: if (on) force g_wide[3].u_sram.macro_dout[0] = 1'b1; else release g_wide[3].u_sram.macro_dout[0];
      4: if (on) force g_wide[4].u_sram.macro_dout[31] = 1'b1; else release g_wide[4].u_sram.macro_dout[31];
      5: if (on) force u_loop_state.macro_dout[63] = 1'b1; else release u_loop_state.macro_dout[63];
      default: if (on) force u_index_sums.macro_dout[40] = 1'b1; else release u_index_sums.macro_dout[40];
    endcase
  endtask

  // compare every BIST operation at the pins of u_history_l1 with March C-
  int  march_index = 0;
  int  march_errors = 0;
  bit  march_was_enabled = 1'b0;

  function automatic void march_op(input int index, output bit write, output int addr, output bit value);
    int element;
    int offset;
    int word;
    bit second;
    if (index < 512) begin
      element = 0;
      offset = index;
    end else if (index < 4608) begin
      element = 1 + (index - 512) / 1024;
      offset = (index - 512) % 1024;
    end else begin
      element = 5;
      offset = index - 4608;
    end
    second = (element >= 1 && element <= 4) ? offset[0] : 1'b0;
    word = (element >= 1 && element <= 4) ? offset / 2 : offset;
    addr = (element == 3 || element == 4) ? 511 - word : word;
    write = (element == 0) || second;
    if (write) begin
      value = (element == 1 || element == 3);
    end else begin
      value = (element == 2 || element == 4);
    end
  endfunction

  always @(negedge clk) begin
    bit write;
    int addr;
    bit value;
    if (g_wide[0].u_sram.macro_bist_en && !march_was_enabled) begin
      march_index = 0;
    end
    march_was_enabled = g_wide[0].u_sram.macro_bist_en;
    if (g_wide[0].u_sram.macro_bist_men) begin
      march_op(march_index, write, addr, value);
      if (g_wide[0].u_sram.macro_bist_wen !== write || g_wide[0].u_sram.macro_bist_ren !== !write
          || g_wide[0].u_sram.macro_bist_addr !== addr[8:0]
          || (write && g_wide[0].u_sram.macro_bist_din[0] !== value)) begin
        if (march_errors < 5) begin
          $display("FAIL %0t: march operation %0d differs from March C-", $realtime, march_index);
        end
        march_errors++;
      end
      march_index++;
    end
  end

  // run one BIST pass, return the cycles from start to done
  task automatic bist_run(output int measured, input bit functional_noise);
    int start_cycle;
    int pin_low_cycle;
    int busy_low_cycle;
    bit pin_was_high;

    @(negedge clk);
    bist_start = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    bist_start = 1'b0;
    check(bist_busy && !bist_done, "busy from the cycle after start");

    // read a host buffer in the one cycle the wrapper cannot block
    if (bad_edge) begin
      m1_req[3] = 1'b1;
      m1_we[3] = 1'b0;
      m1_addr[3] = 9'd7;
    end

    // the run leaves every word zero
    for (int k = 0; k < 7; k++) begin
      for (int addr = 0; addr < 512; addr++) begin
        model[k][addr] = '0;
      end
    end

    pin_was_high = 1'b0;
    pin_low_cycle = 0;
    busy_low_cycle = 0;
    while (!bist_done) begin
      @(negedge clk);
      if (g_wide[0].u_sram.macro_bist_en) begin
        pin_was_high = 1'b1;
      end else if (pin_was_high && pin_low_cycle == 0) begin
        pin_low_cycle = cycle;
      end
      if (!bist_busy && busy_low_cycle == 0) begin
        busy_low_cycle = cycle;
      end
      // a second start while busy is ignored
      if (cycle == start_cycle + 100) begin
        bist_start = 1'b1;
      end else begin
        bist_start = 1'b0;
      end
      // functional writes while the BIST owns the macros are dropped
      if (functional_noise && cycle > start_cycle + 20 && cycle < start_cycle + 5000) begin
        for (int k = 0; k < 7; k++) begin
          m0_req[k] = $urandom_range(0, 1);
          m0_we[k] = 1'b1;
          m0_addr[k] = $urandom_range(0, depth_of(k) - 1);
          m0_wdata[k] = '1;
        end
      // read in every cycle across the end of the run, which the assertion watches
      end else if (functional_noise && cycle > start_cycle + 5100) begin
        for (int k = 0; k < 7; k++) begin
          m0_req[k] = 1'b1;
          m0_we[k] = 1'b0;
          m0_addr[k] = $urandom_range(0, depth_of(k) - 1);
        end
      end else begin
        idle_masters();
      end
      if (cycle > start_cycle + BIST_LIMIT + 100) begin
        break;
      end
    end
    measured = cycle - start_cycle;
    check(bist_done, "BIST run ended");
    check(busy_low_cycle == pin_low_cycle + 2,
          $sformatf("busy falls two cycles after A_BIST_EN (pin low %0d, busy low %0d)", pin_low_cycle - start_cycle, busy_low_cycle - start_cycle));
    check(int'(bist_cycles) == measured, $sformatf("cycles register %0d matches %0d measured", bist_cycles, measured));
    check(measured <= BIST_LIMIT, "BIST run within 6,000 cycles");
    check(march_index == 5120 && march_errors == 0,
          $sformatf("pins carried the March C- sequence (%0d operations, %0d wrong)", march_index, march_errors));
  endtask

  task automatic test_mbist();
    int measured;

    $display("[mbist] full March C- run on all seven macros");
    fill_all(1'b1);
    bist_run(measured, 1'b1);
    $display("[mbist] run took %0d cycles from start to done", measured);
    check(!bist_fail && bist_macro_fail == 7'd0, $sformatf("clean run passes (macro_fail %b)", bist_macro_fail));
    @(negedge clk);
    idle_masters();
    read_all();
    check(read_errors == 0, "every macro reads zero after the run");

    for (int k = 0; k < 7; k++) begin
      $display("[mbist] stuck DOUT bit in %s", MACRO_NAME[k]);
      inject_fault(k, 1'b1);
      bist_run(measured, 1'b0);
      inject_fault(k, 1'b0);
      check(bist_fail && bist_macro_fail == 7'(1 << k), $sformatf("only %s fails (macro_fail %b)", MACRO_NAME[k], bist_macro_fail));
    end

    $display("[mbist] clean run clears the sticky results");
    bist_run(measured, 1'b0);
    check(!bist_fail && bist_macro_fail == 7'd0, "results cleared by the next start");
  endtask

  // run every test in turn
  initial begin
    $timeformat(-9, 2, " ns", 0);
    bad_edge = $test$plusargs("bad_edge");
    skip_sample = $test$plusargs("skip_sample");
    stuck_dout = $test$plusargs("stuck_dout");

    test_clock_reset();
    test_fifo();
    test_sram();
    test_mbist();

    check(order_errors == 0, "no FIFO order error");
    check(read_errors == 0, "no SRAM read error");
    $display("infra_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "infra_tb failed");
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #20ms;
    $fatal(1, "infra_tb timed out");
  end

endmodule
