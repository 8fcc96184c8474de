--- a/rtl/trellis.v
+++ b/rtl/trellis.v
@@ -38,6 +38,7 @@
     reg  [1:0] rest;
     reg  [7:0] entry;
     reg        finish;
+    reg        finish_pending;
 
     wire open_trace = N == 4 ? !pending : !pending && !trace_busy;
     wire launch = !active && rest == 2'd0 && open_trace && burst_valid;
@@ -319,11 +320,13 @@
         if (!rst_n) begin
             t_write_enable <= 1'b0;
             t_write_address <= 7'd0;
+            finish_pending <= 1'b0;
             finish <= 1'b0;
         end else begin
             t_write_enable <= word_valid;
             t_write_address <= {word_control[7], word_step[5:0]};
-            finish <= word_valid && word_control[7] && word_step == 7'd60;
+            finish_pending <= word_valid && word_control[7] && word_step == 7'd60;
+            finish <= finish_pending;
         end
     end
 
