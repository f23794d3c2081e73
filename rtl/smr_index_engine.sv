// Scintillation index engine

module smr_index_engine
  import smr_pkg::NUM_BANDS;
#(
  parameter int NUM_CHANNELS = 6,
  parameter longint CYCLES_PER_SECOND = 117_500_000
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    rx_reset,
  input  logic                    test_window_en,
  input  logic [11:0]             window_records,
  input  logic                    pps,
  output logic                    pps_edge,
  input  logic [NUM_CHANNELS-1:0] enable_rise [NUM_BANDS],

  input  logic                    record_valid,
  input  logic [1:0]              record_band,
  input  logic [2:0]              record_channel,
  input  logic [31:0]             record_phase,
  input  logic [31:0]             record_intensity,

  output logic                    ls_req,
  input  logic                    ls_gnt,
  output logic                    ls_we,
  output logic [7:0]              ls_addr,
  output logic [63:0]             ls_wdata,
  input  logic [63:0]             ls_rdata,

  output logic                    is_req,
  output logic                    is_we,
  output logic [5:0]              is_addr,
  output logic [63:0]             is_wdata,
  input  logic [63:0]             is_rdata,

  output logic                    result_valid,
  output logic [1:0]              result_band,
  output logic [2:0]              result_channel,
  output logic [15:0]             result_s4,
  output logic [15:0]             result_sigma_phi,
  output logic [11:0]             result_count,
  output logic                    window_done,
  output logic [15:0]             window_count
);

  localparam int SLOTS = NUM_BANDS * NUM_CHANNELS;
  localparam int QUEUE_DEPTH = 4;
  localparam longint WINDOW_CYCLES = 60 * CYCLES_PER_SECOND;
  localparam longint PPS_TIMEOUT_CYCLES = 2 * CYCLES_PER_SECOND;
  localparam int TIMER_BITS = $clog2(WINDOW_CYCLES + 1);
  localparam int PPS_TIMER_BITS = $clog2(PPS_TIMEOUT_CYCLES + 1);
  localparam logic [11:0] COUNT_MAX = 12'hFFF;

  // window control
  logic                      window_due;
  logic                      window_apply;
  logic                      pass_busy;
  logic                      path_idle;
  logic [5:0]                pps_count;
  logic [TIMER_BITS-1:0]     window_timer;
  logic [PPS_TIMER_BITS-1:0] pps_silence;
  logic                      pps_absent;
  logic                      timer_expired;

  // synchronize PPS and find its rising edge

  logic pps_synced;
  logic pps_last;

  smr_sync u_pps_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pps),
    .q     (pps_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_last <= 1'b0;
      pps_edge <= 1'b0;
    end else begin
      pps_last <= pps_synced;
      pps_edge <= pps_synced && !pps_last;
    end
  end

  // Band-channel numbering

  function automatic logic [4:0] slot_of(input logic [1:0] band, input logic [2:0] channel);
    return 5'(band) * 5'(NUM_CHANNELS) + 5'(channel);
  endfunction

  logic [SLOTS-1:0] enable_bits;

  always_comb begin
    for (int b = 0; b < NUM_BANDS; b++) begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        enable_bits[b * NUM_CHANNELS + c] = enable_rise[b][c];
      end
    end
  end

  // Record queue

  logic [1:0]  queue_band      [QUEUE_DEPTH];
  logic [2:0]  queue_channel   [QUEUE_DEPTH];
  logic [31:0] queue_phase     [QUEUE_DEPTH];
  logic [31:0] queue_intensity [QUEUE_DEPTH];
  logic [1:0]  queue_read;
  logic [1:0]  queue_write;
  logic [2:0]  queue_used;
  logic        queue_push;
  logic        queue_pop;
  logic        queue_full;
  logic [15:0] records_lost;

  // drop records of a band or channel that does not exist, and records that find the queue full
  assign queue_full = queue_used == 3'(QUEUE_DEPTH);
  assign queue_push = record_valid && !rx_reset && record_band < 2'(NUM_BANDS)
                   && record_channel < 3'(NUM_CHANNELS) && !queue_full;

  // count records lost to a full queue, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      records_lost <= '0;
    end else if (rx_reset) begin
      records_lost <= '0;
    end else if (record_valid && queue_full && records_lost != 16'hFFFF) begin
      records_lost <= records_lost + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read  <= '0;
      queue_write <= '0;
      queue_used  <= '0;
    end else if (rx_reset) begin
      queue_read  <= '0;
      queue_write <= '0;
      queue_used  <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_used <= queue_used + 3'(queue_push) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_band[queue_write]      <= record_band;
      queue_channel[queue_write]   <= record_channel;
      queue_phase[queue_write]     <= record_phase;
      queue_intensity[queue_write] <= record_intensity;
    end
  end

  // Detrend stage

  typedef enum logic [3:0] {
    DETREND_IDLE,
    DETREND_READ_PHASE,
    DETREND_READ_TREND,
    DETREND_WAIT,
    DETREND_DIFFERENCE,
    DETREND_FILTER,
    DETREND_WRITE_PHASE,
    DETREND_WRITE_TREND,
    DETREND_HAND_OVER
  } detrend_state_t;

  detrend_state_t   detrend_state;
  logic [1:0]       detrend_band;
  logic [2:0]       detrend_channel;
  logic [4:0]       detrend_slot;
  logic [31:0]      detrend_phase;
  logic [31:0]      detrend_intensity;
  logic             detrend_first;
  logic             detrend_seed;
  logic [63:0]      phase_word;
  logic [63:0]      trend_word;
  logic [1:0]       words_received;
  logic [SLOTS-1:0] first_record;
  logic [SLOTS-1:0] seed_record;
  logic [7:0]       state_base;

  logic [2:0]       read_pending;
  logic [2:0]       read_is_trend;
  logic             ls_read_taken;

  logic signed [23:0] difference;
  logic signed [31:0] doppler_in;
  logic signed [33:0] phase_error;
  logic [39:0]        trend_next;
  logic signed [31:0] doppler_next;
  logic signed [23:0] phi_next;
  logic [15:0]        detrend_phi;
  logic [31:0]        detrend_trend;

  logic signed [31:0] wrapped_difference;
  logic signed [40:0] trend_step;
  logic signed [33:0] doppler_sum;
  logic signed [34:0] phi_sum;
  logic signed [23:0] phi_state;

  logic               divide_free;

  assign state_base = 8'(detrend_slot) * 8'd12 + 8'd6;
  assign queue_pop  = detrend_state == DETREND_IDLE && queue_used != '0 && !rx_reset;

  // loop-state port, detrend words 6 and 7 of the band-channel
  always_comb begin
    ls_req   = 1'b0;
    ls_we    = 1'b0;
    ls_addr  = state_base;
    ls_wdata = phase_word;
    case (detrend_state)
      DETREND_READ_PHASE: begin
        ls_req = !first_record[detrend_slot];
      end
      DETREND_READ_TREND: begin
        ls_req  = 1'b1;
        ls_addr = state_base + 8'd1;
      end
      DETREND_WRITE_PHASE: begin
        ls_req = 1'b1;
        ls_we  = 1'b1;
      end
      DETREND_WRITE_TREND: begin
        ls_req   = 1'b1;
        ls_we    = 1'b1;
        ls_addr  = state_base + 8'd1;
        ls_wdata = trend_word;
      end
      default: ;
    endcase
    if (rx_reset) begin
      ls_req = 1'b0;
    end
  end

  assign ls_read_taken = ls_req && ls_gnt && !ls_we;

  // phase difference with wrap, clamped to 24 bits
  assign wrapped_difference = detrend_phase - phase_word[63:32];

  always_comb begin
    if (wrapped_difference > 32'sh007F_FFFF) begin
      difference = 24'sh7F_FFFF;
    end else if (wrapped_difference < -32'sh0080_0000) begin
      difference = -24'sh80_0000;
    end else begin
      difference = wrapped_difference[23:0];
    end
  end

  // trend low-pass step
  assign trend_step = $signed({1'b0, detrend_intensity, 8'd0}) - $signed({1'b0, trend_word[63:24]});

  // high-pass sections
  assign phi_state   = trend_word[23:0];
  assign doppler_sum = 34'(doppler_in) + 34'(phase_error >>> 7);
  assign phi_sum     = 35'(phi_state) - 35'(phi_state >>> 7) + 35'(phase_error);

  always_comb begin
    if (doppler_sum > 34'sh0_7FFF_FFFF) begin
      doppler_next = 32'sh7FFF_FFFF;
    end else if (doppler_sum < -34'sh0_8000_0000) begin
      doppler_next = -32'sh8000_0000;
    end else begin
      doppler_next = doppler_sum[31:0];
    end
    if (phi_sum > 35'sh7F_FFFF) begin
      phi_next = 24'sh7F_FFFF;
    end else if (phi_sum < -35'sh80_0000) begin
      phi_next = -24'sh80_0000;
    end else begin
      phi_next = phi_sum[23:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detrend_state     <= DETREND_IDLE;
      detrend_band      <= '0;
      detrend_channel   <= '0;
      detrend_slot      <= '0;
      detrend_phase     <= '0;
      detrend_intensity <= '0;
      detrend_first     <= 1'b0;
      detrend_seed      <= 1'b0;
      phase_word        <= '0;
      trend_word        <= '0;
      words_received    <= '0;
      first_record      <= '1;
      seed_record       <= '0;
      read_pending      <= '0;
      read_is_trend     <= '0;
      doppler_in        <= '0;
      phase_error       <= '0;
      trend_next        <= '0;
      detrend_phi       <= '0;
      detrend_trend     <= '0;
    end else if (rx_reset) begin
      detrend_state  <= DETREND_IDLE;
      words_received <= '0;
      first_record   <= '1;
      seed_record    <= '0;
      read_pending   <= '0;
    end else begin
      read_pending  <= {read_pending[1:0], ls_read_taken};
      read_is_trend <= {read_is_trend[1:0], detrend_state == DETREND_READ_TREND};

      // state words arrive three cycles after their grant
      if (read_pending[2]) begin
        if (read_is_trend[2]) begin
          trend_word <= ls_rdata;
        end else begin
          phase_word <= ls_rdata;
        end
        words_received <= words_received + 2'd1;
      end

      case (detrend_state)
        DETREND_IDLE: begin
          if (queue_pop) begin
            detrend_band      <= queue_band[queue_read];
            detrend_channel   <= queue_channel[queue_read];
            detrend_slot      <= slot_of(queue_band[queue_read], queue_channel[queue_read]);
            detrend_phase     <= queue_phase[queue_read];
            detrend_intensity <= queue_intensity[queue_read];
            detrend_state     <= DETREND_READ_PHASE;
          end
        end
        DETREND_READ_PHASE: begin
          detrend_first  <= first_record[detrend_slot];
          detrend_seed   <= seed_record[detrend_slot];
          words_received <= '0;
          // a first record reads nothing, because the words were never written
          if (first_record[detrend_slot]) begin
            phase_word    <= '0;
            trend_word    <= '0;
            detrend_state <= DETREND_DIFFERENCE;
          end else if (ls_gnt) begin
            detrend_state <= DETREND_READ_TREND;
          end
        end
        DETREND_READ_TREND: begin
          if (ls_gnt) begin
            detrend_state <= DETREND_WAIT;
          end
        end
        DETREND_WAIT: begin
          if (words_received == 2'd2) begin
            detrend_state <= DETREND_DIFFERENCE;
          end
        end
        DETREND_DIFFERENCE: begin
          doppler_in    <= detrend_seed ? 32'(difference) <<< 8 : $signed(phase_word[31:0]);
          phase_error   <= (34'(difference) <<< 8) - (detrend_seed ? 34'(difference) <<< 8 : 34'($signed(phase_word[31:0])));
          trend_next    <= 40'($signed({1'b0, trend_word[63:24]}) + (trend_step >>> 6));
          detrend_state <= DETREND_FILTER;
        end
        DETREND_FILTER: begin
          if (detrend_first) begin
            phase_word    <= {detrend_phase, 32'd0};
            trend_word    <= {detrend_intensity, 8'd0, 24'd0};
            detrend_phi   <= '0;
            detrend_trend <= detrend_intensity;
          end else begin
            phase_word    <= {detrend_phase, doppler_next};
            trend_word    <= {trend_next, phi_next};
            detrend_phi   <= phi_next[23:8];
            detrend_trend <= trend_next[39:8];
          end
          detrend_state <= DETREND_WRITE_PHASE;
        end
        DETREND_WRITE_PHASE: begin
          if (ls_gnt) begin
            detrend_state <= DETREND_WRITE_TREND;
          end
        end
        DETREND_WRITE_TREND: begin
          if (ls_gnt) begin
            detrend_state <= DETREND_HAND_OVER;
          end
        end
        DETREND_HAND_OVER: begin
          if (divide_free) begin
            detrend_state <= DETREND_IDLE;
          end
        end
        default: detrend_state <= DETREND_IDLE;
      endcase

      // first and seed flags, an enable pulse wins
      for (int s = 0; s < SLOTS; s++) begin
        if (enable_bits[s]) begin
          first_record[s] <= 1'b1;
          seed_record[s]  <= 1'b0;
        end else if (detrend_state == DETREND_FILTER && 5'(s) == detrend_slot) begin
          first_record[s] <= 1'b0;
          seed_record[s]  <= detrend_first;
        end
      end
    end
  end

  // Intensity ratio stage

  logic        ratio_done;
  logic [15:0] ratio_quotient;
  logic        ratio_held;
  logic [1:0]  ratio_band;
  logic [2:0]  ratio_channel;
  logic [4:0]  ratio_slot;
  logic [15:0] ratio_phi;
  logic        ratio_start;

  logic        sums_valid;
  logic        sums_taken;
  logic [1:0]  sums_band;
  logic [2:0]  sums_channel;
  logic [4:0]  sums_slot;
  logic [15:0] sums_phi;
  logic [15:0] sums_ratio;

  assign divide_free = !ratio_held;
  assign ratio_start = detrend_state == DETREND_HAND_OVER && divide_free && !rx_reset;

  smr_index_divider #(
    .DIVIDEND_BITS (46),
    .DIVISOR_BITS  (32)
  ) u_ratio_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (rx_reset),
    .start    (ratio_start),
    .dividend ({detrend_intensity, 14'd0}),
    .divisor  (detrend_trend),
    .done     (ratio_done),
    .quotient (ratio_quotient)
  );

  logic ratio_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ratio_held    <= 1'b0;
      ratio_ready   <= 1'b0;
      ratio_band    <= '0;
      ratio_channel <= '0;
      ratio_slot    <= '0;
      ratio_phi     <= '0;
      sums_valid    <= 1'b0;
      sums_band     <= '0;
      sums_channel  <= '0;
      sums_slot     <= '0;
      sums_phi      <= '0;
      sums_ratio    <= '0;
    end else if (rx_reset) begin
      ratio_held  <= 1'b0;
      ratio_ready <= 1'b0;
      sums_valid  <= 1'b0;
    end else begin
      if (ratio_start) begin
        ratio_held    <= 1'b1;
        ratio_band    <= detrend_band;
        ratio_channel <= detrend_channel;
        ratio_slot    <= detrend_slot;
        ratio_phi     <= detrend_phi;
      end
      if (ratio_done) begin
        ratio_ready <= 1'b1;
      end

      // hand the record to the sums stage when it is free
      if (sums_taken) begin
        sums_valid <= 1'b0;
      end
      if (ratio_ready && (!sums_valid || sums_taken)) begin
        sums_valid   <= 1'b1;
        sums_band    <= ratio_band;
        sums_channel <= ratio_channel;
        sums_slot    <= ratio_slot;
        sums_phi     <= ratio_phi;
        sums_ratio   <= ratio_quotient;
        ratio_ready  <= 1'b0;
        ratio_held   <= 1'b0;
      end
    end
  end

  // Sums stage

  typedef enum logic [2:0] {
    SUMS_IDLE,
    SUMS_READ,
    SUMS_WAIT,
    SUMS_ADD,
    SUMS_WRITE
  } sums_state_t;

  sums_state_t      sums_state;
  logic [1:0]       sums_word;
  logic             sums_fresh;
  logic             sums_start;
  logic [SLOTS-1:0] window_start;
  logic [SLOTS-1:0] has_record;
  logic [SLOTS-1:0] pending;
  logic [11:0]      l1_records;
  logic [63:0]      sums_words [3];
  logic [30:0]      phi_square;
  logic [31:0]      ratio_square;
  logic [15:0]      phi_magnitude;
  logic [15:0]      square_input;
  logic [31:0]      square;
  logic [1:0]       words_back;

  logic             result_reading;
  logic [5:0]       sums_base;

  // sums read port bookkeeping
  logic [2:0]       sums_read_pending;
  logic [2:0]       sums_read_owner;
  logic [1:0]       sums_read_word [3];

  logic signed [27:0] sum_phi;
  logic [41:0]        sum_phi_square;
  logic [27:0]        sum_ratio;
  logic [43:0]        sum_ratio_square;
  logic [11:0]        sum_count;

  assign sums_base  = 6'(sums_slot) * 6'd3;
  assign sums_start = sums_state == SUMS_IDLE && sums_valid && !pending[sums_slot] && !result_reading;
  assign sums_taken = sums_state == SUMS_WRITE && sums_word == 2'd2;

  // one shared squarer, phi in the read cycle and the ratio after it
  assign phi_magnitude = sums_phi[15] ? 16'(-sums_phi) : sums_phi;
  assign square_input  = (sums_state == SUMS_READ && sums_word == 2'd0) ? phi_magnitude : sums_ratio;
  assign square        = square_input * square_input;

  // new sums, or the first record of the window
  always_comb begin
    sum_phi          = $signed(sums_words[0][27:0]);
    sum_ratio        = sums_words[0][55:28];
    sum_phi_square   = sums_words[1][41:0];
    sum_count        = sums_words[1][53:42];
    sum_ratio_square = sums_words[2][43:0];
    if (sums_fresh) begin
      sum_phi          = 28'($signed(sums_phi));
      sum_ratio        = 28'(sums_ratio);
      sum_phi_square   = 42'(phi_square);
      sum_ratio_square = 44'(ratio_square);
      sum_count        = 12'd1;
    end else if (sum_count != COUNT_MAX) begin
      sum_phi          = sum_phi + 28'($signed(sums_phi));
      sum_ratio        = sum_ratio + 28'(sums_ratio);
      sum_phi_square   = sum_phi_square + 42'(phi_square);
      sum_ratio_square = sum_ratio_square + 44'(ratio_square);
      sum_count        = sum_count + 12'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_state   <= SUMS_IDLE;
      sums_word    <= '0;
      sums_fresh   <= 1'b0;
      phi_square   <= '0;
      ratio_square <= '0;
      words_back   <= '0;
      l1_records   <= '0;
      for (int k = 0; k < 3; k++) begin
        sums_words[k] <= '0;
      end
    end else if (rx_reset) begin
      sums_state <= SUMS_IDLE;
      sums_word  <= '0;
      words_back <= '0;
      l1_records <= '0;
    end else begin
      case (sums_state)
        SUMS_IDLE: begin
          if (sums_start) begin
            sums_fresh <= window_start[sums_slot];
            sums_word  <= '0;
            words_back <= '0;
            sums_state <= SUMS_READ;
          end
        end
        SUMS_READ: begin
          if (sums_word == 2'd0) begin
            phi_square <= square[30:0];
          end else begin
            ratio_square <= square;
          end
          sums_word <= sums_word + 2'd1;
          if (sums_word == 2'd2) begin
            sums_state <= sums_fresh ? SUMS_ADD : SUMS_WAIT;
          end
        end
        SUMS_WAIT: begin
          if (words_back == 2'd3) begin
            sums_state <= SUMS_ADD;
          end
        end
        SUMS_ADD: begin
          sums_words[0] <= {8'd0, sum_ratio, sum_phi};
          sums_words[1] <= {10'd0, sum_count, sum_phi_square};
          sums_words[2] <= {20'd0, sum_ratio_square};
          sums_word     <= '0;
          sums_state    <= SUMS_WRITE;
          if (sums_slot == 5'd0 && l1_records != COUNT_MAX) begin
            l1_records <= l1_records + 12'd1;
          end
        end
        SUMS_WRITE: begin
          sums_word <= sums_word + 2'd1;
          if (sums_word == 2'd2) begin
            sums_state <= SUMS_IDLE;
          end
        end
        default: sums_state <= SUMS_IDLE;
      endcase

      // sums words come back three cycles after the read
      if (sums_read_pending[2] && !sums_read_owner[2]) begin
        sums_words[sums_read_word[2]] <= is_rdata;
        words_back <= words_back + 2'd1;
      end

      // the window end clears the counter
      if (window_apply) begin
        l1_records <= '0;
      end
    end
  end

  // Window end

  assign pps_absent    = pps_silence == PPS_TIMER_BITS'(PPS_TIMEOUT_CYCLES);
  assign timer_expired = window_timer == TIMER_BITS'(WINDOW_CYCLES);

  always_comb begin
    if (test_window_en) begin
      window_due = l1_records >= window_records;
    end else begin
      window_due = pps_count == 6'd60 || (pps_absent && timer_expired);
    end
  end

  // the window closes between records, so no record is split across two windows
  assign path_idle = queue_used == '0 && detrend_state == DETREND_IDLE && !ratio_held
                  && !sums_valid && sums_state == SUMS_IDLE;
  assign window_apply = window_due && path_idle && !pass_busy && !rx_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_count    <= '0;
      window_timer <= '0;
      pps_silence  <= '0;
    end else if (rx_reset) begin
      pps_count    <= '0;
      window_timer <= '0;
      pps_silence  <= '0;
    end else begin
      // hold both at zero in test-window mode, so a normal window counts from the moment it is left
      if (window_apply || test_window_en) begin
        pps_count    <= '0;
        window_timer <= '0;
      end else begin
        if (pps_edge && pps_count != 6'd60) begin
          pps_count <= pps_count + 6'd1;
        end
        if (!timer_expired) begin
          window_timer <= window_timer + 1'b1;
        end
      end
      if (pps_edge) begin
        pps_silence <= '0;
      end else if (!pps_absent) begin
        pps_silence <= pps_silence + 1'b1;
      end
    end
  end

  // per band-channel window flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_start <= '1;
      has_record   <= '0;
    end else if (rx_reset) begin
      window_start <= '1;
      has_record   <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (window_apply || enable_bits[s]) begin
          window_start[s] <= 1'b1;
          has_record[s]   <= 1'b0;
        end else if (sums_state == SUMS_ADD && 5'(s) == sums_slot) begin
          window_start[s] <= 1'b0;
          has_record[s]   <= 1'b1;
        end
      end
    end
  end

  // Result pass

  typedef enum logic [2:0] {
    RESULT_IDLE,
    RESULT_READ,
    RESULT_WAIT,
    RESULT_COMPUTE,
    RESULT_EMIT
  } result_state_t;

  result_state_t result_state;
  logic [1:0]    result_word;
  logic [1:0]    result_words_back;
  logic [1:0]    next_band;
  logic [2:0]    next_channel;
  logic [4:0]    next_slot;
  logic [4:0]    result_slot;
  logic          result_start;
  logic          compute_start;
  logic          compute_done;
  logic [15:0]   compute_s4;
  logic [15:0]   compute_sigma_phi;
  logic [11:0]   compute_count;

  // serve a band-channel whose record waits first, then the lowest pending one
  always_comb begin
    next_band    = '0;
    next_channel = '0;
    for (int b = NUM_BANDS - 1; b >= 0; b--) begin
      for (int c = NUM_CHANNELS - 1; c >= 0; c--) begin
        if (pending[b * NUM_CHANNELS + c]) begin
          next_band    = 2'(b);
          next_channel = 3'(c);
        end
      end
    end
    if (sums_valid && pending[sums_slot]) begin
      next_band    = sums_band;
      next_channel = sums_channel;
    end
  end

  assign next_slot      = slot_of(next_band, next_channel);
  assign result_reading = result_state == RESULT_READ;
  assign result_start   = result_state == RESULT_IDLE && pass_busy && pending != '0
                       && sums_state == SUMS_IDLE && !sums_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_state      <= RESULT_IDLE;
      result_word       <= '0;
      result_words_back <= '0;
      result_slot       <= '0;
      result_band       <= '0;
      result_channel    <= '0;
      result_valid      <= 1'b0;
      result_s4         <= '0;
      result_sigma_phi  <= '0;
      result_count      <= '0;
      window_done       <= 1'b0;
      window_count      <= '0;
      pass_busy         <= 1'b0;
      pending           <= '0;
      compute_start     <= 1'b0;
    end else if (rx_reset) begin
      result_state  <= RESULT_IDLE;
      result_valid  <= 1'b0;
      window_done   <= 1'b0;
      window_count  <= '0;
      pass_busy     <= 1'b0;
      pending       <= '0;
      compute_start <= 1'b0;
    end else begin
      result_valid  <= 1'b0;
      window_done   <= 1'b0;
      compute_start <= 1'b0;

      if (window_apply) begin
        pass_busy <= 1'b1;
        pending   <= has_record & ~enable_bits;
      end

      case (result_state)
        RESULT_IDLE: begin
          if (result_start) begin
            result_slot       <= next_slot;
            result_band       <= next_band;
            result_channel    <= next_channel;
            pending[next_slot] <= 1'b0;
            result_word       <= '0;
            result_words_back <= '0;
            result_state      <= RESULT_READ;
          end else if (pass_busy && pending == '0) begin
            pass_busy    <= 1'b0;
            window_done  <= 1'b1;
            window_count <= window_count + 16'd1;
          end
        end
        RESULT_READ: begin
          result_word <= result_word + 2'd1;
          if (result_word == 2'd2) begin
            result_state <= RESULT_WAIT;
          end
        end
        RESULT_WAIT: begin
          if (result_words_back == 2'd3) begin
            compute_start <= 1'b1;
            result_state  <= RESULT_COMPUTE;
          end
        end
        RESULT_COMPUTE: begin
          if (compute_done) begin
            result_s4        <= compute_s4;
            result_sigma_phi <= compute_sigma_phi;
            result_count     <= compute_count;
            result_state     <= RESULT_EMIT;
          end
        end
        RESULT_EMIT: begin
          result_valid <= 1'b1;
          result_state <= RESULT_IDLE;
        end
        default: result_state <= RESULT_IDLE;
      endcase

      if (sums_read_pending[2] && sums_read_owner[2]) begin
        result_words_back <= result_words_back + 2'd1;
      end
    end
  end

  smr_index_result u_result (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (rx_reset),
    .word_valid (sums_read_pending[2] && sums_read_owner[2]),
    .word_index (sums_read_word[2]),
    .word       (is_rdata[55:0]),
    .start      (compute_start),
    .done       (compute_done),
    .count      (compute_count),
    .s4         (compute_s4),
    .sigma_phi  (compute_sigma_phi)
  );

  // Sums port, shared by the sums stage and the result pass

  always_comb begin
    is_req   = 1'b0;
    is_we    = 1'b0;
    is_addr  = sums_base + 6'(sums_word);
    is_wdata = sums_words[sums_word];
    if (sums_state == SUMS_READ && !sums_fresh) begin
      is_req = 1'b1;
    end else if (sums_state == SUMS_WRITE) begin
      is_req = 1'b1;
      is_we  = 1'b1;
    end else if (result_state == RESULT_READ) begin
      is_req  = 1'b1;
      is_addr = 6'(result_slot) * 6'd3 + 6'(result_word);
    end
    if (rx_reset) begin
      is_req = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_read_pending <= '0;
      sums_read_owner   <= '0;
      for (int k = 0; k < 3; k++) begin
        sums_read_word[k] <= '0;
      end
    end else if (rx_reset) begin
      sums_read_pending <= '0;
    end else begin
      sums_read_pending <= {sums_read_pending[1:0], is_req && !is_we};
      sums_read_owner   <= {sums_read_owner[1:0], result_state == RESULT_READ};
      sums_read_word[0] <= result_state == RESULT_READ ? result_word : sums_word;
      sums_read_word[1] <= sums_read_word[0];
      sums_read_word[2] <= sums_read_word[1];
    end
  end

endmodule
