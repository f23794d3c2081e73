// Dump order checks

  localparam int ORDER_ROUNDS = 2;

  // find the flat index served after the last one, among the dumps still waiting
  function automatic int next_after(input int last, input bit waiting [NUM_BANDS * NUM_CHANNELS]);
    int first;
    first = -1;
    for (int index = 0; index < NUM_BANDS * NUM_CHANNELS; index++) begin
      if (waiting[index] && first < 0) begin
        first = index;
      end
    end
    for (int index = NUM_BANDS * NUM_CHANNELS - 1; index > last; index--) begin
      if (waiting[index]) begin
        first = index;
      end
    end
    return first;
  endfunction

  // Every channel dumps on one sample. A band's channel c dumps c cycles after
  // its channel 0 and services are 16 cycles apart, so a round starts with a
  // channel 0, and round-robin must then go on above it and wrap.
  task automatic run_order();
    record_t     records[$];
    bit          running [NUM_BANDS * NUM_CHANNELS];
    bit          waiting [NUM_BANDS * NUM_CHANNELS];
    int          served[$];
    int          index;
    int          expected;
    int          per_round;
    string       order_text;
    logic [31:0] value;

    power_on();

    // floor dump window, a record at every dump, no window end in the run
    progress("order: every channel dumping on one sample");
    reg_write(REG_TEST_WINDOW, {12'hFFF, 8'd1, 12'd64});
    reg_write(REG_IRQ_ENABLE, 32'h1 << IRQ_BUFFER_SWAP);
    for (int band = 0; band < NUM_BANDS; band++) begin
      for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
        reg_write(channel_address(band, channel, FIELD_START), 32'd8);
        channel_enable(band, channel, 1'b1);
        running[band * NUM_CHANNELS + channel] = 1'b1;
      end
    end
    per_round = NUM_BANDS * NUM_CHANNELS;
    reg_write(REG_CTRL, CTRL_LOOP_OPEN | CTRL_TEST_WINDOW_EN);

    // wait for buffer 0 to be handed over
    for (int wait_count = 0; irq !== 1'b1 && wait_count < 40000; wait_count++) begin
      @(posedge clk_core);
    end
    check(irq === 1'b1, "buffer 0 handed over within 40,000 cycles");
    reg_expect(REG_BUFFER_STATUS, 32'h3, 32'h2, "host holds buffer 0 after the first swap");

    // the first rounds of records, in service order
    read_records(0, 0, ORDER_ROUNDS * per_round, records);
    foreach (records[k]) begin
      check(records[k].kind == 1 && records[k].sequence_number == k,
            $sformatf("record %0d is a 50 Hz record with sequence %0d (type %0d, sequence %0d)",
                      k, k, records[k].kind, records[k].sequence_number));
      served.push_back(records[k].band * NUM_CHANNELS + records[k].channel);
    end

    // compare each round with round-robin from its first service
    for (int round = 0; round < ORDER_ROUNDS; round++) begin
      waiting = running;
      order_text = "";
      check(served[round * per_round] % NUM_CHANNELS == 0,
            $sformatf("order: round %0d starts with a channel 0, not flat index %0d", round, served[round * per_round]));
      for (int k = 0; k < per_round; k++) begin
        index = served[round * per_round + k];
        expected = (k == 0) ? index : next_after(expected, waiting);
        order_text = {order_text, $sformatf(" %0d", index)};
        if (index != expected) begin
          fail($sformatf("order: round %0d service %0d is band %0d channel %0d, expected band %0d channel %0d",
                         round, k, index / NUM_CHANNELS, index % NUM_CHANNELS,
                         expected / NUM_CHANNELS, expected % NUM_CHANNELS));
        end
        if (index >= 0 && index < NUM_BANDS * NUM_CHANNELS) begin
          waiting[index] = 1'b0;
        end
        expected = index;
      end
      check_count = check_count + 1;
      progress($sformatf("order: round %0d served flat indices%s", round, order_text));
    end

    // no dump overran, so every round held exactly these services
    reg_read(REG_DUMP_OVERRUN, value);
    check_equal(value, 32'h0, "no dump overrun with every channel at the floor window");
    reg_write(REG_BUFFER_RELEASE, 32'h1);
  endtask
