--- a/rtl/ingest.v
+++ b/rtl/ingest.v
@@ -54,7 +54,7 @@
     // those jobs never meet the next burst's factorization.
     wire first = (index == 8'd0) & ~skipping;
     wire start_held = ~cfg_enable | committed[1] | (unfactored != 2'd0);
-    wire training_held = (index == 8'd61) & train_busy;
+    wire training_held = (index == 8'd61) & (train_busy | train_valid);
 
     assign sample_ready = cfg_loaded & ~(first ? start_held : training_held);
 
