// Reference model

  localparam int HISTORY_SAMPLES = 32768;

  // samples sent, by bench sample number, as {I, Q}
  logic [3:0] sample_history [];

  function automatic int history_slot(input int band, input longint number);
    longint wrapped;
    wrapped = number % HISTORY_SAMPLES;
    return band * HISTORY_SAMPLES + int'(wrapped);
  endfunction

  function automatic void history_store(input longint number, input int band, input logic [1:0] i_code, input logic [1:0] q_code);
    int slot;
    slot = history_slot(band, number);
    sample_history[slot] = {i_code, q_code};
  endfunction

  function automatic logic [3:0] history_sample(input int band, input longint number);
    int slot;
    slot = history_slot(band, number);
    return sample_history[slot];
  endfunction

  // CODE_INIT words as the engines take them
  function automatic logic [31:0] code_init_word(input int band, input int prn);
    logic [12:0] xb;
    logic [12:0] reversed;
    case (band)
      BAND_L1: return {22'h0, ca_g2_state(prn)};
      BAND_L2: return {5'h0, cm_initial_state(prn)};
      default: begin
        xb = l5_xb_state(prn);
        for (int k = 0; k < 13; k++) begin
          reversed[12 - k] = xb[k];
        end
        return {19'h0, reversed};
      end
    endcase
  endfunction

  // nominal code words: 2^28 on L1 and L2 slots, 0.625 x 2^32 on L5
  function automatic logic [31:0] nominal_code_word(input int band);
    return (band == BAND_L5) ? 32'hA000_0000 : 32'h1000_0000;
  endfunction

  function automatic real carrier_hz(input int band);
    case (band)
      BAND_L1: return 1575.42e6;
      BAND_L2: return 1227.60e6;
      default: return 1176.45e6;
    endcase
  endfunction

  function automatic real chip_hz(input int band);
    return (band == BAND_L5) ? 10.23e6 : 1.023e6;
  endfunction

  // code word of a band at a carrier Doppler, the code Doppler scaled by chip rate over carrier
  function automatic logic [31:0] doppler_code_word(input int band, input real doppler_hz);
    real word;
    word = real'(nominal_code_word(band)) * (1.0 + doppler_hz / carrier_hz(band));
    return 32'(longint'(word));
  endfunction

  // wipe-off table, indexed by the top three carrier phase bits
  function automatic int wipe_cos(input logic [2:0] p);
    int table_cos [8] = '{2, 1, -1, -2, -2, -1, 1, 2};
    return table_cos[p];
  endfunction

  function automatic int wipe_sin(input logic [2:0] p);
    int table_sin [8] = '{1, 2, 2, 1, -1, -2, -2, -1};
    return table_sin[p];
  endfunction

  // replica chips of each channel, built from its CODE_INIT word
  bit [MAX_CODE_CHIPS-1:0] replica_code [3][8];

  function automatic void replica_set(input int band, input int channel, input logic [31:0] code_init);
    bit [MAX_CODE_CHIPS-1:0] chips;
    logic [12:0] xb;
    case (band)
      BAND_L1: ca_chips_from_g2(code_init[9:0], chips);
      BAND_L2: cm_chips(code_init[26:0], chips);
      default: begin
        for (int k = 0; k < 13; k++) begin
          xb[k] = code_init[12 - k];
        end
        l5_chips(xb, chips);
      end
    endcase
    replica_code[band][channel] = chips;
  endfunction

  // replica of one channel in the model
  typedef struct {
    int          band;
    int          channel;
    logic [31:0] carrier_word;
    logic [31:0] code_word;
    logic [31:0] carrier_phase;
    logic [31:0] code_phase;
    int          chip;
    int          previous;
    longint      accumulator [6];
    logic [15:0] dump [6];
  } model_channel_t;

  // replica value of a slot: +1, -1, or 0 for an L2 CL slot
  function automatic int replica_value(input int band, input int channel, input int index);
    if (band == BAND_L2) begin
      if (index % 2 == 1) begin
        return 0;
      end
      return replica_code[band][channel][index / 2] ? -1 : 1;
    end
    return replica_code[band][channel][index] ? -1 : 1;
  endfunction

  function automatic int replica_slots(input int band);
    case (band)
      BAND_L1: return L1_CODE_CHIPS;
      BAND_L2: return 2 * CM_CODE_CHIPS;
      default: return L5_CODE_CHIPS;
    endcase
  endfunction

  function automatic int accumulator_bits(input int band);
    return (band == BAND_L2) ? 22 : 18;
  endfunction

  function automatic void model_start(inout model_channel_t channel, input int band, input int number,
                                      input logic [31:0] carrier_word, input logic [31:0] code_word,
                                      input logic [31:0] code_phase);
    channel.band = band;
    channel.channel = number;
    channel.carrier_word = carrier_word;
    channel.code_word = code_word;
    channel.carrier_phase = 32'h0;
    channel.code_phase = code_phase;
    channel.chip = 0;

    // the late chip before chip 0 is +1, except on L2, where it is the CL slot before it
    channel.previous = (band == BAND_L2) ? 0 : 1;
    for (int k = 0; k < 6; k++) begin
      channel.accumulator[k] = 0;
      channel.dump[k] = 16'h0;
    end
  endfunction

  function automatic longint saturate(input longint value, input int bits);
    longint high;
    high = (longint'(1) <<< (bits - 1)) - 1;
    if (value > high) begin
      return high;
    end
    if (value < -high - 1) begin
      return -high - 1;
    end
    return value;
  endfunction

  // copy the scaled accumulators into the dump and clear them
  function automatic void model_dump(inout model_channel_t channel);
    longint scaled;
    for (int k = 0; k < 6; k++) begin
      scaled = channel.accumulator[k] >>> (accumulator_bits(channel.band) - 16);
      channel.dump[k] = 16'(scaled);
      channel.accumulator[k] = 0;
    end
  endfunction

  // apply one sample, returning 1 at a code epoch
  function automatic bit model_sample(inout model_channel_t channel, input logic [3:0] sample);
    int i_level;
    int q_level;
    int wiped_i;
    int wiped_q;
    int slots;
    int current;
    int early;
    int late;
    int replica [3];
    logic [2:0] p;
    logic [32:0] code_sum;
    bit epoch;
    i_level = sample_level(sample[3:2]);
    q_level = sample_level(sample[1:0]);
    p = channel.carrier_phase[31:29];
    wiped_i = i_level * wipe_cos(p) + q_level * wipe_sin(p);
    wiped_q = q_level * wipe_cos(p) - i_level * wipe_sin(p);
    slots = replica_slots(channel.band);
    current = replica_value(channel.band, channel.channel, channel.chip);
    if (channel.code_phase[31]) begin
      early = replica_value(channel.band, channel.channel, (channel.chip + 1) % slots);
      late = current;
    end else begin
      early = current;
      late = channel.previous;
    end
    replica[0] = early;
    replica[1] = current;
    replica[2] = late;
    for (int k = 0; k < 3; k++) begin
      channel.accumulator[2 * k] = saturate(channel.accumulator[2 * k] + longint'(replica[k] * wiped_i), accumulator_bits(channel.band));
      channel.accumulator[2 * k + 1] = saturate(channel.accumulator[2 * k + 1] + longint'(replica[k] * wiped_q), accumulator_bits(channel.band));
    end

    // step both NCOs
    channel.carrier_phase = channel.carrier_phase + channel.carrier_word;
    code_sum = {1'b0, channel.code_phase} + {1'b0, channel.code_word};
    channel.code_phase = code_sum[31:0];
    epoch = 1'b0;
    if (code_sum[32]) begin
      channel.previous = current;
      channel.chip = channel.chip + 1;
      if (channel.chip == slots) begin
        channel.chip = 0;
        epoch = 1'b1;
      end
    end
    return epoch;
  endfunction

  // prompt power of a dump
  function automatic longint dump_power(input logic [15:0] in_phase, input logic [15:0] quadrature);
    longint i_value;
    longint q_value;
    i_value = longint'($signed(in_phase));
    q_value = longint'($signed(quadrature));
    return i_value * i_value + q_value * q_value;
  endfunction

  // carrier ratio numerator and denominator, faded band over source band
  function automatic void carrier_ratio(input int faded, input int source_band, output longint numerator, output longint denominator);
    longint weight [3] = '{154, 120, 115};
    numerator = weight[faded];
    denominator = weight[source_band];
  endfunction

  // aided word: IF(faded) + ratio x (word(source) - IF(source)), Doppler taken as signed
  function automatic logic [31:0] aided_word(input int faded, input int source_band, input logic [31:0] source_word,
                                             input logic [31:0] if_faded, input logic [31:0] if_source);
    longint numerator;
    longint denominator;
    longint doppler;
    real scaled;
    carrier_ratio(faded, source_band, numerator, denominator);
    doppler = longint'($signed(source_word - if_source));
    scaled = real'(doppler) * real'(numerator) / real'(denominator);
    return if_faded + 32'(longint'(scaled));
  endfunction

  // prompt values of the dumps of one channel, from its start index, for a given index base
  function automatic void model_dumps(input int band, input int channel, input logic [31:0] carrier_word,
                                      input logic [31:0] code_word, input logic [31:0] code_phase,
                                      input longint start_index, input int dump_samples, input int count,
                                      input longint base, output logic [15:0] prompt_i [16],
                                      output logic [15:0] prompt_q [16]);
    model_channel_t channel_model;
    longint index;
    int dumps;
    bit epoch;
    model_start(channel_model, band, channel, carrier_word, code_word, code_phase);
    index = start_index;
    dumps = 0;
    while (dumps < count && dumps < 16) begin
      epoch = model_sample(channel_model, history_sample(band, base + index));
      if ((index + 1) % longint'(dump_samples) == 0) begin
        model_dump(channel_model);
        prompt_i[dumps] = channel_model.dump[2];
        prompt_q[dumps] = channel_model.dump[3];
        dumps = dumps + 1;
      end
      index = index + 1;
    end
  endfunction

  function automatic logic [31:0] record_intensity_of(input logic [15:0] prompt_i, input logic [15:0] prompt_q);
    return 32'(dump_power(prompt_i, prompt_q) / 64);
  endfunction

  // index engine: intensity detrend, one record at a time
  function automatic void detrend_intensity(inout longint trend, input bit first, input logic [31:0] intensity,
                                            output longint ratio);
    longint level;
    if (first) begin
      trend = longint'(intensity) * 256;
      ratio = 16384;
      return;
    end
    trend = trend + ((longint'(intensity) * 256 - trend) >>> 6);
    level = trend >>> 8;
    if (level == 0) begin
      ratio = 65535;
      return;
    end
    ratio = (longint'(intensity) * 16384) / level;
    if (ratio >= 65536) begin
      ratio = 65535;
    end
  endfunction

  function automatic longint integer_sqrt(input longint value);
    longint low;
    longint high;
    longint middle;
    low = 0;
    high = 64'd3037000499;
    while (low < high) begin
      middle = (low + high + 1) / 2;
      if (middle * middle <= value) begin
        low = middle;
      end else begin
        high = middle - 1;
      end
    end
    return low;
  endfunction

  // S4 of one window from its ratios, in Q2.14
  function automatic int window_s4(input longint ratios[$]);
    longint n;
    longint sum;
    longint squares;
    longint spread;
    longint s4;
    n = ratios.size();
    sum = 0;
    squares = 0;
    foreach (ratios[k]) begin
      sum = sum + ratios[k];
      squares = squares + ratios[k] * ratios[k];
    end
    if (sum == 0) begin
      return 65535;
    end
    spread = n * squares - sum * sum;
    s4 = integer_sqrt(spread) * 16384 / sum;
    return (s4 >= 65536) ? 65535 : int'(s4);
  endfunction

  // loop engine phase error of a prompt pair, in 2^-16 cycle
  function automatic longint cordic_phase(input logic [15:0] prompt_i, input logic [15:0] prompt_q);
    int     angle [12] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5};
    longint x;
    longint y;
    longint z;
    longint x_next;
    x = longint'($signed(prompt_i));
    y = longint'($signed(prompt_q));
    if (x == 0 && y == 0) begin
      return 0;
    end
    if (x < 0) begin
      x = -x;
      y = -y;
    end
    x = x * 4;
    y = y * 4;
    z = 0;
    for (int k = 0; k < 12; k++) begin
      if (y >= 0) begin
        x_next = x + (y >>> k);
        y = y - (x >>> k);
        z = z + angle[k];
      end else begin
        x_next = x - (y >>> k);
        y = y + (x >>> k);
        z = z - angle[k];
      end
      x = x_next;
    end
    return z;
  endfunction

  function automatic longint clamp(input longint value, input int bits);
    return saturate(value, bits);
  endfunction

  // sigma-phi of one window from its detrended phases, in 2^-12 cycle
  function automatic int window_sigma_phi(input longint phases[$]);
    longint n;
    longint sum;
    longint squares;
    longint spread;
    longint sigma;
    n = phases.size();
    sum = 0;
    squares = 0;
    foreach (phases[k]) begin
      sum = sum + phases[k];
      squares = squares + phases[k] * phases[k];
    end
    spread = n * squares - sum * sum;
    sigma = integer_sqrt(16 * spread) / n;
    return (sigma >= 65536) ? 65535 : int'(sigma);
  endfunction

  // every dump of a channel in the test window as {E_I, E_Q, P_I, P_Q, L_I, L_Q}, from its set-up words
  function automatic void model_window_dumps(input int band, input int channel, input logic [31:0] carrier_word,
                                             input logic [31:0] code_word, input logic [31:0] code_phase,
                                             input longint start_index, input int dump_samples, input int count,
                                             input longint base, output logic [95:0] dumps[$]);
    model_channel_t channel_model;
    longint index;
    dumps.delete();
    model_start(channel_model, band, channel, carrier_word, code_word, code_phase);
    index = start_index;
    while (dumps.size() < count) begin
      void'(model_sample(channel_model, history_sample(band, base + index)));
      if ((index + 1) % longint'(dump_samples) == 0) begin
        model_dump(channel_model);
        dumps.push_back({channel_model.dump[0], channel_model.dump[1], channel_model.dump[2],
                         channel_model.dump[3], channel_model.dump[4], channel_model.dump[5]});
      end
      index = index + 1;
    end
  endfunction

  // loop gains of a first service at the reset values of LOOP_CONFIG0 and LOOP_CONFIG1
  localparam longint PLL_K1_WIDE = 14450;
  localparam longint DLL_GAIN_RESET = 8;
  localparam int     TEST_SHIFT_RESET = 0;
  localparam longint WORD56_MASK = (longint'(1) <<< 56) - 1;

  function automatic longint own_code_ratio(input int band);
    longint ratios [3] = '{10894, 13981, 145889};
    return ratios[band];
  endfunction

  // envelope of a complex dump value: max + min/4 + min/8, each shift truncating
  function automatic longint envelope(input logic [15:0] in_phase, input logic [15:0] quadrature);
    longint a;
    longint b;
    longint high;
    longint low;
    a = longint'($signed(in_phase));
    b = longint'($signed(quadrature));
    a = (a < 0) ? -a : a;
    b = (b < 0) ? -b : b;
    high = (a > b) ? a : b;
    low = (a > b) ? b : a;
    return high + (low >>> 2) + (low >>> 3);
  endfunction

  // normalized early-minus-late envelope in units of 2^-8
  function automatic longint code_discriminator(input logic [95:0] dump);
    longint early;
    longint late;
    longint magnitude;
    longint quotient;
    early = envelope(dump[95:80], dump[79:64]);
    late = envelope(dump[31:16], dump[15:0]);
    if (early + late == 0) begin
      return 0;
    end
    magnitude = (early > late) ? early - late : late - early;
    quotient = (magnitude == early + late) ? 256 : (magnitude * 256) / (early + late);
    return (early < late) ? -quotient : quotient;
  endfunction

  // carrier and code words of a channel's first service, which seeds the PLL from the carrier word in use
  function automatic void model_first_service(input int band, input logic [31:0] carrier_in_use, input logic [31:0] if_band,
                                              input logic [95:0] dump, input int shift, output logic [31:0] carrier,
                                              output logic [31:0] code);
    longint error;
    longint velocity;
    longint filtered;
    longint doppler;
    longint correction;
    error = cordic_phase(dump[63:48], dump[47:32]);
    velocity = longint'(carrier_in_use) <<< 24;
    filtered = (velocity + ((((error * PLL_K1_WIDE) <<< 8) >>> shift) <<< 8)) & WORD56_MASK;
    carrier = 32'(filtered >>> 24);
    doppler = saturate(longint'($signed(carrier - if_band)), 26);
    correction = (((code_discriminator(dump) * DLL_GAIN_RESET) <<< 8) >>> shift) >>> 2;
    code = 32'(longint'(nominal_code_word(band)) + ((doppler * own_code_ratio(band) + 64'sd8388608) >>> 24) + correction);
  endfunction
