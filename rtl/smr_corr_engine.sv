// Correlator engine of one band

module smr_corr_engine #(
  parameter int BAND         = 0,
  parameter int NUM_CHANNELS = 6
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        rx_reset,
  input  logic                        scan_en,

  input  logic                        fifo_empty,
  input  logic [3:0]                  fifo_data,
  output logic                        fifo_pop,
  output logic [31:0]                 sample_count,
  output logic                        busy,

  input  logic                        test_window_en,
  input  logic [11:0]                 dump_samples,

  input  logic                        setup_we,
  input  logic [2:0]                  setup_channel,
  input  logic [2:0]                  setup_field,
  input  logic [31:0]                 setup_wdata,
  input  logic [2:0]                  setup_rd_channel,
  input  logic [2:0]                  setup_rd_field,
  output logic [31:0]                 setup_rdata,
  output logic [NUM_CHANNELS-1:0]     channel_enabled,
  output logic [NUM_CHANNELS-1:0]     enable_rise,

  input  logic                        nco_we,
  input  logic [2:0]                  nco_channel,
  input  logic                        nco_carrier_we,
  input  logic [31:0]                 nco_carrier,
  input  logic                        nco_code_we,
  input  logic [31:0]                 nco_code,

  output logic [NUM_CHANNELS-1:0]     dump_valid,
  input  logic                        dump_read,
  input  logic [2:0]                  dump_channel,
  output logic [smr_pkg::DUMP_RECORD_BITS-1:0] dump_record,
  output logic [NUM_CHANNELS-1:0]     dump_overrun,
  input  logic [NUM_CHANNELS-1:0]     overrun_clear
);

  localparam int N          = NUM_CHANNELS;
  localparam int ACC_BITS   = (BAND == smr_pkg::BAND_L2) ? 22 : 18;
  localparam int STATE_BITS = (BAND == smr_pkg::BAND_L1) ? 21 : ((BAND == smr_pkg::BAND_L2) ? 28 : 27);
  localparam int INIT_BITS  = (BAND == smr_pkg::BAND_L1) ? 10 : ((BAND == smr_pkg::BAND_L2) ? 27 : 13);

  typedef logic signed [ACC_BITS-1:0] acc_t;

  // channel bank outputs
  logic [31:0]            bank_carrier_phase    [N];
  logic [31:0]            bank_code_phase       [N];
  logic [13:0]            bank_chip_count       [N];
  logic [STATE_BITS-1:0]  bank_state            [N];
  logic [6*ACC_BITS-1:0]  bank_acc              [N];
  logic [95:0]            bank_dump             [N];
  logic [31:0]            bank_carrier_now      [N];
  logic [31:0]            bank_code_now         [N];
  logic [31:0]            bank_setup_carrier    [N];
  logic [31:0]            bank_setup_code       [N];
  logic [31:0]            bank_setup_code_phase [N];
  logic [INIT_BITS-1:0]   bank_setup_code_init  [N];
  logic [31:0]            bank_setup_start      [N];

  // channel flags
  logic [N-1:0] enable;
  logic [N-1:0] timed;
  logic [N-1:0] running;
  logic [N-1:0] rise_pulse;

  // set-up write decode
  logic [N-1:0] setup_hit;
  logic [N-1:0] ctrl_write;
  logic [N-1:0] raise;
  logic [N-1:0] kill;
  logic [N-1:0] field_write [6];
  logic [N-1:0] copy_words;
  logic [N-1:0] nco_hit;

  always_comb begin
    for (int c = 0; c < N; c++) begin
      setup_hit[c]  = setup_we && (setup_channel == 3'(c));
      ctrl_write[c] = setup_hit[c] && (setup_field == 3'(smr_pkg::FIELD_CTRL));
      raise[c]      = ctrl_write[c] && setup_wdata[0] && !enable[c];
      kill[c]       = ctrl_write[c] && !setup_wdata[0];
      copy_words[c] = raise[c] || rx_reset;
      nco_hit[c]    = nco_we && (nco_channel == 3'(c)) && enable[c] && !rx_reset;
    end
    for (int f = 0; f < 6; f++) begin
      for (int c = 0; c < N; c++) begin
        field_write[f][c] = setup_hit[c] && (setup_field == 3'(f)) && !enable[c];
      end
    end
  end

  // enable and timed start bits, kept through the receiver reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= '0;
      timed  <= '0;
    end else begin
      for (int c = 0; c < N; c++) begin
        if (ctrl_write[c]) begin
          enable[c] <= setup_wdata[0];
          timed[c]  <= setup_wdata[1];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_pulse <= '0;
    end else begin
      rise_pulse <= rx_reset ? '0 : raise;
    end
  end

  assign channel_enabled = enable;
  assign enable_rise     = rise_pulse;

  // sample sequencer
  logic [N-1:0]  slot;
  logic [N-1:0]  mask;
  logic [N-1:0]  start_mask;
  logic [N-1:0]  start_now;
  logic [3:0]    sample;
  logic          window_dump;
  logic          code_dump;
  logic [11:0]   window_count;
  logic          window_end;
  logic [31:0]   count;

  assign fifo_pop     = !rx_reset && !fifo_empty && (slot == '0 || slot[N-1]);
  assign busy         = slot != '0;
  assign sample_count = count;
  assign window_end   = window_count == (dump_samples - 12'd1);

  // find the channels that start with this sample
  always_comb begin
    for (int c = 0; c < N; c++) begin
      start_now[c] = enable[c] && !running[c] && (!timed[c] || count == bank_setup_start[c]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot         <= '0;
      count        <= '0;
      window_count <= '0;
      running      <= '0;
      mask         <= '0;
      start_mask   <= '0;
      sample       <= '0;
      window_dump  <= 1'b0;
      code_dump    <= 1'b0;
    end else if (rx_reset) begin
      slot         <= '0;
      count        <= '0;
      window_count <= '0;
      running      <= '0;
      mask         <= '0;
      start_mask   <= '0;
    end else begin
      slot    <= fifo_pop ? N'(1) : (slot << 1);
      running <= (running | (fifo_pop ? start_now : '0)) & ~kill;
      mask    <= (fifo_pop ? (running | start_now) : mask) & ~kill;
      if (fifo_pop) begin
        count        <= count + 32'd1;
        window_count <= window_end ? 12'd0 : window_count + 12'd1;
        start_mask   <= start_now;
        sample       <= fifo_data;
        window_dump  <= test_window_en && window_end;
        code_dump    <= !test_window_en;
      end
    end
  end

  // stage R: read the NCO group
  logic [N-1:0] read_select;
  logic [31:0]  r_carrier_phase;
  logic [31:0]  r_code_phase;
  logic [31:0]  r_carrier_now;
  logic [31:0]  r_code_now;
  logic [31:0]  r_code_phase_start;
  logic         r_start;

  assign read_select = slot & mask;

  always_comb begin
    r_carrier_phase    = '0;
    r_code_phase       = '0;
    r_carrier_now      = '0;
    r_code_now         = '0;
    r_code_phase_start = '0;
    for (int c = 0; c < N; c++) begin
      r_carrier_phase    = r_carrier_phase    | ({32{read_select[c]}} & bank_carrier_phase[c]);
      r_code_phase       = r_code_phase       | ({32{read_select[c]}} & bank_code_phase[c]);
      r_carrier_now      = r_carrier_now      | ({32{read_select[c]}} & bank_carrier_now[c]);
      r_code_now         = r_code_now         | ({32{read_select[c]}} & bank_code_now[c]);
      r_code_phase_start = r_code_phase_start | ({32{read_select[c]}} & bank_setup_code_phase[c]);
    end
  end

  assign r_start = (slot & start_mask) != '0;

  logic [N-1:0] n_select;
  logic         n_start;
  logic [3:0]   n_sample;
  logic         n_window_dump;
  logic         n_code_dump;
  logic [31:0]  n_carrier_phase;
  logic [31:0]  n_code_phase;
  logic [31:0]  n_carrier_now;
  logic [31:0]  n_code_now;
  logic [31:0]  n_code_phase_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      n_select           <= '0;
      n_start            <= 1'b0;
      n_sample           <= '0;
      n_window_dump      <= 1'b0;
      n_code_dump        <= 1'b0;
      n_carrier_phase    <= '0;
      n_code_phase       <= '0;
      n_carrier_now      <= '0;
      n_code_now         <= '0;
      n_code_phase_start <= '0;
    end else begin
      n_select           <= rx_reset ? '0 : (read_select & ~kill);
      n_start            <= r_start;
      n_sample           <= sample;
      n_window_dump      <= window_dump;
      n_code_dump        <= code_dump;
      n_carrier_phase    <= r_carrier_phase;
      n_code_phase       <= r_code_phase;
      n_carrier_now      <= r_carrier_now;
      n_code_now         <= r_code_now;
      n_code_phase_start <= r_code_phase_start;
    end
  end

  // stage N: step both NCOs and wipe off the carrier
  logic [31:0]       carrier_phase_used;
  logic [31:0]       code_phase_used;
  logic [31:0]       carrier_phase_next;
  logic [31:0]       code_phase_next;
  logic              code_carry;
  logic signed [4:0] i_wiped;
  logic signed [4:0] q_wiped;

  assign carrier_phase_used = n_start ? 32'd0 : n_carrier_phase;
  assign code_phase_used    = n_start ? n_code_phase_start : n_code_phase;
  assign carrier_phase_next = carrier_phase_used + n_carrier_now;
  assign {code_carry, code_phase_next} = {1'b0, code_phase_used} + {1'b0, n_code_now};

  smr_corr_wipeoff u_wipeoff (
    .sample  (n_sample),
    .phase   (carrier_phase_used[31:29]),
    .i_wiped (i_wiped),
    .q_wiped (q_wiped)
  );

  logic [N-1:0]      m_select;
  logic              m_start;
  logic              m_half;
  logic              m_carry;
  logic signed [4:0] m_i;
  logic signed [4:0] m_q;
  logic              m_window_dump;
  logic              m_code_dump;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_select      <= '0;
      m_start       <= 1'b0;
      m_half        <= 1'b0;
      m_carry       <= 1'b0;
      m_i           <= '0;
      m_q           <= '0;
      m_window_dump <= 1'b0;
      m_code_dump   <= 1'b0;
    end else begin
      m_select      <= rx_reset ? '0 : (n_select & ~kill);
      m_start       <= n_start;
      m_half        <= code_phase_used[31];
      m_carry       <= code_carry;
      m_i           <= i_wiped;
      m_q           <= q_wiped;
      m_window_dump <= n_window_dump;
      m_code_dump   <= n_code_dump;
    end
  end

  // stage M: read the code group and step the generator
  logic [13:0]           m_chip_count;
  logic [STATE_BITS-1:0] m_state;
  logic [INIT_BITS-1:0]  m_code_init;
  logic [1:0]            replica [3];
  logic [STATE_BITS-1:0] state_next;
  logic [13:0]           chip_count_next;
  logic                  epoch;

  always_comb begin
    m_chip_count = '0;
    m_state      = '0;
    m_code_init  = '0;
    for (int c = 0; c < N; c++) begin
      m_chip_count = m_chip_count | ({14{m_select[c]}} & bank_chip_count[c]);
      m_state      = m_state      | ({STATE_BITS{m_select[c]}} & bank_state[c]);
      m_code_init  = m_code_init  | ({INIT_BITS{m_select[c]}} & bank_setup_code_init[c]);
    end
  end

  if (BAND == smr_pkg::BAND_L1) begin : g_l1
    smr_code_gen_l1 u_code_gen (
      .start           (m_start),
      .state           (m_state),
      .chip_count      (m_chip_count),
      .code_init       (m_code_init),
      .half            (m_half),
      .carry           (m_carry),
      .early           (replica[0]),
      .prompt          (replica[1]),
      .late            (replica[2]),
      .state_next      (state_next),
      .chip_count_next (chip_count_next),
      .epoch           (epoch)
    );
  end else if (BAND == smr_pkg::BAND_L2) begin : g_l2
    smr_code_gen_l2 u_code_gen (
      .start           (m_start),
      .state           (m_state),
      .chip_count      (m_chip_count),
      .code_init       (m_code_init),
      .half            (m_half),
      .carry           (m_carry),
      .early           (replica[0]),
      .prompt          (replica[1]),
      .late            (replica[2]),
      .state_next      (state_next),
      .chip_count_next (chip_count_next),
      .epoch           (epoch)
    );
  end else begin : g_l5
    smr_code_gen_l5 u_code_gen (
      .start           (m_start),
      .state           (m_state),
      .chip_count      (m_chip_count),
      .code_init       (m_code_init),
      .half            (m_half),
      .carry           (m_carry),
      .early           (replica[0]),
      .prompt          (replica[1]),
      .late            (replica[2]),
      .state_next      (state_next),
      .chip_count_next (chip_count_next),
      .epoch           (epoch)
    );
  end

  // wipe off the code: products in the order E_I, E_Q, P_I, P_Q, L_I, L_Q
  logic signed [4:0] product [6];

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      logic signed [4:0] wiped;
      wiped = k[0] ? m_q : m_i;
      if (!replica[k/2][1]) begin
        product[k] = '0;
      end else if (replica[k/2][0]) begin
        product[k] = -wiped;
      end else begin
        product[k] = wiped;
      end
    end
  end

  logic [N-1:0]      a_select;
  logic              a_start;
  logic              a_dump;
  logic signed [4:0] a_product [6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_select <= '0;
      a_start  <= 1'b0;
      a_dump   <= 1'b0;
      for (int k = 0; k < 6; k++) begin
        a_product[k] <= '0;
      end
    end else begin
      a_select <= rx_reset ? '0 : (m_select & ~kill);
      a_start  <= m_start;
      a_dump   <= m_window_dump || (m_code_dump && epoch);
      for (int k = 0; k < 6; k++) begin
        a_product[k] <= product[k];
      end
    end
  end

  // stage A: read the accumulators, add with saturation and dump
  logic [6*ACC_BITS-1:0] a_acc;
  acc_t                  acc_sum [6];
  logic [6*ACC_BITS-1:0] acc_write;
  logic [95:0]           dump_write;

  always_comb begin
    a_acc = '0;
    for (int c = 0; c < N; c++) begin
      a_acc = a_acc | ({6*ACC_BITS{a_select[c]}} & bank_acc[c]);
    end
  end

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      logic signed [ACC_BITS:0] wide;
      acc_t                     old;
      old  = a_start ? '0 : acc_t'(a_acc[k*ACC_BITS +: ACC_BITS]);
      wide = {old[ACC_BITS-1], old} + {{(ACC_BITS-4){a_product[k][4]}}, a_product[k]};
      if (wide[ACC_BITS] != wide[ACC_BITS-1]) begin
        acc_sum[k] = wide[ACC_BITS] ? {1'b1, {(ACC_BITS-1){1'b0}}} : {1'b0, {(ACC_BITS-1){1'b1}}};
      end else begin
        acc_sum[k] = wide[ACC_BITS-1:0];
      end
      acc_write[k*ACC_BITS +: ACC_BITS] = a_dump ? '0 : acc_sum[k];
      dump_write[(5-k)*16 +: 16]        = acc_sum[k][ACC_BITS-1 -: 16];
    end
  end

  // channel banks
  for (genvar c = 0; c < N; c++) begin : g_channel
    smr_corr_channel #(
      .ACC_BITS   (ACC_BITS),
      .STATE_BITS (STATE_BITS),
      .INIT_BITS  (INIT_BITS)
    ) u_channel (
      .clk                 (clk),
      .rst_n               (rst_n),
      .scan_en             (scan_en),
      .phase_we            (n_select[c]),
      .carrier_phase_in    (carrier_phase_next),
      .code_phase_in       (code_phase_next),
      .code_state_we       (m_select[c]),
      .chip_count_in       (chip_count_next),
      .state_in            (state_next),
      .acc_we              (a_select[c]),
      .acc_in              (acc_write),
      .dump_we             (a_select[c] && a_dump),
      .dump_in             (dump_write),
      .copy_words          (copy_words[c]),
      .nco_carrier_we      (nco_hit[c] && nco_carrier_we),
      .nco_code_we         (nco_hit[c] && nco_code_we),
      .nco_carrier         (nco_carrier),
      .nco_code            (nco_code),
      .setup_carrier_we    (field_write[smr_pkg::FIELD_CARRIER][c]),
      .setup_code_we       (field_write[smr_pkg::FIELD_CODE][c]),
      .setup_code_phase_we (field_write[smr_pkg::FIELD_CODE_PHASE][c]),
      .setup_code_init_we  (field_write[smr_pkg::FIELD_CODE_INIT][c]),
      .setup_start_we      (field_write[smr_pkg::FIELD_START][c]),
      .setup_wdata         (setup_wdata),
      .carrier_phase       (bank_carrier_phase[c]),
      .code_phase          (bank_code_phase[c]),
      .chip_count          (bank_chip_count[c]),
      .state               (bank_state[c]),
      .acc                 (bank_acc[c]),
      .dump                (bank_dump[c]),
      .carrier_now         (bank_carrier_now[c]),
      .code_now            (bank_code_now[c]),
      .setup_carrier       (bank_setup_carrier[c]),
      .setup_code          (bank_setup_code[c]),
      .setup_code_phase    (bank_setup_code_phase[c]),
      .setup_code_init     (bank_setup_code_init[c]),
      .setup_start         (bank_setup_start[c])
    );
  end

  // dump flags
  logic [N-1:0] dump_event;
  logic [N-1:0] read_hit;

  always_comb begin
    for (int c = 0; c < N; c++) begin
      dump_event[c] = a_select[c] && a_dump;
      read_hit[c]   = dump_read && (dump_channel == 3'(c));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid   <= '0;
      dump_overrun <= '0;
    end else if (rx_reset) begin
      dump_valid   <= '0;
      dump_overrun <= '0;
    end else begin
      dump_valid   <= dump_event | (dump_valid & ~read_hit & ~raise);
      dump_overrun <= (dump_event & dump_valid & ~read_hit) | (dump_overrun & ~overrun_clear);
    end
  end

  // dump record for the loop engine
  logic [smr_pkg::DUMP_RECORD_BITS-1:0] record_select;

  always_comb begin
    record_select = '0;
    for (int c = 0; c < N; c++) begin
      if (dump_channel == 3'(c)) begin
        record_select = {bank_carrier_now[c], bank_code_now[c], bank_dump[c]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_record <= '0;
    end else if (rx_reset) begin
      dump_record <= '0;
    end else if (dump_read) begin
      dump_record <= record_select;
    end
  end

  // set-up read back
  logic [31:0] setup_select;

  always_comb begin
    setup_select = '0;
    for (int c = 0; c < N; c++) begin
      if (setup_rd_channel == 3'(c)) begin
        case (setup_rd_field)
          3'(smr_pkg::FIELD_CTRL):        setup_select = {30'd0, timed[c], enable[c]};
          3'(smr_pkg::FIELD_CARRIER):     setup_select = bank_setup_carrier[c];
          3'(smr_pkg::FIELD_CODE):        setup_select = bank_setup_code[c];
          3'(smr_pkg::FIELD_CODE_PHASE):  setup_select = bank_setup_code_phase[c];
          3'(smr_pkg::FIELD_CODE_INIT):   setup_select = 32'(bank_setup_code_init[c]);
          3'(smr_pkg::FIELD_START):       setup_select = bank_setup_start[c];
          3'(smr_pkg::FIELD_CARRIER_NOW): setup_select = bank_carrier_now[c];
          default:               setup_select = bank_code_now[c];
        endcase
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_rdata <= '0;
    end else begin
      setup_rdata <= setup_select;
    end
  end

endmodule
