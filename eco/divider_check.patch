--- a/rtl/cci_acq_divider.sv
+++ b/rtl/cci_acq_divider.sv
@@ -28,6 +28,15 @@
   assign widened      = {remainder, dividend_bit};
   assign trial        = widened - {2'b00, held_divisor};
 
+  // The divisor is held across jobs, and only the acquisition schedule keeps
+  // the next job's load behind the end of a division.
+  always_ff @(posedge clk) begin
+    if (rst_n && load) begin
+      assert (steps_left == 4'd0 && !start)
+        else $error("divider: divisor loaded during a division");
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       remainder     <= '0;
