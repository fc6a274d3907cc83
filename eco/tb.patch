--- a/tb/cci_tb_pkg.sv
+++ b/tb/cci_tb_pkg.sv
@@ -33,6 +33,7 @@
   localparam logic [15:0] MU_RECON_RESET   = 16'h0C03;
   localparam logic [15:0] MU_VICTIM_RESET  = 16'h0B33;
   localparam logic [15:0] MU_VICTIM_SLOW   = 16'h0CCC;
+  localparam logic [15:0] MU_VICTIM_FAST   = 16'h0633;
   localparam logic [15:0] MU_AGGR_FIELDS   = 16'h00FF;
   localparam logic [15:0] MU_RECON_FIELDS  = 16'h0F0F;
   localparam logic [15:0] MU_VICTIM_FIELDS = 16'h0FFF;
--- a/tb/cci_tb.sv
+++ b/tb/cci_tb.sv
@@ -1230,6 +1230,10 @@
       reg_write(REG_MU_VICTIM, MU_VICTIM_SLOW);
       reg_expect(REG_MU_VICTIM, MU_VICTIM_SLOW, "MU_VICTIM before the stream");
     end
+    if (test_name == "single") begin
+      reg_write(REG_MU_VICTIM, MU_VICTIM_FAST);
+      reg_expect(REG_MU_VICTIM, MU_VICTIM_FAST, "MU_VICTIM before the stream");
+    end
     if (test_name == "mac") begin
       reg_write(REG_MU_AGGR, MU_AGGR_MAC);
       reg_expect(REG_MU_AGGR, MU_AGGR_MAC, "MU_AGGR before the stream");
