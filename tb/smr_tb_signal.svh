// Sample generator

  localparam real SAMPLE_PERIOD_NS = 61.09;
  localparam real SAMPLE_HZ = 16.368e6;
  localparam int  SOURCES = 3;
  localparam int  NOISE_SIGMA = 148;

  // one satellite signal on one band
  typedef struct {
    bit          enabled;
    int          code_chips;
    bit          cm_slots;
    logic [31:0] carrier_word;
    logic [31:0] carrier_phase;
    logic [31:0] code_word;
    logic [31:0] code_fraction;
    int          chip_index;
    int          amplitude;
    int          fade_amplitude;
    int          modulation_samples;
    int          modulation_percent;
    int          phase_step;
    longint      start_sample;
  } source_t;

  source_t source [3][SOURCES];
  bit [MAX_CODE_CHIPS-1:0] source_code [3][SOURCES];
  int      sine_table [256];
  logic [31:0] noise_state;
  longint  sample_number;
  longint  generated_sample;
  real     smp_phase_ns;

  function automatic void signal_init();
    for (int k = 0; k < 256; k++) begin
      sine_table[k] = int'($sin(2.0 * 3.14159265358979 * real'(k) / 256.0) * 1024.0);
    end
    for (int band = 0; band < 3; band++) begin
      for (int s = 0; s < SOURCES; s++) begin
        source[band][s].enabled = 1'b0;
        source[band][s].amplitude = 0;
        source[band][s].fade_amplitude = -1;
        source[band][s].modulation_samples = 0;
        source[band][s].modulation_percent = 0;
        source[band][s].phase_step = 0;
      end
    end
    sample_history = new[3 * HISTORY_SAMPLES];
    noise_state = 32'h1234_5679;
    sample_number = 0;
    generated_sample = 1;
  endfunction

  function automatic int noise_uniform();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 17);
    noise_state = noise_state ^ (noise_state << 5);
    return int'(noise_state[7:0]) - 128;
  endfunction

  // sum of four uniform values, close to normal with a sigma of 148
  function automatic int noise_normal();
    return noise_uniform() + noise_uniform() + noise_uniform() + noise_uniform();
  endfunction

  // 2-bit sign and magnitude, magnitude threshold at one noise sigma
  function automatic logic [1:0] quantize(input int value);
    logic sign_bit;
    logic magnitude_bit;
    sign_bit = (value < 0);
    magnitude_bit = (value >= NOISE_SIGMA) || (value <= -NOISE_SIGMA);
    return {sign_bit, magnitude_bit};
  endfunction

  // level of a 2-bit sample as the pins code it
  function automatic int sample_level(input logic [1:0] code);
    int magnitude;
    magnitude = code[0] ? 3 : 1;
    return code[1] ? -magnitude : magnitude;
  endfunction

  // place a satellite: code, Doppler-shifted words and the sample at which chip 0 arrives
  function automatic void source_set(input int band, input int slot, input int prn,
                                     input logic [31:0] carrier_word, input logic [31:0] code_word,
                                     input int amplitude, input longint start_sample);
    bit [MAX_CODE_CHIPS-1:0] chips;
    case (band)
      BAND_L1: begin
        ca_chips(prn, chips);
        source[band][slot].code_chips = L1_CODE_CHIPS;
        source[band][slot].cm_slots = 1'b0;
      end
      BAND_L2: begin
        cm_chips(cm_initial_state(prn), chips);
        source[band][slot].code_chips = CM_CODE_CHIPS;
        source[band][slot].cm_slots = 1'b1;
      end
      default: begin
        l5_chips(l5_xb_state(prn), chips);
        source[band][slot].code_chips = L5_CODE_CHIPS;
        source[band][slot].cm_slots = 1'b0;
      end
    endcase
    source_code[band][slot] = chips;
    source[band][slot].carrier_word = carrier_word;
    source[band][slot].carrier_phase = 32'h0;
    source[band][slot].code_word = code_word;
    source[band][slot].code_fraction = 32'h0;
    source[band][slot].chip_index = 0;
    source[band][slot].amplitude = amplitude;
    source[band][slot].fade_amplitude = -1;
    source[band][slot].start_sample = start_sample;
    source[band][slot].enabled = 1'b1;
  endfunction

  // chip of the transmitted stream, with a stand-in sequence in the L2 CL slots
  function automatic int source_chip(input int band, input int slot);
    int index;
    bit value;
    index = source[band][slot].chip_index;
    if (source[band][slot].cm_slots) begin
      if (index[0]) begin
        value = noise_state[31];
      end else begin
        value = source_code[band][slot][index / 2];
      end
    end else begin
      value = source_code[band][slot][index];
    end
    return value ? -1 : 1;
  endfunction

  function automatic int stream_chips(input int band, input int slot);
    return source[band][slot].cm_slots ? 2 * source[band][slot].code_chips : source[band][slot].code_chips;
  endfunction

  function automatic int source_amplitude(input int band, input int slot);
    int amplitude;
    longint age;
    amplitude = source[band][slot].amplitude;
    if (source[band][slot].fade_amplitude >= 0) begin
      amplitude = source[band][slot].fade_amplitude;
    end
    age = generated_sample - source[band][slot].start_sample;
    if (source[band][slot].modulation_samples > 0) begin
      if ((age / longint'(source[band][slot].modulation_samples)) % 2 == 1) begin
        amplitude = amplitude * (100 - source[band][slot].modulation_percent) / 100;
      end else begin
        amplitude = amplitude * (100 + source[band][slot].modulation_percent) / 100;
      end
    end
    return amplitude;
  endfunction

  function automatic logic [31:0] source_phase(input int band, input int slot);
    longint age;
    logic [31:0] phase;
    phase = source[band][slot].carrier_phase;
    age = generated_sample - source[band][slot].start_sample;
    if (source[band][slot].modulation_samples > 0 && source[band][slot].phase_step != 0) begin
      if ((age / longint'(source[band][slot].modulation_samples)) % 2 == 1) begin
        phase = phase + 32'(source[band][slot].phase_step);
      end
    end
    return phase;
  endfunction

  // step the carrier and code of one source by one sample
  function automatic void source_advance(input int band, input int slot);
    logic [32:0] code_sum;
    source[band][slot].carrier_phase = source[band][slot].carrier_phase + source[band][slot].carrier_word;
    code_sum = {1'b0, source[band][slot].code_fraction} + {1'b0, source[band][slot].code_word};
    source[band][slot].code_fraction = code_sum[31:0];
    if (code_sum[32]) begin
      source[band][slot].chip_index = source[band][slot].chip_index + 1;
      if (source[band][slot].chip_index >= stream_chips(band, slot)) begin
        source[band][slot].chip_index = 0;
      end
    end
  endfunction

  // one complex sample of a band
  function automatic void band_sample(input int band, output logic [1:0] i_code, output logic [1:0] q_code);
    int sum_i;
    int sum_q;
    int chip;
    int amplitude;
    logic [31:0] phase;
    sum_i = noise_normal();
    sum_q = noise_normal();
    for (int s = 0; s < SOURCES; s++) begin
      if (source[band][s].enabled && generated_sample >= source[band][s].start_sample) begin
        chip = source_chip(band, s);
        amplitude = source_amplitude(band, s);
        phase = source_phase(band, s);
        sum_i = sum_i + chip * amplitude * sine_table[8'(phase[31:24] + 8'd64)] / 1024;
        sum_q = sum_q + chip * amplitude * sine_table[phase[31:24]] / 1024;
        source_advance(band, s);
      end
    end
    i_code = quantize(sum_i);
    q_code = quantize(sum_q);
  endfunction

  // Doppler and IF as NCO words
  function automatic logic [31:0] hz_to_word(input real hz);
    real word;
    word = hz / SAMPLE_HZ * 4294967296.0;
    if (word < 0.0) begin
      word = word + 4294967296.0;
    end
    return 32'(longint'(word));
  endfunction

  // sample clock and data; the sample taken at rising edge n is numbered n
  initial begin
    smp_clk = 1'b0;
    smp_l1_i = 2'b00;
    smp_l1_q = 2'b00;
    smp_l2_i = 2'b00;
    smp_l2_q = 2'b00;
    smp_l5_i = 2'b00;
    smp_l5_q = 2'b00;
    smp_phase_ns = 11.3;
    #(smp_phase_ns);
    forever begin
      smp_clk = 1'b1;
      sample_number = sample_number + 1;
      #(10.0);
      generated_sample = sample_number + 1;
      band_sample(BAND_L1, smp_l1_i, smp_l1_q);
      band_sample(BAND_L2, smp_l2_i, smp_l2_q);
      band_sample(BAND_L5, smp_l5_i, smp_l5_q);
      history_store(generated_sample, BAND_L1, smp_l1_i, smp_l1_q);
      history_store(generated_sample, BAND_L2, smp_l2_i, smp_l2_q);
      history_store(generated_sample, BAND_L5, smp_l5_i, smp_l5_q);
      #(SAMPLE_PERIOD_NS / 2.0 - 10.0);
      smp_clk = 1'b0;
      #(SAMPLE_PERIOD_NS / 2.0);
    end
  end
