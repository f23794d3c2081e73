// SPI master, mode 0

  localparam logic [31:0] LATE_WORD = 32'hBAD0_5EAD;

  localparam int FRAME_WRITE = 0;
  localparam int FRAME_READ  = 1;
  localparam int FRAME_BITS  = 2;

  real spi_half_ns = 25.0;
  real spi_gap_ns = 60.0;
  real spi_tail_ns = 10.0;
  int  spi_late_words;
  int  spi_late_expected;
  bit  spi_in_use;

  // one frame for the frame process: a write, a read, or bare bits after spi_cs_n falls
  typedef struct {
    int          kind;
    logic [14:0] address;
    int          count;
    int          cut_bits;
    real         cs_after_rise_ns;
  } spi_frame_t;

  spi_frame_t  frame_request;
  logic [31:0] frame_words[$];
  bit          frame_valid;
  bit          frame_done;

  // weak board pull on MISO, toggled to see whether the pad is released
  logic miso_pull;

  assign (weak0, weak1) spi_miso = miso_pull;

  // claim the bus for one frame, with no wait between the test and the set
  task automatic spi_claim();
    while (spi_in_use) begin
      #(spi_half_ns);
    end
    spi_in_use = 1'b1;
  endtask

  // hand a frame to the frame process and wait for it
  task automatic spi_frame(input spi_frame_t frame, inout logic [31:0] words[$]);
    spi_claim();
    frame_words = words;
    frame_request = frame;
    frame_valid = 1'b1;
    wait (frame_done);
    words = frame_words;
    frame_valid = 1'b0;
    wait (!frame_done);
    spi_in_use = 1'b0;
  endtask

  function automatic spi_frame_t frame_of(input int kind, input logic [14:0] address, input int count,
                                          input int cut_bits, input real cs_after_rise_ns);
    spi_frame_t frame;
    frame.kind = kind;
    frame.address = address;
    frame.count = count;
    frame.cut_bits = cut_bits;
    frame.cs_after_rise_ns = cs_after_rise_ns;
    return frame;
  endfunction

  // write a burst, optionally cut after some bits of the data
  task automatic spi_write_cut(input logic [14:0] address, input logic [31:0] words[$], input int data_bits);
    spi_frame(frame_of(FRAME_WRITE, address, words.size(), data_bits, -1.0), words);
  endtask

  task automatic spi_write_words(input logic [14:0] address, input logic [31:0] words[$]);
    spi_frame(frame_of(FRAME_WRITE, address, words.size(), -1, -1.0), words);
  endtask

  // single-word write whose spi_cs_n rises a given time after the last SCK rise
  task automatic spi_write_early_end(input logic [14:0] address, input logic [31:0] value, input real cs_after_rise_ns);
    logic [31:0] words[$];
    words.push_back(value);
    spi_frame(frame_of(FRAME_WRITE, address, 1, -1, cs_after_rise_ns), words);
  endtask

  task automatic spi_read_words(input logic [14:0] address, input int count, output logic [31:0] words[$]);
    words.delete();
    spi_frame(frame_of(FRAME_READ, address, count, -1, -1.0), words);
  endtask

  // read frame ended after some bits past the dummy clocks
  task automatic spi_read_cut(input logic [14:0] address, input int data_bits);
    logic [31:0] words[$];
    spi_frame(frame_of(FRAME_READ, address, 1, data_bits, -1.0), words);
  endtask

  // the low bits of a value, most significant first, as a whole frame
  task automatic spi_bare_bits(input logic [31:0] value, input int count);
    logic [31:0] words[$];
    words.push_back(value);
    spi_frame(frame_of(FRAME_BITS, 15'h0, 1, count, -1.0), words);
  endtask

  task automatic reg_write(input logic [14:0] address, input logic [31:0] value);
    logic [31:0] words[$];
    words.push_back(value);
    spi_write_words(address, words);
  endtask

  task automatic reg_read(input logic [14:0] address, output logic [31:0] value);
    logic [31:0] words[$];
    spi_read_words(address, 1, words);
    value = words[0];
  endtask

  task automatic reg_expect(input logic [14:0] address, input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    check_equal(value & mask, expected & mask, what);
  endtask

  // read, modify and write CTRL
  task automatic ctrl_set(input logic [31:0] set_bits, input logic [31:0] clear_bits);
    logic [31:0] value;
    reg_read(REG_CTRL, value);
    reg_write(REG_CTRL, (value & ~clear_bits) | set_bits);
  endtask

  // frame process: the only code that moves SCK, MOSI and spi_cs_n
  logic        sck_miso;
  logic [31:0] shift_word;
  int          sent_bits;
  bit          frame_unknown;

  task automatic sck_cycle(input logic mosi_bit);
    spi_mosi = mosi_bit;
    #(spi_half_ns);
    spi_sck = 1'b1;
    sck_miso = spi_miso;
    #(spi_half_ns);
    spi_sck = 1'b0;
  endtask

  initial begin
    frame_done = 1'b0;
    frame_valid = 1'b0;
    forever begin
      wait (frame_valid === 1'b1 && frame_done === 1'b0);

      // spi_cs_n high: MISO must be released
      miso_pull = 1'b0;
      #(1.0);
      sck_miso = spi_miso;
      miso_pull = 1'b1;
      #(1.0);
      check(sck_miso === 1'b0 && spi_miso === 1'b1, "spi_miso released while spi_cs_n is high");
      spi_cs_n = 1'b0;

      // bare bits
      if (frame_request.kind == FRAME_BITS) begin
        for (int b = frame_request.cut_bits - 1; b >= 0; b--) begin
          sck_cycle(frame_words[0][b]);
        end
      end

      // command, MSB first
      if (frame_request.kind != FRAME_BITS) begin
        shift_word = {16'h0, frame_request.kind == FRAME_READ, frame_request.address};
        for (int b = 15; b >= 0; b--) begin
          sck_cycle(shift_word[b]);
        end
      end

      // write words, where a cut stops after its data bits and an early end raises spi_cs_n after the last rise
      if (frame_request.kind == FRAME_WRITE) begin
        sent_bits = 0;
        for (int w = 0; w < frame_request.count; w++) begin
          for (int b = 31; b >= 0; b--) begin
            if (frame_request.cut_bits < 0 || sent_bits < frame_request.cut_bits) begin
              if (frame_request.cs_after_rise_ns >= 0.0 && w == frame_request.count - 1 && b == 0) begin
                spi_mosi = frame_words[w][b];
                #(spi_half_ns);
                spi_sck = 1'b1;
                #(frame_request.cs_after_rise_ns);
                spi_cs_n = 1'b1;
                #(spi_half_ns - frame_request.cs_after_rise_ns);
                spi_sck = 1'b0;
              end else begin
                sck_cycle(frame_words[w][b]);
              end
              sent_bits = sent_bits + 1;
            end
          end
        end
      end

      // dummy clocks, then read words with MISO known in every data bit
      if (frame_request.kind == FRAME_READ) begin
        for (int b = 0; b < 8; b++) begin
          sck_cycle(1'b0);
        end
        frame_words.delete();
        sent_bits = 0;
        for (int w = 0; w < frame_request.count; w++) begin
          frame_unknown = 1'b0;
          for (int b = 31; b >= 0; b--) begin
            if (frame_request.cut_bits < 0 || sent_bits < frame_request.cut_bits) begin
              sck_cycle(1'b0);
              if (sck_miso !== 1'b0 && sck_miso !== 1'b1) begin
                frame_unknown = 1'b1;
              end
              shift_word[b] = sck_miso;
              sent_bits = sent_bits + 1;
            end
          end
          if (frame_request.cut_bits < 0) begin
            if (frame_unknown) begin
              fail($sformatf("SPI read of 0x%04h: unknown bit in 0x%08h", frame_request.address + 15'(w), shift_word));
            end
            if (shift_word === LATE_WORD) begin
              spi_late_words = spi_late_words + 1;
            end
            frame_words.push_back(shift_word);
          end
        end
      end

      // end of frame
      if (spi_cs_n === 1'b0) begin
        #(spi_tail_ns);
        spi_cs_n = 1'b1;
      end
      spi_mosi = 1'b0;
      #(spi_gap_ns);
      frame_done = 1'b1;
      wait (frame_valid === 1'b0);
      frame_done = 1'b0;
    end
  end

  // Read burst in test mode, where clk_core stands in for SCK and the frame
  // logic leaves reset with rst_n, not with spi_cs_n. Call it at a falling
  // edge of clk_core right after rst_n rises, so the next rise is bit 15.
  task automatic core_clock_read(input logic [14:0] address, input int count, output logic [31:0] words[$]);
    logic [15:0] command;
    logic [31:0] word;
    command = {1'b1, address};
    words.delete();

    // command and dummy clocks
    for (int b = 15; b >= 0; b--) begin
      spi_mosi = command[b];
      @(posedge clk_core);
      @(negedge clk_core);
    end
    spi_mosi = 1'b0;
    repeat (8) begin
      @(posedge clk_core);
      @(negedge clk_core);
    end

    // words, taken at each rise
    for (int w = 0; w < count; w++) begin
      for (int b = 31; b >= 0; b--) begin
        @(posedge clk_core);
        word[b] = spi_miso;
        @(negedge clk_core);
      end
      words.push_back(word);
    end
  endtask
