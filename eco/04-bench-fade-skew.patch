Chip bench, fade run: a source dump 18 samples after a held dump of its channel index. After the run's own steps FADE_SWITCH is printed and the receiver reset, and each channel index that the bench has a signal for becomes a slot, 128 samples after the one before: an L1 channel with no L1 signal, and an L5 channel on a strong signal timed to start 18 samples after it, with LOOP_CONFIG0 at 0x00382840 (DLL gain 0). Their code words (0x18000000 and 0xF0000000) give two thirds of the nominal code period, 10,912 samples. Once L1 has faded and L5 holds lock in the test window, the loop is closed and the test window left, so that each band dumps at its code epoch. Before each slot's first epoch clk_core is stepped so that the L5 dump rises 129 to 134 cycles after the L1 dump, and FADE_SWITCH is read and printed after it. The FIGURE line fade_switch_cycles moves to the end of the run and gives the largest value that FADE_SWITCH held in the run: after the L5 fade, at the end of the earlier steps, and in this case. No check is added or changed here.

diff -ru a/tb/smr_tb_run_receiver.svh b/tb/smr_tb_run_receiver.svh
--- a/tb/smr_tb_run_receiver.svh
+++ b/tb/smr_tb_run_receiver.svh
@@ -755,6 +755,127 @@
     read_records(0, first, count, records);
   endtask
 
+  // Skew case of the fade switch. Each channel index that the bench has a
+  // signal for becomes a slot: an L1 channel with no L1 signal, and an L5
+  // channel on a strong signal that starts 18 samples later. The flags are set
+  // in the test window, where every band dumps on one sample, and the test
+  // window is then left so that each band dumps at its code epoch. Both code
+  // words give two thirds of the nominal code period, so the first epochs come
+  // sooner and exactly 18 samples apart. The closed loop then writes nominal
+  // code words, and only that epoch has the skew.
+  localparam longint SKEW_SAMPLES = 18;
+  localparam longint SKEW_FIRST_START = 640;
+  localparam longint SKEW_SLOT_SAMPLES = 128;
+  localparam longint SKEW_CODE_SAMPLES = 10912;
+  localparam logic [31:0] SKEW_L1_CODE = 32'h1800_0000;
+  localparam logic [31:0] SKEW_L5_CODE = 32'hF000_0000;
+  localparam longint SKEW_BLOCK_SAMPLES = 20 * 64;
+  localparam int     SKEW_AMPLITUDE = 100;
+
+  // source dump delays in core cycles, in the order in which the slots take them
+  localparam int SKEW_CYCLES [6] = '{129, 134, 131, 132, 130, 133};
+
+  // clk_core period that puts the source dump a number of cycles after the held one
+  function automatic real skew_period_ns(input int cycles);
+    return real'(SKEW_SAMPLES) * SAMPLE_PERIOD_NS / real'(cycles);
+  endfunction
+
+  task automatic run_fade_skew(inout int largest);
+    logic [31:0] value;
+    logic [31:0] fade_bits;
+    logic [31:0] lock_bits;
+    logic [31:0] source_word;
+    logic [31:0] faded_word;
+    real         run_period_ns;
+    longint      start;
+    longint      lock_dump;
+    longint      epoch_dump;
+    int          slots;
+    bit          ready;
+
+    slots = (NUM_CHANNELS < SOURCES) ? NUM_CHANNELS : SOURCES;
+    progress($sformatf("fade: source dump 18 samples after a held dump of its channel index, %0d slots", slots));
+    reg_read(REG_FADE_SWITCH, value);
+    progress($sformatf("fade: FADE_SWITCH 0x%08h at the end of the earlier steps", value));
+    if (largest_byte(value) > largest) begin
+      largest = largest_byte(value);
+    end
+
+    // hold the receiver, and switch off the channels and signals of the earlier steps
+    ctrl_set(CTRL_RX_RESET, 32'h0);
+    for (int band = 0; band < NUM_BANDS; band++) begin
+      channel_disable(band, 0);
+      for (int slot = 0; slot < SOURCES; slot++) begin
+        source[band][slot].enabled = 1'b0;
+      end
+    end
+
+    // set DLL gain 0 and dumps of 64 samples
+    reg_write(REG_LOOP_CONFIG0, 32'h0038_2840);
+    reg_write(REG_TEST_WINDOW, {12'hFFF, 8'hFF, 12'd64});
+
+    // set up each slot, L1 with no signal and L5 on its signal 18 samples later
+    for (int slot = 0; slot < slots; slot++) begin
+      start = SKEW_FIRST_START + SKEW_SLOT_SAMPLES * slot;
+      channel_setup(BAND_L1, slot, if_word[BAND_L1] + hz_to_word(1000.0), SKEW_L1_CODE, 32'h0,
+                    code_init_word(BAND_L1, slot + 1), 32'(start));
+      source_set(BAND_L5, slot, slot + 1, if_word[BAND_L5], SKEW_L5_CODE, SKEW_AMPLITUDE, 0);
+      channel_setup(BAND_L5, slot, if_word[BAND_L5], SKEW_L5_CODE, 32'h0, code_init_word(BAND_L5, slot + 1),
+                    32'(start + SKEW_SAMPLES));
+      channel_enable(BAND_L1, slot, 1'b1);
+      channel_enable(BAND_L5, slot, 1'b1);
+    end
+
+    // release the receiver with the loop open
+    ctrl_write_aligned(CTRL_AIDING_EN | CTRL_LOOP_OPEN | CTRL_TEST_WINDOW_EN);
+    for (int slot = 0; slot < slots; slot++) begin
+      source_restart(BAND_L5, slot, 32'(SKEW_FIRST_START + SKEW_SLOT_SAMPLES * slot + SKEW_SAMPLES));
+    end
+
+    // wait for the first block end of the last slot, and for up to two more while a flag is missing
+    lock_dump = SKEW_FIRST_START + SKEW_SLOT_SAMPLES * (slots - 1) + SKEW_BLOCK_SAMPLES - 1;
+    ready = 1'b0;
+    for (int block = 0; block < 3 && !ready; block++) begin
+      wait (sample_number > index_base + lock_dump + SKEW_BLOCK_SAMPLES * block + 30);
+      reg_read(REG_FADE_STATUS, fade_bits);
+      reg_read(REG_LOCK_STATUS, lock_bits);
+      ready = 1'b1;
+      for (int slot = 0; slot < slots; slot++) begin
+        ready = ready && fade_bits[channel_bit(BAND_L1, slot)] && !fade_bits[channel_bit(BAND_L5, slot)] &&
+                lock_bits[channel_bit(BAND_L5, slot)];
+      end
+      progress($sformatf("fade: FADE_STATUS 0x%08h, LOCK_STATUS 0x%08h", fade_bits, lock_bits));
+    end
+
+    // close the loop and leave the test window right after a dump
+    wait_next_dump(64);
+    reg_write(REG_CTRL, CTRL_AIDING_EN);
+    progress("fade: CTRL.LOOP_OPEN and CTRL.TEST_WINDOW_EN cleared, dumps at code epochs");
+
+    // step the clock before each slot's L1 dump, and read FADE_SWITCH after its L5 dump
+    run_period_ns = core_period_ns;
+    for (int slot = 0; slot < slots; slot++) begin
+      epoch_dump = SKEW_FIRST_START + SKEW_SLOT_SAMPLES * slot + SKEW_CODE_SAMPLES - 1;
+      core_period_ns = skew_period_ns(SKEW_CYCLES[slot % 6]);
+      wait (sample_number > index_base + epoch_dump + SKEW_SAMPLES + 12);
+      reg_read(REG_FADE_SWITCH, value);
+      progress($sformatf("fade: slot %0d, clk_core %0.3f ns, source dump %0.1f cycles after the held one, FADE_SWITCH 0x%08h",
+                         slot, core_period_ns, real'(SKEW_SAMPLES) * SAMPLE_PERIOD_NS / core_period_ns, value));
+      if (largest_byte(value) > largest) begin
+        largest = largest_byte(value);
+      end
+    end
+    core_period_ns = run_period_ns;
+
+    // read the carrier words that the epoch left in each slot
+    for (int slot = 0; slot < slots; slot++) begin
+      reg_read(channel_address(BAND_L5, slot, FIELD_CARRIER_NOW), source_word);
+      reg_read(channel_address(BAND_L1, slot, FIELD_CARRIER_NOW), faded_word);
+      progress($sformatf("fade: slot %0d L1 carrier word 0x%08h, aided word of L5 word 0x%08h is 0x%08h", slot, faded_word,
+                         source_word, aided_word(BAND_L1, BAND_L5, source_word, if_word[BAND_L1], if_word[BAND_L5])));
+    end
+  endtask
+
   task automatic run_fade();
     int          amplitude [3];
     logic [31:0] value;
@@ -767,6 +888,7 @@
     longint      power_after;
     int          first_dump;
     int          dump_number;
+    int          switch_largest;
 
     power_on();
     bist_run_timed();
@@ -798,7 +920,7 @@
     check_aiding(BAND_L5, BAND_L1, 8, "L5 faded, L1 strongest");
     reg_read(REG_FADE_SWITCH, value);
     progress($sformatf("fade: FADE_SWITCH 0x%08h", value));
-    figure("fade_switch_cycles", largest_byte(value));
+    switch_largest = largest_byte(value);
     check(largest_byte(value) >= 17 && largest_byte(value) <= 27, "fade switch within 17 to 27 core cycles");
 
     // aiding switched off and on again while L5 stays faded
@@ -862,6 +984,10 @@
       reg_read(channel_address(band, 0, FIELD_CARRIER_NOW), later_word[band]);
       check(later_word[band] != first_word[band], $sformatf("band %0d keeps its own loop with no band locked", band));
     end
+
+    // a source dump 18 samples after a held dump, then the largest fade switch of both cases
+    run_fade_skew(switch_largest);
+    figure("fade_switch_cycles", switch_largest);
   endtask
 
   task automatic run_aiding();
