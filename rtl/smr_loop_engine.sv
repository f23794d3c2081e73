// Loop engine

module smr_loop_engine
  import smr_pkg::NUM_BANDS;
  import smr_pkg::BAND_L2;
  import smr_pkg::BAND_L5;
  import smr_pkg::DUMP_RECORD_BITS;
#(
  parameter int NUM_CHANNELS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rx_reset,
  input  logic        loop_open,
  input  logic        aiding_en,
  input  logic [31:0] if_word [NUM_BANDS],
  input  logic [31:0] loop_config0,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] loop_config1,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        test_window_en,
  input  logic [11:0] dump_samples,
  input  logic [7:0]  record_dumps,

  input  logic [NUM_CHANNELS-1:0]     dump_valid [NUM_BANDS],
  output logic                        dump_read [NUM_BANDS],
  output logic [2:0]                  dump_channel [NUM_BANDS],
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [DUMP_RECORD_BITS-1:0] dump_record [NUM_BANDS],
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [NUM_CHANNELS-1:0]     channel_enabled [NUM_BANDS],
  input  logic [NUM_CHANNELS-1:0]     enable_rise [NUM_BANDS],

  output logic        nco_we [NUM_BANDS],
  output logic [2:0]  nco_channel [NUM_BANDS],
  output logic        nco_carrier_we [NUM_BANDS],
  output logic [31:0] nco_carrier [NUM_BANDS],
  output logic        nco_code_we [NUM_BANDS],
  output logic [31:0] nco_code [NUM_BANDS],

  output logic        hist_req [NUM_BANDS],
  output logic        hist_we [NUM_BANDS],
  output logic [8:0]  hist_addr [NUM_BANDS],
  output logic [31:0] hist_wdata [NUM_BANDS],
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] hist_rdata [NUM_BANDS],
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        ls_req,
  output logic        ls_we,
  output logic [7:0]  ls_addr,
  output logic [63:0] ls_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] ls_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        report_valid,
  output logic [1:0]  report_band,
  output logic [2:0]  report_channel,
  output logic [15:0] report_prompt_i,
  output logic [15:0] report_prompt_q,

  output logic        record_valid,
  output logic [1:0]  record_band,
  output logic [2:0]  record_channel,
  output logic [31:0] record_phase,
  output logic [31:0] record_intensity,

  output logic [NUM_CHANNELS-1:0] lock_flags [NUM_BANDS],
  output logic [NUM_CHANNELS-1:0] fade_flags [NUM_BANDS],
  output logic [7:0]  fade_switch_last,
  output logic [7:0]  fade_switch_max
);

  localparam int N = NUM_CHANNELS;
  localparam int TOTAL = NUM_BANDS * N;
  localparam int INDEX_BITS = $clog2(TOTAL);
  localparam int LAST_STAGE = 20;

  // field positions of the dump record
  localparam int RECORD_CARRIER = 128;
  localparam int RECORD_EARLY_I = 80;
  localparam int RECORD_EARLY_Q = 64;
  localparam int RECORD_PROMPT_I = 48;
  localparam int RECORD_PROMPT_Q = 32;
  localparam int RECORD_LATE_I = 16;
  localparam int RECORD_LATE_Q = 0;

  // fixed-point tables
  function automatic logic [24:0] gain(input logic [1:0] step, input int term);
    logic [15:0] value;
    case (step)
      2'd0:    value = (term == 1) ? 16'd4014  : (term == 2) ? 16'd3002  : 16'd278;
      2'd1:    value = (term == 1) ? 16'd8028  : (term == 2) ? 16'd12006 : 16'd2226;
      default: value = (term == 1) ? 16'd14450 : (term == 2) ? 16'd38901 : 16'd12983;
    endcase
    return 25'(value);
  endfunction

  function automatic logic [24:0] carrier_ratio(input logic [1:0] faded, input logic [1:0] source);
    logic [24:0] value;
    case ({faded, source})
      {2'd1, 2'd0}: value = 25'd13073155;
      {2'd2, 2'd0}: value = 25'd12528441;
      {2'd0, 2'd1}: value = 25'd21530761;
      {2'd2, 2'd1}: value = 25'd16078165;
      {2'd0, 2'd2}: value = 25'd22466881;
      {2'd1, 2'd2}: value = 25'd17506660;
      default:      value = 25'd0;
    endcase
    return value;
  endfunction

  function automatic logic [24:0] code_ratio_aided(input logic [1:0] faded, input logic [1:0] source);
    logic [24:0] value;
    case ({faded, source})
      {2'd1, 2'd0}: value = 25'd10894;
      {2'd2, 2'd0}: value = 25'd108943;
      {2'd0, 2'd1}: value = 25'd13981;
      {2'd2, 2'd1}: value = 25'd139810;
      {2'd0, 2'd2}: value = 25'd14589;
      {2'd1, 2'd2}: value = 25'd14589;
      default:      value = 25'd0;
    endcase
    return value;
  endfunction

  function automatic logic [24:0] code_ratio_own(input logic [1:0] band);
    logic [24:0] value;
    case (band)
      2'd0:    value = 25'd10894;
      2'd1:    value = 25'd13981;
      default: value = 25'd145889;
    endcase
    return value;
  endfunction

  function automatic logic [31:0] nominal_code(input logic [1:0] band);
    return (band == 2'(BAND_L5)) ? 32'hA000_0000 : 32'h1000_0000;
  endfunction

  // magnitude of a signed value
  function automatic logic [20:0] magnitude(input logic signed [20:0] value);
    return value[20] ? 21'(-22'(value)) : 21'(value);
  endfunction

  // ratio product rounded to an integer word
  function automatic logic [31:0] rounded_word(input logic signed [51:23] product);
    return 32'($signed(product[51:24])) + 32'(product[23]);
  endfunction

  // state SRAM address of a word of a band-channel
  function automatic logic [7:0] state_address(input logic [INDEX_BITS-1:0] index, input logic [2:0] word);
    return 8'(index) * 8'd12 + 8'(word);
  endfunction

  // configuration fields
  logic [7:0] lock_np;
  logic [7:0] fade_enter_np;
  logic [7:0] fade_exit_np;
  logic [7:0] dll_gain;
  logic [7:0] step_medium_np;
  logic [7:0] step_wide_np;
  logic [3:0] l2_shift;
  logic [3:0] test_shift;

  assign lock_np = loop_config0[7:0];
  assign fade_enter_np = loop_config0[15:8];
  assign fade_exit_np = loop_config0[23:16];
  assign dll_gain = loop_config0[31:24];
  assign step_medium_np = loop_config1[7:0];
  assign step_wide_np = loop_config1[15:8];
  assign l2_shift = loop_config1[19:16];
  assign test_shift = loop_config1[23:20];

  // flatten the per-band vectors
  logic [TOTAL-1:0] pending;
  logic [TOTAL-1:0] enabled;
  logic [TOTAL-1:0] rising_enable;

  for (genvar b = 0; b < NUM_BANDS; b++) begin : g_flatten
    assign pending[b*N +: N] = dump_valid[b];
    assign enabled[b*N +: N] = channel_enabled[b];
    assign rising_enable[b*N +: N] = enable_rise[b];
  end

  // flags per band-channel
  logic [TOTAL-1:0] lock;
  logic [TOTAL-1:0] fade;
  logic [TOTAL-1:0] first_dump;
  logic [7:0]       strength [TOTAL];

  for (genvar b = 0; b < NUM_BANDS; b++) begin : g_flags_out
    assign lock_flags[b] = lock[b*N +: N];
    assign fade_flags[b] = fade[b*N +: N];
  end

  // aiding roles of every band-channel, from the flags left by earlier services
  logic [TOTAL-1:0] holds;
  logic [TOTAL-1:0] source;
  logic [TOTAL-1:0] aided;
  logic [TOTAL-1:0] follower;

  always_comb begin
    holds = lock & ~fade;
    for (int c = 0; c < N; c++) begin
      logic index_aids;
      index_aids = 1'b0;
      for (int b = 0; b < NUM_BANDS; b++) begin
        logic other_faded;
        logic other_holds;
        source[b*N + c] = holds[b*N + c];
        other_faded = 1'b0;
        other_holds = 1'b0;
        for (int o = 0; o < NUM_BANDS; o++) begin
          if (o != b) begin
            if (holds[o*N + c] && (strength[o*N + c] > strength[b*N + c]
                                   || (strength[o*N + c] == strength[b*N + c] && o < b))) begin
              source[b*N + c] = 1'b0;
            end
            other_faded = other_faded || fade[o*N + c];
            other_holds = other_holds || holds[o*N + c];
          end
        end
        aided[b*N + c] = aiding_en && fade[b*N + c] && other_holds;
        index_aids = index_aids || (source[b*N + c] && other_faded);
      end
      for (int b = 0; b < NUM_BANDS; b++) begin
        follower[b*N + c] = aiding_en && !loop_open && index_aids && !source[b*N + c];
      end
    end
  end

  // service stage bits, bit k set in the k-th cycle after a start
  logic [LAST_STAGE:1]   stage;
  logic [3:0]            hold;
  logic [INDEX_BITS-1:0] pointer;

  // cycles each dump has been pending, saturating
  logic [TOTAL-1:0] pending_before;
  logic [TOTAL-1:0] rising_dump;
  logic [7:0]       age [TOTAL];

  assign rising_dump = pending & ~pending_before;

  // A faded band waits behind a pending band that is not faded. Every dump
  // but the source's on a channel index with aiding is held for 128 cycles,
  // so a source dump that rises a few samples later is still served first.
  logic [TOTAL-1:0] blocked;
  logic [TOTAL-1:0] held;
  logic [TOTAL-1:0] eligible;

  always_comb begin
    for (int i = 0; i < TOTAL; i++) begin
      blocked[i] = 1'b0;
      for (int other = 0; other < NUM_BANDS; other++) begin
        if (other != i / N && pending[other*N + i % N] && !fade[other*N + i % N]) begin
          blocked[i] = fade[i];
        end
      end
      held[i] = follower[i] && (rising_dump[i] || !age[i][7]);
    end
    eligible = pending & ~blocked & ~held;
  end

  // round-robin choice after the pointer
  logic                  start;
  logic [INDEX_BITS-1:0] chosen_index;
  logic [1:0]            chosen_band;
  logic [2:0]            chosen_channel;
  logic [TOTAL-1:0]      eligible_after;

  always_comb begin
    for (int i = 0; i < TOTAL; i++) begin
      eligible_after[i] = eligible[i] && (INDEX_BITS'(i) > pointer);
    end
    chosen_index = '0;
    chosen_band = '0;
    chosen_channel = '0;
    for (int i = TOTAL - 1; i >= 0; i--) begin
      if (eligible[i] && eligible_after == '0) begin
        chosen_index = INDEX_BITS'(i);
        chosen_band = 2'(i / N);
        chosen_channel = 3'(i % N);
      end
    end
    for (int i = TOTAL - 1; i >= 0; i--) begin
      if (eligible_after[i]) begin
        chosen_index = INDEX_BITS'(i);
        chosen_band = 2'(i / N);
        chosen_channel = 3'(i % N);
      end
    end
    start = !rx_reset && (hold == 4'd0) && (eligible != '0);
  end

  // cycles the chosen dump has waited
  logic [7:0] waited;

  always_comb begin
    waited = '0;
    for (int i = 0; i < TOTAL; i++) begin
      if (chosen_index == INDEX_BITS'(i) && !rising_dump[i]) begin
        waited = age[i];
      end
    end
  end

  // service context (cycles 1 to 16)
  logic [1:0]            context_band;
  logic [2:0]            context_channel;
  logic [INDEX_BITS-1:0] context_index;
  logic                  context_first;
  logic [7:0]            context_waited;

  // NCO write context (cycles 13 to 20)
  logic [1:0] late_band;
  logic [2:0] late_channel;
  logic [7:0] late_waited;
  logic       late_write_own;
  logic       late_aid_first;
  logic       late_aid_second;
  logic [1:0] late_aid_first_band;
  logic [1:0] late_aid_second_band;

  // arbitration and control state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
      hold <= '0;
      pointer <= INDEX_BITS'(TOTAL - 1);
      pending_before <= '0;
      for (int b = 0; b < NUM_BANDS; b++) begin
        dump_read[b] <= 1'b0;
        dump_channel[b] <= '0;
      end
    end else if (rx_reset) begin
      stage <= '0;
      hold <= '0;
      pointer <= INDEX_BITS'(TOTAL - 1);
      pending_before <= '0;
      for (int b = 0; b < NUM_BANDS; b++) begin
        dump_read[b] <= 1'b0;
      end
    end else begin
      stage <= {stage[LAST_STAGE-1:1], start};
      pending_before <= pending;
      if (start) begin
        hold <= 4'd15;
        pointer <= chosen_index;
      end else if (hold != 4'd0) begin
        hold <= hold - 4'd1;
      end
      for (int b = 0; b < NUM_BANDS; b++) begin
        dump_read[b] <= start && (chosen_band == 2'(b));
        if (start && chosen_band == 2'(b)) begin
          dump_channel[b] <= chosen_channel;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < TOTAL; i++) begin
      if (rising_dump[i]) begin
        age[i] <= 8'd1;
      end else if (age[i] != 8'd255) begin
        age[i] <= age[i] + 8'd1;
      end
    end
    if (start) begin
      context_band <= chosen_band;
      context_channel <= chosen_channel;
      context_index <= chosen_index;
      context_first <= first_dump[chosen_index] || rising_enable[chosen_index];
      context_waited <= waited;
    end
  end

  // dump capture (cycle 2)
  logic [31:0]        carrier_in_use;
  logic signed [15:0] early_i;
  logic signed [15:0] early_q;
  logic signed [15:0] prompt_i;
  logic signed [15:0] prompt_q;
  logic signed [15:0] late_i;
  logic signed [15:0] late_q;

  always_ff @(posedge clk) begin
    if (stage[2]) begin
      carrier_in_use <= dump_record[context_band][RECORD_CARRIER +: 32];
      early_i <= dump_record[context_band][RECORD_EARLY_I +: 16];
      early_q <= dump_record[context_band][RECORD_EARLY_Q +: 16];
      prompt_i <= dump_record[context_band][RECORD_PROMPT_I +: 16];
      prompt_q <= dump_record[context_band][RECORD_PROMPT_Q +: 16];
      late_i <= dump_record[context_band][RECORD_LATE_I +: 16];
      late_q <= dump_record[context_band][RECORD_LATE_Q +: 16];
    end
  end

  // phase error (cycles 3 to 9)
  logic signed [17:0] phase_error;

  smr_cordic_atan u_cordic (
    .clk   (clk),
    .start (stage[3]),
    .in_i  (prompt_i),
    .in_q  (prompt_q),
    .angle (phase_error)
  );

  // envelopes of early and late (cycle 3)
  function automatic logic [16:0] envelope(input logic signed [15:0] in_i, input logic signed [15:0] in_q);
    logic [16:0] magnitude_i;
    logic [16:0] magnitude_q;
    logic [16:0] high;
    logic [16:0] low;
    magnitude_i = in_i[15] ? 17'(-18'(in_i)) : 17'(in_i);
    magnitude_q = in_q[15] ? 17'(-18'(in_q)) : 17'(in_q);
    high = (magnitude_i > magnitude_q) ? magnitude_i : magnitude_q;
    low = (magnitude_i > magnitude_q) ? magnitude_q : magnitude_i;
    return high + (low >> 2) + (low >> 3);
  endfunction

  logic [16:0] early_envelope;
  logic [16:0] late_envelope;

  always_ff @(posedge clk) begin
    if (stage[3]) begin
      early_envelope <= envelope(early_i, early_q);
      late_envelope <= envelope(late_i, late_q);
    end
  end

  // code discriminator operands (cycle 4)
  logic [16:0] envelope_difference;
  logic [17:0] envelope_sum;
  logic [17:0] code_denominator;
  logic        code_negative;
  logic        code_full;

  always_comb begin
    envelope_sum = 18'(early_envelope) + 18'(late_envelope);
    envelope_difference = (early_envelope >= late_envelope) ? early_envelope - late_envelope
                                                            : late_envelope - early_envelope;
  end

  always_ff @(posedge clk) begin
    if (stage[4]) begin
      code_negative <= early_envelope < late_envelope;
      code_full <= (envelope_sum != 18'd0) && (18'(envelope_difference) == envelope_sum);
      code_denominator <= (envelope_sum == 18'd0) ? 18'd1 : envelope_sum;
    end
  end

  // state words and sums
  logic signed [20:0] sum_i_next;
  logic signed [20:0] sum_q_next;
  logic               block_end;
  logic [4:0]         block_count_next;
  logic [1:0]         state_step;
  logic [5:0]         state_epoch;
  logic               state_seeded;
  logic [40:0]        power;
  logic [35:0]        sum_power;
  logic               record_now;
  logic               seed;
  logic               write_own;
  logic               seeded_next;
  logic [55:0]        velocity;
  logic [31:0]        doppler_word;
  logic signed [24:0] dll_correction;
  logic [53:0]        phase;
  logic [31:0]        intensity;

  // shared divider, code error in cycles 5 to 8 and power ratio in 11 to 14
  logic        wideband_zero;
  logic        divider_load;
  logic [43:0] dividend;
  logic [7:0]  quotient;
  logic [40:0] narrowband;
  logic signed [55:0] scaled;

  always_comb begin
    narrowband = power + scaled[40:0];
    wideband_zero = sum_power == 36'd0;
    divider_load = stage[4] || stage[10];
    if (stage[4]) begin
      dividend = (18'(envelope_difference) == envelope_sum) ? 44'd0 : {19'd0, envelope_difference, 8'd0};
    end else begin
      dividend = wideband_zero ? 44'd0 : {narrowband[40:0], 3'd0};
    end
  end

  smr_loop_divider u_divider (
    .clk      (clk),
    .load     (divider_load),
    .dividend (dividend),
    .step     (|stage[8:5] || |stage[14:11]),
    .divisor  ((|stage[14:11]) ? (wideband_zero ? 36'd1 : sum_power) : 36'(code_denominator)),
    .quotient (quotient)
  );

  // gain shift of the service's band
  logic [3:0] gain_shift;

  always_comb begin
    if (test_window_en) begin
      gain_shift = test_shift;
    end else if (context_band == 2'(BAND_L2)) begin
      gain_shift = l2_shift;
    end else begin
      gain_shift = 4'd8;
    end
  end

  // samples a dump covers, for the record phase
  logic [18:0] samples;

  always_comb begin
    if (test_window_en) begin
      samples = 19'(dump_samples);
    end else if (context_band == 2'(BAND_L2)) begin
      samples = 19'd327360;
    end else begin
      samples = 19'd16368;
    end
  end

  // Doppler of the word in use, and of the new word from the proportional term
  logic [31:0]        doppler_in_use;
  logic [31:0]        doppler_new;
  logic [31:0]        doppler_now;
  logic signed [25:0] doppler_saturated;

  always_comb begin
    doppler_in_use = carrier_in_use - if_word[context_band];
    doppler_new = 32'((velocity - {if_word[context_band], 24'd0} + (scaled <<< 8)) >> 24);
    doppler_now = stage[13] ? doppler_new : doppler_word;
    if ($signed(doppler_now) > 32'sd33554431) begin
      doppler_saturated = 26'sd33554431;
    end else if ($signed(doppler_now) < -32'sd33554432) begin
      doppler_saturated = -26'sd33554432;
    end else begin
      doppler_saturated = 26'(doppler_now);
    end
  end

  // multiplier operands by stage, product three cycles later
  logic signed [25:0] multiply_a;
  logic [24:0]        multiply_b;
  logic [3:0]         multiply_shift;

  always_comb begin
    multiply_a = '0;
    multiply_b = '0;
    multiply_shift = 4'd8;
    case (1'b1)
      stage[3]: begin
        multiply_a = 26'(magnitude(21'(prompt_i)));
        multiply_b = 25'(magnitude(21'(prompt_i)));
      end
      stage[4]: begin
        multiply_a = 26'(magnitude(21'(prompt_q)));
        multiply_b = 25'(magnitude(21'(prompt_q)));
      end
      stage[5]: begin
        multiply_a = 26'(doppler_in_use[15:0]);
        multiply_b = 25'(samples);
      end
      stage[6]: begin
        multiply_a = 26'(magnitude(sum_i_next));
        multiply_b = 25'(magnitude(sum_i_next));
      end
      stage[7]: begin
        multiply_a = 26'(magnitude(sum_q_next));
        multiply_b = 25'(magnitude(sum_q_next));
      end
      stage[8]: begin
        multiply_a = 26'($signed(doppler_in_use[31:16]));
        multiply_b = 25'(samples);
      end
      stage[9]: begin
        multiply_a = code_negative ? -26'({code_full, quotient}) : 26'({code_full, quotient});
        multiply_b = 25'(dll_gain);
        multiply_shift = gain_shift;
      end
      stage[10]: begin
        multiply_a = 26'(phase_error);
        multiply_b = gain(state_step, 1);
        multiply_shift = gain_shift;
      end
      stage[11]: begin
        multiply_a = 26'(phase_error);
        multiply_b = gain(state_step, 3);
        multiply_shift = gain_shift;
      end
      stage[12]: begin
        multiply_a = 26'(phase_error);
        multiply_b = gain(state_step, 2);
        multiply_shift = gain_shift;
      end
      stage[13]: begin
        multiply_a = doppler_saturated;
        multiply_b = carrier_ratio(late_aid_first_band, late_band);
      end
      stage[14]: begin
        multiply_a = doppler_saturated;
        multiply_b = carrier_ratio(late_aid_second_band, late_band);
      end
      stage[15]: begin
        multiply_a = doppler_saturated;
        multiply_b = code_ratio_own(late_band);
      end
      stage[16]: begin
        multiply_a = doppler_saturated;
        multiply_b = code_ratio_aided(late_aid_first_band, late_band);
      end
      stage[17]: begin
        multiply_a = doppler_saturated;
        multiply_b = code_ratio_aided(late_aid_second_band, late_band);
      end
      default: begin
      end
    endcase
  end

  smr_loop_multiplier u_multiplier (
    .clk       (clk),
    .operand_a (multiply_a),
    .operand_b (multiply_b),
    .shift     (multiply_shift),
    .scaled    (scaled)
  );

  // mode of the service
  logic aided_mode;
  logic aid_source;

  always_comb begin
    aided_mode = aided[context_index];
    aid_source = source[context_index] && aiding_en && !loop_open;
  end

  // faded bands to aid, lowest band first
  logic       aid_first;
  logic       aid_second;
  logic [1:0] aid_first_band;
  logic [1:0] aid_second_band;

  always_comb begin
    aid_first = 1'b0;
    aid_second = 1'b0;
    aid_first_band = '0;
    aid_second_band = '0;
    for (int other = NUM_BANDS - 1; other >= 0; other--) begin
      if (2'(other) != context_band && fade[other*N + int'(context_channel)]) begin
        aid_second = aid_first;
        aid_second_band = aid_first_band;
        aid_first = aid_source;
        aid_first_band = 2'(other);
      end
    end
  end

  // read data of the state words, zero on a first dump
  logic [55:0] state_word;
  logic [47:0] rate;

  always_comb begin
    state_word = context_first ? 56'd0 : ls_rdata[55:0];
    rate = seed ? 48'd0 : ls_rdata[47:0];
  end

  // word 1 as read in cycle 9, also written back in cycle 10
  logic [35:0] sum_power_new;
  logic [7:0]  record_count_new;
  logic        record_now_new;

  always_comb begin
    sum_power_new = state_word[35:0] + 36'(power);
    record_count_new = state_word[43:36] + 8'd1;
    if (test_window_en) begin
      record_now_new = 9'(state_word[43:36]) + 9'd1 >= 9'(record_dumps);
    end else if (context_band == 2'(BAND_L2)) begin
      record_now_new = 1'b1;
    end else begin
      record_now_new = 9'(state_word[43:36]) + 9'd1 >= 9'd20;
    end
  end

  // datapath by stage
  always_ff @(posedge clk) begin
    // word 0: block sums, counts, step, epoch (cycle 5)
    if (stage[5]) begin
      sum_i_next <= $signed(state_word[20:0]) + 21'(prompt_i);
      sum_q_next <= $signed(state_word[41:21]) + 21'(prompt_q);
      block_end <= state_word[46:42] == 5'd19;
      block_count_next <= (state_word[46:42] == 5'd19) ? 5'd0 : state_word[46:42] + 5'd1;
      state_step <= context_first ? 2'd2 : state_word[48:47];
      state_epoch <= state_word[54:49];
      state_seeded <= state_word[55];
    end

    // word 2: velocity, seeded from the word in use (cycle 6)
    if (stage[6]) begin
      seed <= context_first || state_seeded || loop_open || aided_mode;
      write_own <= !loop_open && !aided_mode;
      seeded_next <= loop_open || aided_mode;
      if (context_first || state_seeded || loop_open || aided_mode) begin
        velocity <= {carrier_in_use, 24'd0};
      end else begin
        velocity <= ls_rdata[55:0];
      end
    end

    // dump power, then the first narrowband term
    if (stage[6] || stage[9]) begin
      power <= scaled[40:0];
    end
    if (stage[7]) begin
      power <= power + scaled[40:0];
    end

    // word 4: phase accumulator, plus the Doppler times samples in two halves
    if (stage[7]) begin
      phase <= state_word[53:0];
    end
    if (stage[8]) begin
      phase <= phase + scaled[53:0];
    end
    if (stage[11]) begin
      phase <= phase + {scaled[37:0], 16'd0};
    end

    // word 5: intensity (cycle 8)
    if (stage[8]) begin
      if (33'(state_word[31:0]) + 33'(power[31:6]) > 33'hFFFF_FFFF) begin
        intensity <= 32'hFFFF_FFFF;
      end else begin
        intensity <= state_word[31:0] + 32'(power[31:6]);
      end
    end

    // word 1: power sum and record count (cycle 9)
    if (stage[9]) begin
      sum_power <= sum_power_new;
      record_now <= record_now_new;
    end

    if (stage[12]) begin
      dll_correction <= 25'(scaled >>> 2);
      record_phase <= phase[53:22] + 32'(phase_error >>> 6);
    end

    // proportional term gives the new carrier word, as Doppler (cycle 13)
    if (stage[13]) begin
      doppler_word <= doppler_new;
    end

    // rate term into the velocity (cycle 14)
    if (stage[14]) begin
      velocity <= velocity + 56'($signed(rate) >>> 4);
    end
  end

  // state of the NCO writes, copied before this service's own flags commit
  always_ff @(posedge clk) begin
    if (stage[12]) begin
      late_band <= context_band;
      late_channel <= context_channel;
      late_waited <= context_waited;
      late_write_own <= write_own;
      late_aid_first <= aid_first;
      late_aid_second <= aid_second;
      late_aid_first_band <= aid_first_band;
      late_aid_second_band <= aid_second_band;
    end
  end

  // flag updates (cycle 15)
  logic commit;

  assign commit = stage[15] && block_end && !first_dump[context_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock <= '0;
      fade <= '0;
      first_dump <= '1;
      for (int i = 0; i < TOTAL; i++) begin
        strength[i] <= '0;
      end
    end else if (rx_reset) begin
      lock <= '0;
      fade <= '0;
      first_dump <= '1;
      for (int i = 0; i < TOTAL; i++) begin
        strength[i] <= '0;
      end
    end else begin
      for (int i = 0; i < TOTAL; i++) begin
        if (rising_enable[i]) begin
          first_dump[i] <= 1'b1;
        end else if (start && chosen_index == INDEX_BITS'(i)) begin
          first_dump[i] <= 1'b0;
        end

        if (rising_enable[i] || !enabled[i]) begin
          lock[i] <= 1'b0;
          fade[i] <= 1'b0;
          strength[i] <= '0;
        end else if (commit && context_index == INDEX_BITS'(i)) begin
          lock[i] <= quotient >= lock_np;
          fade[i] <= fade[i] ? (quotient < fade_exit_np) : (quotient < fade_enter_np);
          strength[i] <= quotient;
        end
      end
    end
  end

  // bandwidth step for the next dump
  logic [1:0] step_next;

  always_comb begin
    if (!block_end) begin
      step_next = state_step;
    end else if (quotient >= step_wide_np) begin
      step_next = 2'd2;
    end else if (quotient >= step_medium_np) begin
      step_next = 2'd1;
    end else begin
      step_next = 2'd0;
    end
  end

  // report, history and record take the held dump and context
  assign report_band = context_band;
  assign report_channel = context_channel;
  assign report_prompt_i = prompt_i;
  assign report_prompt_q = prompt_q;
  assign record_band = context_band;
  assign record_channel = context_channel;
  assign record_intensity = intensity;

  for (genvar b = 0; b < NUM_BANDS; b++) begin : g_history
    assign hist_addr[b] = {context_channel, state_epoch};
    assign hist_wdata[b] = {prompt_i, prompt_q};
  end

  // state SRAM requests, history, report and record strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ls_req <= 1'b0;
      ls_we <= 1'b0;
      ls_addr <= '0;
      ls_wdata <= '0;
      report_valid <= 1'b0;
      record_valid <= 1'b0;
      for (int b = 0; b < NUM_BANDS; b++) begin
        hist_req[b] <= 1'b0;
        hist_we[b] <= 1'b0;
      end
    end else if (rx_reset) begin
      ls_req <= 1'b0;
      ls_we <= 1'b0;
      report_valid <= 1'b0;
      record_valid <= 1'b0;
      for (int b = 0; b < NUM_BANDS; b++) begin
        hist_req[b] <= 1'b0;
        hist_we[b] <= 1'b0;
      end
    end else begin
      ls_req <= 1'b0;
      ls_we <= 1'b0;

      // read words 0, 2, 4, 5 and 1 in cycles 2 to 6, word 3 in cycle 11
      if (stage[1] || stage[2] || stage[3] || stage[4] || stage[5] || stage[10]) begin
        ls_req <= 1'b1;
      end
      if (stage[1]) begin
        ls_addr <= state_address(context_index, 3'd0);
      end
      if (stage[2]) begin
        ls_addr <= state_address(context_index, 3'd2);
      end
      if (stage[3]) begin
        ls_addr <= state_address(context_index, 3'd4);
      end
      if (stage[4]) begin
        ls_addr <= state_address(context_index, 3'd5);
      end
      if (stage[5]) begin
        ls_addr <= state_address(context_index, 3'd1);
      end
      if (stage[10]) begin
        ls_addr <= state_address(context_index, 3'd3);
      end

      // write back words 1, 5, 4, 3, 2 and 0 in cycles 10, 12, 13, 15, 16 and 17
      if (stage[9]) begin
        ls_req <= 1'b1;
        ls_we <= 1'b1;
        ls_addr <= state_address(context_index, 3'd1);
        ls_wdata <= {20'd0, record_now_new ? 8'd0 : record_count_new, block_end ? 36'd0 : sum_power_new};
      end
      if (stage[11]) begin
        ls_req <= 1'b1;
        ls_we <= 1'b1;
        ls_addr <= state_address(context_index, 3'd5);
        ls_wdata <= {32'd0, record_now ? 32'd0 : intensity};
      end
      if (stage[12]) begin
        ls_req <= 1'b1;
        ls_we <= 1'b1;
        ls_addr <= state_address(context_index, 3'd4);
        ls_wdata <= {10'd0, phase};
      end
      if (stage[14]) begin
        ls_req <= 1'b1;
        ls_we <= 1'b1;
        ls_addr <= state_address(context_index, 3'd3);
        ls_wdata <= {16'd0, write_own ? rate + 48'(scaled) : 48'd0};
      end
      if (stage[15]) begin
        ls_req <= 1'b1;
        ls_we <= 1'b1;
        ls_addr <= state_address(context_index, 3'd2);
        ls_wdata <= {8'd0, write_own ? velocity + 56'(scaled) : velocity};
      end
      if (stage[16]) begin
        ls_req <= 1'b1;
        ls_we <= 1'b1;
        ls_addr <= state_address(context_index, 3'd0);
        ls_wdata <= {8'd0, seeded_next, state_epoch + 6'd1, step_next, block_count_next,
                     block_end ? 21'd0 : sum_q_next, block_end ? 21'd0 : sum_i_next};
      end

      // report in cycle 4, history write in cycle 6, record in cycle 13
      report_valid <= stage[3];
      for (int b = 0; b < NUM_BANDS; b++) begin
        hist_req[b] <= stage[5] && context_band == 2'(b);
        hist_we[b] <= stage[5] && context_band == 2'(b);
      end
      record_valid <= stage[12] && record_now;
    end
  end

  // NCO words, first register (cycles 16 to 20), one band at a time
  logic        write_valid;
  logic [1:0]  write_band;
  logic [2:0]  write_channel;
  logic        write_carrier_valid;
  logic [31:0] write_carrier;
  logic        write_code_valid;
  logic [31:0] write_code;
  logic        aided_carrier_write;
  logic [8:0]  switch_cycles;

  // band written in each cycle
  logic [1:0]  target_band;
  logic        target_valid;
  logic [31:0] ratio_word;

  always_comb begin
    target_band = late_band;
    target_valid = 1'b0;
    if (stage[16] || stage[19]) begin
      target_band = late_aid_first_band;
      target_valid = late_aid_first;
    end
    if (stage[17] || stage[20]) begin
      target_band = late_aid_second_band;
      target_valid = late_aid_second;
    end
    if (stage[18]) begin
      target_valid = late_write_own;
    end
    ratio_word = rounded_word(scaled[51:23]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_band <= '0;
      write_channel <= '0;
      write_carrier_valid <= 1'b0;
      write_carrier <= '0;
      write_code_valid <= 1'b0;
      write_code <= '0;
      aided_carrier_write <= 1'b0;
      switch_cycles <= '0;
    end else if (rx_reset) begin
      write_valid <= 1'b0;
      aided_carrier_write <= 1'b0;
    end else begin
      write_valid <= target_valid && (|stage[20:16]);
      write_band <= target_band;
      write_channel <= late_channel;
      write_carrier_valid <= stage[16] || stage[17] || stage[18];
      write_code_valid <= stage[18] || stage[19] || stage[20];
      write_carrier <= if_word[target_band] + (stage[18] ? doppler_word : ratio_word);
      write_code <= nominal_code(target_band) + ratio_word + (stage[18] ? 32'(dll_correction) : 32'd0);

      // fade switch of this aided carrier word, counted to the port cycle
      aided_carrier_write <= target_valid && (stage[16] || stage[17]);
      switch_cycles <= 9'(late_waited) + (stage[17] ? 9'd19 : 9'd18);
    end
  end

  // NCO port, second register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < NUM_BANDS; b++) begin
        nco_we[b] <= 1'b0;
        nco_channel[b] <= '0;
        nco_carrier_we[b] <= 1'b0;
        nco_carrier[b] <= '0;
        nco_code_we[b] <= 1'b0;
        nco_code[b] <= '0;
      end
      fade_switch_last <= '0;
      fade_switch_max <= '0;
    end else if (rx_reset) begin
      for (int b = 0; b < NUM_BANDS; b++) begin
        nco_we[b] <= 1'b0;
        nco_carrier_we[b] <= 1'b0;
        nco_code_we[b] <= 1'b0;
      end
      fade_switch_last <= '0;
      fade_switch_max <= '0;
    end else begin
      for (int b = 0; b < NUM_BANDS; b++) begin
        nco_we[b] <= write_valid && write_band == 2'(b);
        nco_channel[b] <= write_channel;
        nco_carrier_we[b] <= write_valid && write_band == 2'(b) && write_carrier_valid;
        nco_carrier[b] <= write_carrier;
        nco_code_we[b] <= write_valid && write_band == 2'(b) && write_code_valid;
        nco_code[b] <= write_code;
      end
      if (aided_carrier_write) begin
        fade_switch_last <= (switch_cycles > 9'd255) ? 8'd255 : switch_cycles[7:0];
        if (switch_cycles > 9'(fade_switch_max)) begin
          fade_switch_max <= (switch_cycles > 9'd255) ? 8'd255 : switch_cycles[7:0];
        end
      end
    end
  end

endmodule
