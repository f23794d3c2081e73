--- a/tb/smr_tb.sv
+++ b/tb/smr_tb.sv
@@ -97,6 +97,27 @@
     rst_n = 1'b0;
   end
 
+  // scan outputs low in functional use, once a chip reset has been seen at a
+  // clk_core edge
+  bit scan_out_armed = 1'b0;
+  int scan_out_faults = 0;
+
+  always @(posedge clk_core) begin
+    if (rst_n === 1'b0) begin
+      scan_out_armed = 1'b1;
+    end
+    if (scan_out_armed && test_mode === 1'b0 && scan_out !== 4'b0000) begin
+      scan_out_faults = scan_out_faults + 1;
+
+      // report the first few cycles only, and count the rest as failures
+      if (scan_out_faults <= 4) begin
+        fail($sformatf("scan_out is %b with test_mode low", scan_out));
+      end else begin
+        error_count = error_count + 1;
+      end
+    end
+  end
+
   // watchdog
   real watchdog_us;
 
--- a/tb/smr_tb_run_receiver.svh
+++ b/tb/smr_tb_run_receiver.svh
@@ -39,6 +39,15 @@
       power_on();
       progress("resets: minimum chip reset from the start state");
       check_reset_values("after a minimum-length chip reset");
+
+      // read every channel word, set-up and in use, of each band
+      for (int band = 0; band < NUM_BANDS; band++) begin
+        spi_read_words(channel_address(band, 0, FIELD_CTRL), 8 * NUM_CHANNELS, words);
+        foreach (words[k]) begin
+          check_equal(words[k], 32'h0, $sformatf("band %0d channel %0d field %0d after a minimum-length chip reset",
+                                                 band, k / 8, k % 8));
+        end
+      end
       reg_write(REG_TEST_WINDOW, TEST_WINDOW_FLOOR);
       start_one_satellite(CTRL_AIDING_EN | CTRL_TEST_WINDOW_EN | CTRL_LOOP_OPEN, 32'd300, 80);
       released = $realtime - spi_gap_ns - spi_tail_ns - spi_half_ns;
