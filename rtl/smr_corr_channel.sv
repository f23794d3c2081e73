// Correlator channel state bank

module smr_corr_channel #(
  parameter int ACC_BITS   = 18,
  parameter int STATE_BITS = 21,
  parameter int INIT_BITS  = 10
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    phase_we,
  input  logic [31:0]             carrier_phase_in,
  input  logic [31:0]             code_phase_in,
  input  logic                    code_state_we,
  input  logic [13:0]             chip_count_in,
  input  logic [STATE_BITS-1:0]   state_in,
  input  logic                    acc_we,
  input  logic [6*ACC_BITS-1:0]   acc_in,
  input  logic                    dump_we,
  input  logic [95:0]             dump_in,

  input  logic                    copy_words,
  input  logic                    nco_carrier_we,
  input  logic                    nco_code_we,
  input  logic [31:0]             nco_carrier,
  input  logic [31:0]             nco_code,

  input  logic                    setup_carrier_we,
  input  logic                    setup_code_we,
  input  logic                    setup_code_phase_we,
  input  logic                    setup_code_init_we,
  input  logic                    setup_start_we,
  input  logic [31:0]             setup_wdata,

  output logic [31:0]             carrier_phase,
  output logic [31:0]             code_phase,
  output logic [13:0]             chip_count,
  output logic [STATE_BITS-1:0]   state,
  output logic [6*ACC_BITS-1:0]   acc,
  output logic [95:0]             dump,
  output logic [31:0]             carrier_now,
  output logic [31:0]             code_now,
  output logic [31:0]             setup_carrier,
  output logic [31:0]             setup_code,
  output logic [31:0]             setup_code_phase,
  output logic [INIT_BITS-1:0]    setup_code_init,
  output logic [31:0]             setup_start
);

  logic phase_clk;
  logic code_state_clk;
  logic acc_clk;
  logic dump_clk;
  logic carrier_now_clk;
  logic code_now_clk;
  logic setup_carrier_clk;
  logic setup_code_clk;
  logic setup_code_phase_clk;
  logic setup_code_init_clk;
  logic setup_start_clk;

  logic carrier_now_we;
  logic code_now_we;

  // gate each field group
  // Test enables are tied low until the engine has a scan enable input.
  smr_clock_gate u_gate_phase (
    .clk         (clk),
    .enable      (phase_we),
    .test_enable (scan_en),
    .gclk        (phase_clk)
  );

  smr_clock_gate u_gate_code_state (
    .clk         (clk),
    .enable      (code_state_we),
    .test_enable (scan_en),
    .gclk        (code_state_clk)
  );

  smr_clock_gate u_gate_acc (
    .clk         (clk),
    .enable      (acc_we),
    .test_enable (scan_en),
    .gclk        (acc_clk)
  );

  smr_clock_gate u_gate_dump (
    .clk         (clk),
    .enable      (dump_we),
    .test_enable (scan_en),
    .gclk        (dump_clk)
  );

  assign carrier_now_we = copy_words | nco_carrier_we;
  assign code_now_we    = copy_words | nco_code_we;

  smr_clock_gate u_gate_carrier_now (
    .clk         (clk),
    .enable      (carrier_now_we),
    .test_enable (scan_en),
    .gclk        (carrier_now_clk)
  );

  smr_clock_gate u_gate_code_now (
    .clk         (clk),
    .enable      (code_now_we),
    .test_enable (scan_en),
    .gclk        (code_now_clk)
  );

  smr_clock_gate u_gate_setup_carrier (
    .clk         (clk),
    .enable      (setup_carrier_we),
    .test_enable (scan_en),
    .gclk        (setup_carrier_clk)
  );

  smr_clock_gate u_gate_setup_code (
    .clk         (clk),
    .enable      (setup_code_we),
    .test_enable (scan_en),
    .gclk        (setup_code_clk)
  );

  smr_clock_gate u_gate_setup_code_phase (
    .clk         (clk),
    .enable      (setup_code_phase_we),
    .test_enable (scan_en),
    .gclk        (setup_code_phase_clk)
  );

  smr_clock_gate u_gate_setup_code_init (
    .clk         (clk),
    .enable      (setup_code_init_we),
    .test_enable (scan_en),
    .gclk        (setup_code_init_clk)
  );

  smr_clock_gate u_gate_setup_start (
    .clk         (clk),
    .enable      (setup_start_we),
    .test_enable (scan_en),
    .gclk        (setup_start_clk)
  );

  // NCO phases
  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_phase <= '0;
      code_phase    <= '0;
    end else begin
      carrier_phase <= carrier_phase_in;
      code_phase    <= code_phase_in;
    end
  end

  // chip count and generator state
  always_ff @(posedge code_state_clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_count <= '0;
      state      <= '0;
    end else begin
      chip_count <= chip_count_in;
      state      <= state_in;
    end
  end

  // accumulators
  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= '0;
    end else begin
      acc <= acc_in;
    end
  end

  // dump record
  always_ff @(posedge dump_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump <= '0;
    end else begin
      dump <= dump_in;
    end
  end

  // words in use, from set-up at a start or from the loop
  always_ff @(posedge carrier_now_clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_now <= '0;
    end else begin
      carrier_now <= copy_words ? setup_carrier : nco_carrier;
    end
  end

  always_ff @(posedge code_now_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_now <= '0;
    end else begin
      code_now <= copy_words ? setup_code : nco_code;
    end
  end

  // set-up words
  always_ff @(posedge setup_carrier_clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_carrier <= '0;
    end else begin
      setup_carrier <= setup_wdata;
    end
  end

  always_ff @(posedge setup_code_clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_code <= '0;
    end else begin
      setup_code <= setup_wdata;
    end
  end

  always_ff @(posedge setup_code_phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_code_phase <= '0;
    end else begin
      setup_code_phase <= setup_wdata;
    end
  end

  always_ff @(posedge setup_code_init_clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_code_init <= '0;
    end else begin
      setup_code_init <= setup_wdata[INIT_BITS-1:0];
    end
  end

  always_ff @(posedge setup_start_clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_start <= '0;
    end else begin
      setup_start <= setup_wdata;
    end
  end

endmodule
