--- a/tb/smr_tb_setup.svh
+++ b/tb/smr_tb_setup.svh
@@ -67,9 +67,18 @@
     spi_cs_n = 1'b0;
     #(1.0);
     spi_cs_n = 1'b1;
+
+    // Raise test_mode around the rst_n fall, which comes before the first
+    // clk_core edge. Test mode passes rst_n straight to the core and sample
+    // resets, so they fall too when their synchronizers start low. Without
+    // that edge the channel words behind clock gates, which get no clock
+    // under the reset, would keep their start values.
+    test_mode = 1'b1;
     #(1.0);
     rst_n = 1'b0;
-    #(power_on_ns);
+    #(1.0);
+    test_mode = 1'b0;
+    #(power_on_ns - 1.0);
     rst_n = 1'b1;
     #(200.0);
     progress("chip reset released");
