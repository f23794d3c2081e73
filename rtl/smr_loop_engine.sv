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
  input  logic [7:0]  record_dumps,

  input  logic [NUM_CHANNELS-1:0]     dump_valid [NUM_BANDS],
  output logic                        dump_read [NUM_BANDS],
  output logic [2:0]                  dump_channel [NUM_BANDS],
  input  logic [DUMP_RECORD_BITS-1:0] dump_record [NUM_BANDS],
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
  localparam int LAST_STAGE = 19;

  // field positions of the dump record
  localparam int RECORD_CARRIER = 128;
  localparam int RECORD_EARLY_I = 80;
  localparam int RECORD_EARLY_Q = 64;
  localparam int RECORD_PROMPT_I = 48;
  localparam int RECORD_PROMPT_Q = 32;
  localparam int RECORD_LATE_I = 16;
  localparam int RECORD_LATE_Q = 0;

  // fixed-point tables
  function automatic logic [15:0] gain(input logic [1:0] step, input int term);
    logic [15:0] value;
    case (step)
      2'd0:    value = (term == 1) ? 16'd4014  : (term == 2) ? 16'd3002  : 16'd278;
      2'd1:    value = (term == 1) ? 16'd8028  : (term == 2) ? 16'd12006 : 16'd2226;
      default: value = (term == 1) ? 16'd14450 : (term == 2) ? 16'd38901 : 16'd12983;
    endcase
    return value;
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

  // product times 2^(8 - shift), floored
  function automatic logic signed [59:0] scale_product(input logic signed [51:0] product,
                                                        input logic [3:0] shift);
    logic signed [59:0] widened;
    widened = 60'(product) <<< 8;
    return widened >>> shift;
  endfunction

  // ratio product rounded to an integer word
  function automatic logic [31:0] rounded_word(input logic signed [51:23] product);
    return 32'($signed(product[51:24])) + 32'(product[23]);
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

  // service stage bits, bit k set in the k-th cycle after a start
  logic [LAST_STAGE:1] stage;
  logic [3:0]          hold;
  logic [INDEX_BITS-1:0] pointer;

  // dump_valid rise times for the fade switch
  logic [9:0]       cycle_count;
  logic [TOTAL-1:0] pending_before;
  logic [9:0]       rise_time [TOTAL];
  logic [TOTAL-1:0] rising_dump;

  assign rising_dump = pending & ~pending_before;

  // hold back a faded band behind a pending dump of a band that is not faded
  logic [TOTAL-1:0] blocked;
  logic [TOTAL-1:0] eligible;

  always_comb begin
    for (int i = 0; i < TOTAL; i++) begin
      blocked[i] = 1'b0;
      for (int other = 0; other < NUM_BANDS; other++) begin
        if (other != i / N && pending[other*N + i % N] && !fade[other*N + i % N]) begin
          blocked[i] = fade[i];
        end
      end
    end
    eligible = pending & ~blocked;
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
  logic [9:0] waited_full;
  logic [7:0] waited;

  always_comb begin
    waited_full = rising_dump[chosen_index] ? 10'd0 : cycle_count - rise_time[chosen_index];
    waited = (waited_full > 10'd255) ? 8'd255 : waited_full[7:0];
  end

  // service context, first half (cycles 1 to 16)
  logic [1:0]            context_band;
  logic [2:0]            context_channel;
  logic [INDEX_BITS-1:0] context_index;
  logic                  context_first;
  logic [7:0]            context_waited;

  // service context, second half (cycles 12 to 21)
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
      cycle_count <= '0;
      pending_before <= '0;
      for (int b = 0; b < NUM_BANDS; b++) begin
        dump_read[b] <= 1'b0;
        dump_channel[b] <= '0;
      end
    end else if (rx_reset) begin
      stage <= '0;
      hold <= '0;
      pointer <= INDEX_BITS'(TOTAL - 1);
      cycle_count <= '0;
      pending_before <= '0;
      for (int b = 0; b < NUM_BANDS; b++) begin
        dump_read[b] <= 1'b0;
      end
    end else begin
      stage <= {stage[LAST_STAGE-1:1], start};
      cycle_count <= cycle_count + 10'd1;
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
        rise_time[i] <= cycle_count;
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

  // flags of the service's channel index on each band
  logic [NUM_BANDS-1:0] index_lock;
  logic [NUM_BANDS-1:0] index_fade;
  logic [7:0]           index_strength [NUM_BANDS];
  logic [NUM_BANDS-1:0] index_holds;

  always_comb begin
    for (int b = 0; b < NUM_BANDS; b++) begin
      index_lock[b] = 1'b0;
      index_fade[b] = 1'b0;
      index_strength[b] = '0;
      for (int c = 0; c < N; c++) begin
        if (context_channel == 3'(c)) begin
          index_lock[b] = lock[b*N + c];
          index_fade[b] = fade[b*N + c];
          index_strength[b] = strength[b*N + c];
        end
      end
      index_holds[b] = index_lock[b] && !index_fade[b];
    end
  end

  // state SRAM address of a word of the service's band-channel
  function automatic logic [7:0] state_address(input logic [INDEX_BITS-1:0] index, input logic [2:0] word);
    return 8'(index) * 8'd12 + 8'(word);
  endfunction

  // dump capture (cycle 2)
  logic [31:0]        carrier_in_use;
  logic signed [15:0] early_i;
  logic signed [15:0] early_q;
  logic signed [15:0] prompt_i;
  logic signed [15:0] prompt_q;
  logic signed [15:0] late_i;
  logic signed [15:0] late_q;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [DUMP_RECORD_BITS-1:0] record_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign record_in = dump_record[context_band];

  always_ff @(posedge clk) begin
    if (stage[2]) begin
      carrier_in_use <= record_in[RECORD_CARRIER +: 32];
      early_i <= record_in[RECORD_EARLY_I +: 16];
      early_q <= record_in[RECORD_EARLY_Q +: 16];
      prompt_i <= record_in[RECORD_PROMPT_I +: 16];
      prompt_q <= record_in[RECORD_PROMPT_Q +: 16];
      late_i <= record_in[RECORD_LATE_I +: 16];
      late_q <= record_in[RECORD_LATE_Q +: 16];
    end
  end

  // phase error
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
  logic [16:0] code_numerator;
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
      code_numerator <= (18'(envelope_difference) == envelope_sum) ? 17'd0 : envelope_difference;
      code_denominator <= (envelope_sum == 18'd0) ? 18'd1 : envelope_sum;
    end
  end

  // code discriminator quotient (cycles 5 to 8)
  logic [7:0] code_quotient;

  smr_loop_divider #(
    .WIDTH (26)
  ) u_code_divider (
    .clk      (clk),
    .load     (stage[5]),
    .dividend ({1'b0, code_numerator, 8'd0}),
    .divisor  (26'(code_denominator)),
    .quotient (code_quotient)
  );

  // shared multiplier
  logic signed [25:0] multiply_a;
  logic signed [25:0] multiply_b;
  logic signed [51:0] product;

  smr_loop_multiplier u_multiplier (
    .clk       (clk),
    .operand_a (multiply_a),
    .operand_b (multiply_b),
    .product   (product)
  );

  // negated DLL gain, so the code sign goes into the second operand
  logic signed [8:0] dll_gain_negative;

  always_ff @(posedge clk) begin
    dll_gain_negative <= -$signed({1'b0, dll_gain});
  end

  // block sums and counts
  logic signed [20:0] sum_i_next;
  logic signed [20:0] sum_q_next;
  logic               block_end;
  logic [4:0]         block_count_next;
  logic [1:0]         state_step;
  logic [5:0]         state_epoch;
  logic               state_seeded;
  logic [31:0]        power_i;
  logic [31:0]        dump_power;
  logic [35:0]        sum_power_before;
  logic [35:0]        sum_power_next;
  logic [7:0]         record_count_next;
  logic               record_now;
  logic [40:0]        narrowband_i;
  logic [40:0]        narrowband;

  // loop filter registers
  logic               seed;
  logic               write_own;
  logic               seeded_next;
  logic [55:0]        velocity_effective;
  logic signed [47:0] rate_effective;
  logic [55:0]        velocity_relative;
  logic [31:0]        carrier_relative;
  logic [31:0]        doppler_word;
  logic signed [25:0] doppler_saturated;
  logic [31:0]        own_carrier;
  logic [31:0]        dll_correction;
  logic [1:0]         step_next;

  // record phase and intensity
  logic signed [31:0] doppler_in_use;
  logic signed [45:0] phase_per_dump;
  logic [53:0]        phase_increment;
  logic [53:0]        phase_next;
  logic [31:0]        intensity_next;
  logic [31:0]        record_phase_value;

  // multiplier operands by stage
  always_comb begin
    multiply_a = '0;
    multiply_b = '0;
    unique case (1'b1)
      stage[3]: begin
        multiply_a = 26'(prompt_i);
        multiply_b = 26'(prompt_i);
      end
      stage[4]: begin
        multiply_a = 26'(prompt_q);
        multiply_b = 26'(prompt_q);
      end
      stage[6]: begin
        multiply_a = 26'(sum_i_next);
        multiply_b = 26'(sum_i_next);
      end
      stage[7]: begin
        multiply_a = 26'(sum_q_next);
        multiply_b = 26'(sum_q_next);
      end
      stage[9]: begin
        multiply_a = $signed(26'({code_full, code_quotient}));
        multiply_b = code_negative ? 26'(dll_gain_negative) : $signed(26'(dll_gain));
      end
      stage[10]: begin
        multiply_a = 26'(phase_error);
        multiply_b = $signed(26'(gain(state_step, 1)));
      end
      stage[11]: begin
        multiply_a = 26'(phase_error);
        multiply_b = $signed(26'(gain(state_step, 2)));
      end
      stage[12]: begin
        multiply_a = 26'(phase_error);
        multiply_b = $signed(26'(gain(state_step, 3)));
      end
      stage[13]: begin
        multiply_a = doppler_saturated;
        multiply_b = $signed(26'(carrier_ratio(late_aid_first_band, late_band)));
      end
      stage[14]: begin
        multiply_a = doppler_saturated;
        multiply_b = $signed(26'(carrier_ratio(late_aid_second_band, late_band)));
      end
      stage[15]: begin
        multiply_a = doppler_saturated;
        multiply_b = $signed(26'(code_ratio_own(late_band)));
      end
      stage[16]: begin
        multiply_a = doppler_saturated;
        multiply_b = $signed(26'(code_ratio_aided(late_aid_first_band, late_band)));
      end
      stage[17]: begin
        multiply_a = doppler_saturated;
        multiply_b = $signed(26'(code_ratio_aided(late_aid_second_band, late_band)));
      end
      default: begin
      end
    endcase
  end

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

  // mode of the service, from the flags left by earlier services
  logic aided_mode;
  logic source_strongest;
  logic aid_source;

  always_comb begin
    aided_mode = aiding_en && index_fade[context_band];
    if (!((index_holds & ~(NUM_BANDS'(1) << context_band)) != '0)) begin
      aided_mode = 1'b0;
    end

    source_strongest = 1'b1;
    for (int other = 0; other < NUM_BANDS; other++) begin
      if (2'(other) != context_band && index_holds[other]) begin
        if (index_strength[other] > index_strength[context_band]) begin
          source_strongest = 1'b0;
        end
        if (index_strength[other] == index_strength[context_band] && 2'(other) < context_band) begin
          source_strongest = 1'b0;
        end
      end
    end
    aid_source = write_own && aiding_en && !loop_open && index_holds[context_band] && source_strongest;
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
      if (2'(other) != context_band && index_fade[other]) begin
        aid_second = aid_first;
        aid_second_band = aid_first_band;
        aid_first = aid_source;
        aid_first_band = 2'(other);
      end
    end
  end

  // power ratio quotient (cycles 10 to 13)
  logic [7:0] ratio_quotient;
  logic       wideband_zero;

  assign wideband_zero = sum_power_next == 36'd0;

  smr_loop_divider #(
    .WIDTH (44)
  ) u_ratio_divider (
    .clk      (clk),
    .load     (stage[10]),
    .dividend (wideband_zero ? 44'd0 : {narrowband, 3'd0}),
    .divisor  (wideband_zero ? 44'd1 : 44'(sum_power_next)),
    .quotient (ratio_quotient)
  );

  // datapath by stage
  always_ff @(posedge clk) begin
    // Doppler of the word in use, for the record phase
    if (stage[3]) begin
      doppler_in_use <= $signed(carrier_in_use - if_word[context_band]);
    end
    if (stage[4]) begin
      phase_per_dump <= (46'(doppler_in_use) <<< 14) - (46'(doppler_in_use) <<< 4);
    end
    if (stage[5]) begin
      if (test_window_en) begin
        phase_increment <= 54'(doppler_in_use) <<< 6;
      end else if (context_band == 2'(BAND_L2)) begin
        phase_increment <= (54'(phase_per_dump) <<< 4) + (54'(phase_per_dump) <<< 2);
      end else begin
        phase_increment <= 54'(phase_per_dump);
      end
    end

    // word 0: block sums, counts, step, epoch
    if (stage[5]) begin
      if (context_first) begin
        sum_i_next <= 21'(prompt_i);
        sum_q_next <= 21'(prompt_q);
        block_end <= 1'b0;
        block_count_next <= 5'd1;
        state_step <= 2'd2;
        state_epoch <= 6'd0;
        state_seeded <= 1'b0;
      end else begin
        sum_i_next <= $signed(ls_rdata[20:0]) + 21'(prompt_i);
        sum_q_next <= $signed(ls_rdata[41:21]) + 21'(prompt_q);
        block_end <= ls_rdata[46:42] == 5'd19;
        block_count_next <= (ls_rdata[46:42] == 5'd19) ? 5'd0 : ls_rdata[46:42] + 5'd1;
        state_step <= ls_rdata[48:47];
        state_epoch <= ls_rdata[54:49];
        state_seeded <= ls_rdata[55];
      end
      power_i <= 32'(product);
    end

    // word 1: power sum and record count
    if (stage[6]) begin
      dump_power <= power_i + 32'(product);
      sum_power_before <= context_first ? 36'd0 : ls_rdata[35:0];
      if (context_first) begin
        record_count_next <= 8'd1;
        record_now <= test_window_en ? (record_dumps <= 8'd1) : (context_band == 2'(BAND_L2));
      end else begin
        record_count_next <= ls_rdata[43:36] + 8'd1;
        if (test_window_en) begin
          record_now <= 9'(ls_rdata[43:36]) + 9'd1 >= 9'(record_dumps);
        end else if (context_band == 2'(BAND_L2)) begin
          record_now <= 1'b1;
        end else begin
          record_now <= 9'(ls_rdata[43:36]) + 9'd1 >= 9'd20;
        end
      end
    end

    // word 2: velocity, seeded from the word in use
    if (stage[7]) begin
      sum_power_next <= sum_power_before + 36'(dump_power);
      seed <= context_first || state_seeded || loop_open || aided_mode;
      write_own <= !loop_open && !aided_mode;
      seeded_next <= loop_open || aided_mode;
      if (context_first || state_seeded || loop_open || aided_mode) begin
        velocity_effective <= {carrier_in_use, 24'd0};
      end else begin
        velocity_effective <= ls_rdata[55:0];
      end
    end

    // word 3: rate
    if (stage[8]) begin
      rate_effective <= seed ? 48'sd0 : $signed(ls_rdata[47:0]);
      velocity_relative <= velocity_effective - {if_word[context_band], 24'd0};
      narrowband_i <= 41'(product);
    end

    // word 4: phase accumulator
    if (stage[9]) begin
      phase_next <= (context_first ? 54'd0 : ls_rdata[53:0]) + phase_increment;
      narrowband <= narrowband_i + 41'(product);
    end

    // word 5: intensity, and the record phase
    if (stage[10]) begin
      if ({1'b0, context_first ? 32'd0 : ls_rdata[31:0]} + 33'(dump_power[31:6]) > 33'hFFFF_FFFF) begin
        intensity_next <= 32'hFFFF_FFFF;
      end else begin
        intensity_next <= (context_first ? 32'd0 : ls_rdata[31:0]) + 32'(dump_power[31:6]);
      end
      record_phase_value <= phase_next[53:22] + 32'(phase_error >>> 6);
    end

    if (stage[11]) begin
      dll_correction <= 32'(scale_product(product, gain_shift) >>> 2);
    end

    // proportional term gives the new carrier word
    if (stage[12]) begin
      doppler_word <= carrier_relative;
      if ($signed(carrier_relative) > 32'sd33554431) begin
        doppler_saturated <= 26'sd33554431;
      end else if ($signed(carrier_relative) < -32'sd33554432) begin
        doppler_saturated <= -26'sd33554432;
      end else begin
        doppler_saturated <= 26'(carrier_relative);
      end
    end

    if (stage[13]) begin
      own_carrier <= doppler_word + if_word[late_band];
    end

    if (stage[14]) begin
      if (ratio_quotient >= step_wide_np && block_end) begin
        step_next <= 2'd2;
      end else if (ratio_quotient >= step_medium_np && block_end) begin
        step_next <= 2'd1;
      end else if (block_end) begin
        step_next <= 2'd0;
      end else begin
        step_next <= state_step;
      end
    end
  end

  // flag updates
  logic commit;

  assign commit = stage[14] && block_end && !first_dump[context_index];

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
          lock[i] <= ratio_quotient >= lock_np;
          fade[i] <= fade[i] ? (ratio_quotient < fade_exit_np) : (ratio_quotient < fade_enter_np);
          strength[i] <= ratio_quotient;
        end
      end
    end
  end

  // second-half context
  always_ff @(posedge clk) begin
    if (stage[11]) begin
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

  // state SRAM requests, history, report and record
  logic [55:0] velocity_next;
  logic [47:0] rate_next;

  always_comb begin
    carrier_relative = 32'((velocity_relative + 56'(scale_product(product, gain_shift) <<< 8)) >> 24);
    velocity_next = velocity_effective + 56'(rate_effective >>> 4) + 56'(scale_product(product, gain_shift));
    rate_next = 48'(rate_effective + 48'(scale_product(product, gain_shift)));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ls_req <= 1'b0;
      ls_we <= 1'b0;
      ls_addr <= '0;
      ls_wdata <= '0;
      report_valid <= 1'b0;
      report_band <= '0;
      report_channel <= '0;
      report_prompt_i <= '0;
      report_prompt_q <= '0;
      record_valid <= 1'b0;
      record_band <= '0;
      record_channel <= '0;
      record_phase <= '0;
      record_intensity <= '0;
      for (int b = 0; b < NUM_BANDS; b++) begin
        hist_req[b] <= 1'b0;
        hist_we[b] <= 1'b0;
        hist_addr[b] <= '0;
        hist_wdata[b] <= '0;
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
      report_valid <= 1'b0;
      record_valid <= 1'b0;
      for (int b = 0; b < NUM_BANDS; b++) begin
        hist_req[b] <= 1'b0;
        hist_we[b] <= 1'b0;
      end

      // read words 0 to 5 in cycles 2 to 7
      for (int word = 0; word < 6; word++) begin
        if (stage[word + 1]) begin
          ls_req <= 1'b1;
          ls_addr <= state_address(context_index, 3'(word));
        end
      end

      // write back in cycles 8, 11, 12, 14, 15 and 16
      if (stage[7]) begin
        ls_req <= 1'b1;
        ls_we <= 1'b1;
        ls_addr <= state_address(context_index, 3'd1);
        ls_wdata <= {20'd0, record_now ? 8'd0 : record_count_next,
                     block_end ? 36'd0 : sum_power_before + 36'(dump_power)};
      end
      if (stage[10]) begin
        ls_req <= 1'b1;
        ls_we <= 1'b1;
        ls_addr <= state_address(context_index, 3'd4);
        ls_wdata <= {10'd0, phase_next};
      end
      if (stage[11]) begin
        ls_req <= 1'b1;
        ls_we <= 1'b1;
        ls_addr <= state_address(context_index, 3'd5);
        ls_wdata <= {32'd0, record_now ? 32'd0 : intensity_next};
      end
      if (stage[13]) begin
        ls_req <= 1'b1;
        ls_we <= 1'b1;
        ls_addr <= state_address(context_index, 3'd2);
        ls_wdata <= {8'd0, write_own ? velocity_next : velocity_effective};
      end
      if (stage[14]) begin
        ls_req <= 1'b1;
        ls_we <= 1'b1;
        ls_addr <= state_address(context_index, 3'd3);
        ls_wdata <= {16'd0, write_own ? rate_next : 48'd0};
      end
      if (stage[15]) begin
        ls_req <= 1'b1;
        ls_we <= 1'b1;
        ls_addr <= state_address(context_index, 3'd0);
        ls_wdata <= {8'd0, seeded_next, state_epoch + 6'd1, step_next, block_count_next,
                     block_end ? 21'd0 : sum_q_next, block_end ? 21'd0 : sum_i_next};
      end

      // report in cycle 4
      if (stage[3]) begin
        report_valid <= 1'b1;
        report_band <= context_band;
        report_channel <= context_channel;
        report_prompt_i <= prompt_i;
        report_prompt_q <= prompt_q;
      end

      // history write in cycle 6
      if (stage[5]) begin
        hist_req[context_band] <= 1'b1;
        hist_we[context_band] <= 1'b1;
        hist_addr[context_band] <= {context_channel, context_first ? 6'd0 : ls_rdata[54:49]};
        hist_wdata[context_band] <= {prompt_i, prompt_q};
      end

      // record in cycle 12
      if (stage[11]) begin
        record_valid <= record_now;
        record_band <= context_band;
        record_channel <= context_channel;
        record_phase <= record_phase_value;
        record_intensity <= intensity_next;
      end
    end
  end

  // NCO words, first register
  logic        write_valid [NUM_BANDS];
  logic [2:0]  write_channel [NUM_BANDS];
  logic        write_carrier_valid [NUM_BANDS];
  logic [31:0] write_carrier [NUM_BANDS];
  logic        write_code_valid [NUM_BANDS];
  logic [31:0] write_code [NUM_BANDS];
  logic        aided_carrier_write;
  logic [8:0]  switch_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < NUM_BANDS; b++) begin
        write_valid[b] <= 1'b0;
        write_channel[b] <= '0;
        write_carrier_valid[b] <= 1'b0;
        write_carrier[b] <= '0;
        write_code_valid[b] <= 1'b0;
        write_code[b] <= '0;
      end
      aided_carrier_write <= 1'b0;
      switch_cycles <= '0;
    end else if (rx_reset) begin
      for (int b = 0; b < NUM_BANDS; b++) begin
        write_valid[b] <= 1'b0;
      end
      aided_carrier_write <= 1'b0;
    end else begin
      aided_carrier_write <= 1'b0;
      for (int b = 0; b < NUM_BANDS; b++) begin
        write_valid[b] <= 1'b0;
        write_carrier_valid[b] <= 1'b0;
        write_code_valid[b] <= 1'b0;

        // aided carrier words in cycles 15 and 16
        if (stage[15] && late_aid_first && late_aid_first_band == 2'(b)) begin
          write_valid[b] <= 1'b1;
          write_channel[b] <= late_channel;
          write_carrier_valid[b] <= 1'b1;
          write_carrier[b] <= if_word[b] + rounded_word(product[51:23]);
        end
        if (stage[16] && late_aid_second && late_aid_second_band == 2'(b)) begin
          write_valid[b] <= 1'b1;
          write_channel[b] <= late_channel;
          write_carrier_valid[b] <= 1'b1;
          write_carrier[b] <= if_word[b] + rounded_word(product[51:23]);
        end

        // own words in cycle 17
        if (stage[17] && late_write_own && late_band == 2'(b)) begin
          write_valid[b] <= 1'b1;
          write_channel[b] <= late_channel;
          write_carrier_valid[b] <= 1'b1;
          write_carrier[b] <= own_carrier;
          write_code_valid[b] <= 1'b1;
          write_code[b] <= nominal_code(2'(b)) + rounded_word(product[51:23]) + dll_correction;
        end

        // aided code words in cycles 18 and 19
        if (stage[18] && late_aid_first && late_aid_first_band == 2'(b)) begin
          write_valid[b] <= 1'b1;
          write_channel[b] <= late_channel;
          write_code_valid[b] <= 1'b1;
          write_code[b] <= nominal_code(2'(b)) + rounded_word(product[51:23]);
        end
        if (stage[19] && late_aid_second && late_aid_second_band == 2'(b)) begin
          write_valid[b] <= 1'b1;
          write_channel[b] <= late_channel;
          write_code_valid[b] <= 1'b1;
          write_code[b] <= nominal_code(2'(b)) + rounded_word(product[51:23]);
        end
      end

      // fade switch of this aided carrier word, counted to the port cycle
      if (stage[15] && late_aid_first) begin
        aided_carrier_write <= 1'b1;
        switch_cycles <= 9'(late_waited) + 9'd17;
      end
      if (stage[16] && late_aid_second) begin
        aided_carrier_write <= 1'b1;
        switch_cycles <= 9'(late_waited) + 9'd18;
      end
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
        nco_we[b] <= write_valid[b];
        nco_channel[b] <= write_channel[b];
        nco_carrier_we[b] <= write_carrier_valid[b];
        nco_carrier[b] <= write_carrier[b];
        nco_code_we[b] <= write_code_valid[b];
        nco_code[b] <= write_code[b];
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
