--- a/tb/smr_tb_exceptions.svh
+++ b/tb/smr_tb_exceptions.svh
@@ -40,6 +40,14 @@
     frame_cut = rst_n !== 1'b1;
   end
 
+  // Clear the frame's count at its end as well. At the next spi_cs_n fall
+  // MISO moves as its pad turns on, and the check of that change may run
+  // before the frame start above has cleared the count.
+  always @(posedge spi_cs_n) begin
+    frame_rises = 0;
+    frame_read = 1'b0;
+  end
+
   // ignore a frame that a chip reset cuts
   always @(negedge rst_n) begin
     frame_cut = 1'b1;
