--- a/rtl/prefilter.v
+++ b/rtl/prefilter.v
@@ -848,7 +848,7 @@
 
     wire signed [11:0] turn_difference = $signed(turn_phi[10:0]) - $signed(turn_phi[21:11]);
     wire signed [11:0] turn_sum = $signed(turn_phi[10:0]) + $signed(turn_phi[21:11]);
-    wire [21:0] turned = {rotation(turn_sum), rotation(turn_difference)};
+    wire [21:0] turned = {rotation(turn_sum) & ~11'd1, rotation(turn_difference)};
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
