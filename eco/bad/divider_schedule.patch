--- a/rtl/cci_acquire.sv
+++ b/rtl/cci_acquire.sv
@@ -364,7 +364,7 @@
   logic             divisor_load;
   logic             divide_start;
 
-  assign divisor_load = engine_load && (engine_round == 2'd1);
+  assign divisor_load = engine_load;
   assign divide_start = hand_over;
 
   always_ff @(posedge clk or negedge rst_n) begin
