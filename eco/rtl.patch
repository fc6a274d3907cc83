Reason: case C14 of the design review (victim reference and frequency on the cleaned preamble).
--- a/rtl/cci_recon.sv
+++ b/rtl/cci_recon.sv
@@ -26,7 +26,11 @@
 
   localparam int TAPS = 4;
 
+  // The preamble symbols lead the record, so that the older fields keep
+  // their bit positions.
   typedef struct packed {
+    logic [1:0]  pilot;
+    logic [1:0]  pilot_next;
     logic        valid;
     logic [1:0]  carrier;
     logic        start;
@@ -50,6 +54,20 @@
   logic [3:0][44:0] burst_desc;
   logic [3:0]       burst_tag;
 
+  // Phase-0 reference gains a_0, a_1 in quarter units
+  logic [3:0][1:0][13:0] gain_i;
+  logic [3:0][1:0][13:0] gain_q;
+
+  // Tracking updates from stage G2
+  logic                  track_valid;
+  logic [1:0]            track_carrier;
+  logic signed [10:0]    track_step_i [2];
+  logic signed [10:0]    track_step_q [2];
+  logic                  track_up;
+  logic                  track_down;
+  logic [15:0]           phase_adjust;
+  logic [15:0]           step_adjust;
+
   logic [1:0]  carrier;
   logic [15:0] psi_now;
   logic [15:0] step_now;
@@ -63,7 +81,12 @@
   assign psel_now     = victim_sym.start ? victim_desc.psel : burst_psel[carrier];
   assign preamble_now = (victim_sym.n < 12'(PREAMBLE_LEN));
   assign tag_now      = victim_sym.start ? ~burst_tag[carrier] : burst_tag[carrier];
+  assign phase_adjust = track_up ? 16'd64 : (track_down ? -16'd64 : 16'd0);
+  assign step_adjust  = track_up ? 16'd4 : (track_down ? -16'd4 : 16'd0);
 
+  // A tracking update of symbol n lands between the reads of n+3 and n+4 of
+  // its carrier, so it never meets a read of that carrier, and a burst start
+  // read later overrides it.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       psi_phase         <= '0;
@@ -73,15 +96,51 @@
       burst_mu_data     <= '0;
       burst_desc        <= '0;
       burst_tag         <= '0;
-    end else if (victim_sym.valid) begin
-      psi_phase[carrier] <= psi_now + step_now;
-      psi_step[carrier]  <= step_now;
-      burst_tag[carrier] <= tag_now;
-      if (victim_sym.start) begin
-        burst_psel[carrier]        <= victim_desc.psel;
-        burst_mu_preamble[carrier] <= mu_recon[3:0];
-        burst_mu_data[carrier]     <= mu_recon[11:8];
-        burst_desc[carrier]        <= victim_desc;
+    end else begin
+      if (track_valid) begin
+        psi_phase[track_carrier] <= psi_phase[track_carrier] + phase_adjust;
+        psi_step[track_carrier]  <= psi_step[track_carrier] + step_adjust;
+      end
+      if (victim_sym.valid) begin
+        psi_phase[carrier] <= psi_now + step_now;
+        psi_step[carrier]  <= step_now;
+        burst_tag[carrier] <= tag_now;
+        if (victim_sym.start) begin
+          burst_psel[carrier]        <= victim_desc.psel;
+          burst_mu_preamble[carrier] <= mu_recon[3:0];
+          burst_mu_data[carrier]     <= mu_recon[11:8];
+          burst_desc[carrier]        <= victim_desc;
+        end
+      end
+    end
+  end
+
+  function automatic logic [13:0] saturate_14(input logic signed [14:0] value);
+    if (value > 15'sd8191) begin
+      return 14'sd8191;
+    end else if (value < -15'sd8192) begin
+      return -14'sd8192;
+    end else begin
+      return value[13:0];
+    end
+  endfunction
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      gain_i <= '0;
+      gain_q <= '0;
+    end else begin
+      if (track_valid) begin
+        for (int l = 0; l < 2; l++) begin
+          gain_i[track_carrier][l] <= saturate_14(15'($signed(gain_i[track_carrier][l])) + 15'(track_step_i[l]));
+          gain_q[track_carrier][l] <= saturate_14(15'($signed(gain_q[track_carrier][l])) + 15'(track_step_q[l]));
+        end
+      end
+      if (victim_sym.valid & victim_sym.start) begin
+        for (int l = 0; l < 2; l++) begin
+          gain_i[carrier][l] <= {acq[carrier].gv_i[l], 2'b00};
+          gain_q[carrier][l] <= {acq[carrier].gv_q[l], 2'b00};
+        end
       end
     end
   end
@@ -93,16 +152,12 @@
 
   meta_t             meta_p0;
   logic [15:0]       psi_p0;
-  logic [1:0]        pilot_p0;
-  logic [1:0]        pilot_next_p0;
   logic signed [7:0] sample_p0 [4];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       meta_p0       <= '0;
       psi_p0        <= '0;
-      pilot_p0      <= '0;
-      pilot_next_p0 <= '0;
       for (int i = 0; i < 4; i++) begin
         sample_p0[i] <= '0;
       end
@@ -117,9 +172,9 @@
       meta_p0.clip      <= victim_sym.clip;
       meta_p0.use_reference <= preamble_now & victim_sym.active;
       meta_p0.mu        <= mu_now;
+      meta_p0.pilot     <= cci_preamble(psel_now, victim_sym.n[6:0]);
+      meta_p0.pilot_next <= cci_preamble(psel_now, victim_sym.n[6:0] + 7'd1);
       psi_p0            <= psi_now;
-      pilot_p0          <= cci_preamble(psel_now, victim_sym.n[6:0]);
-      pilot_next_p0     <= cci_preamble(psel_now, victim_sym.n[6:0] + 7'd1);
       sample_p0[0]      <= victim_sym.s0i;
       sample_p0[1]      <= victim_sym.s0q;
       sample_p0[2]      <= victim_sym.s1i;
@@ -138,17 +193,28 @@
     return bit_value ? -value : value;
   endfunction
 
+  function automatic logic signed [14:0] gain_term(input logic [13:0] gain, input logic bit_value);
+    logic signed [14:0] value;
+    value = 15'($signed(gain));
+    return bit_value ? -value : value;
+  endfunction
+
   meta_t              meta_p1;
   logic [15:0]        phi_p1;
   logic [15:0]        theta_p1;
-  logic signed [13:0] ref_i [2];
-  logic signed [13:0] ref_q [2];
+  logic signed [14:0] ref_i [2];
+  logic signed [14:0] ref_q [2];
   logic signed [7:0]  sample_p1 [4];
   /* verilator lint_off UNUSEDSIGNAL */
   cci_acq_t           acq_p0;
   /* verilator lint_on UNUSEDSIGNAL */
 
-  assign acq_p0 = acq[meta_p0.carrier];
+  logic [1:0][13:0]   gain_p0_i;
+  logic [1:0][13:0]   gain_p0_q;
+
+  assign acq_p0    = acq[meta_p0.carrier];
+  assign gain_p0_i = gain_i[meta_p0.carrier];
+  assign gain_p0_q = gain_q[meta_p0.carrier];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -166,17 +232,25 @@
       meta_p1  <= meta_p0;
       phi_p1   <= dec.phase;
       theta_p1 <= psi_p0 - dec.phase;
-      for (int p = 0; p < 2; p++) begin
-        // g0 x pv[n] + g1 x pv[n+1], pv components +-1
-        ref_i[p] <= 14'(pilot_term(acq_p0.gv_i[2*p], pilot_p0[0]))
-                  - 14'(pilot_term(acq_p0.gv_q[2*p], pilot_p0[1]))
-                  + 14'(pilot_term(acq_p0.gv_i[2*p+1], pilot_next_p0[0]))
-                  - 14'(pilot_term(acq_p0.gv_q[2*p+1], pilot_next_p0[1]));
-        ref_q[p] <= 14'(pilot_term(acq_p0.gv_i[2*p], pilot_p0[1]))
-                  + 14'(pilot_term(acq_p0.gv_q[2*p], pilot_p0[0]))
-                  + 14'(pilot_term(acq_p0.gv_i[2*p+1], pilot_next_p0[1]))
-                  + 14'(pilot_term(acq_p0.gv_q[2*p+1], pilot_next_p0[0]));
-      end
+      // a0 x pv[n] + a1 x pv[n+1], pv components +-1
+      ref_i[0] <= 15'((17'(gain_term(gain_p0_i[0], meta_p0.pilot[0]))
+                     - 17'(gain_term(gain_p0_q[0], meta_p0.pilot[1]))
+                     + 17'(gain_term(gain_p0_i[1], meta_p0.pilot_next[0]))
+                     - 17'(gain_term(gain_p0_q[1], meta_p0.pilot_next[1]))) >>> 2);
+      ref_q[0] <= 15'((17'(gain_term(gain_p0_i[0], meta_p0.pilot[1]))
+                     + 17'(gain_term(gain_p0_q[0], meta_p0.pilot[0]))
+                     + 17'(gain_term(gain_p0_i[1], meta_p0.pilot_next[1]))
+                     + 17'(gain_term(gain_p0_q[1], meta_p0.pilot_next[0]))) >>> 2);
+
+      // g0 x pv[n] + g1 x pv[n+1] with the phase-1 acquisition gains
+      ref_i[1] <= 14'(pilot_term(acq_p0.gv_i[2], meta_p0.pilot[0]))
+                - 14'(pilot_term(acq_p0.gv_q[2], meta_p0.pilot[1]))
+                + 14'(pilot_term(acq_p0.gv_i[3], meta_p0.pilot_next[0]))
+                - 14'(pilot_term(acq_p0.gv_q[3], meta_p0.pilot_next[1]));
+      ref_q[1] <= 14'(pilot_term(acq_p0.gv_i[2], meta_p0.pilot[1]))
+                + 14'(pilot_term(acq_p0.gv_q[2], meta_p0.pilot[0]))
+                + 14'(pilot_term(acq_p0.gv_i[3], meta_p0.pilot_next[1]))
+                + 14'(pilot_term(acq_p0.gv_q[3], meta_p0.pilot_next[0]));
       for (int i = 0; i < 4; i++) begin
         sample_p1[i] <= sample_p0[i];
       end
@@ -209,10 +283,10 @@
     .sin   (sin_theta)
   );
 
-  function automatic logic signed [10:0] saturate_11(input logic signed [13:0] value);
-    if (value > 14'sd1023) begin
+  function automatic logic signed [10:0] saturate_11(input logic signed [14:0] value);
+    if (value > 15'sd1023) begin
       return 11'sd1023;
-    end else if (value < -14'sd1024) begin
+    end else if (value < -15'sd1024) begin
       return -11'sd1024;
     end else begin
       return value[10:0];
@@ -846,5 +920,111 @@
       end
     end
   end
+
+  // ==========================================================================
+  // Preamble tracking G1, G2
+  // ==========================================================================
+  // The phase-0 reference and preamble symbols of a symbol reach the output
+  // register together with its cleaned sample.
+  localparam int REF_DELAY = 7;
+
+  logic signed [10:0] ref_line_i [REF_DELAY];
+  logic signed [10:0] ref_line_q [REF_DELAY];
+  logic [1:0]         pilot_out [2];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      for (int k = 0; k < REF_DELAY; k++) begin
+        ref_line_i[k] <= '0;
+        ref_line_q[k] <= '0;
+      end
+      pilot_out[0] <= '0;
+      pilot_out[1] <= '0;
+    end else begin
+      ref_line_i[0] <= ref_p3_i[0];
+      ref_line_q[0] <= ref_p3_q[0];
+      for (int k = 1; k < REF_DELAY; k++) begin
+        ref_line_i[k] <= ref_line_i[k-1];
+        ref_line_q[k] <= ref_line_q[k-1];
+      end
+      pilot_out[0] <= meta_o2.pilot;
+      pilot_out[1] <= meta_o2.pilot_next;
+    end
+  end
+
+  // ---- G1: error against the reference ---------------------------------------
+  logic               track_out;
+  logic               valid_g1;
+  logic [1:0]         carrier_g1;
+  logic signed [12:0] ref_error_g1_i;
+  logic signed [12:0] ref_error_g1_q;
+  logic               ref_neg_g1_i;
+  logic               ref_neg_g1_q;
+  logic [1:0]         pilot_g1 [2];
+
+  // Symbol 63 is left out, because its pv[64] may lie outside the burst.
+  assign track_out = clean.valid & clean.active & ~clean.clip & (clean.n < 12'(PREAMBLE_LEN - 1));
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      valid_g1       <= 1'b0;
+      carrier_g1     <= '0;
+      ref_error_g1_i <= '0;
+      ref_error_g1_q <= '0;
+      ref_neg_g1_i   <= 1'b0;
+      ref_neg_g1_q   <= 1'b0;
+      pilot_g1[0]    <= '0;
+      pilot_g1[1]    <= '0;
+    end else begin
+      valid_g1       <= track_out;
+      carrier_g1     <= clean.carrier;
+      ref_error_g1_i <= 13'($signed(clean.c0i)) - 13'(ref_line_i[REF_DELAY-1]);
+      ref_error_g1_q <= 13'($signed(clean.c0q)) - 13'(ref_line_q[REF_DELAY-1]);
+      ref_neg_g1_i   <= ref_line_i[REF_DELAY-1][10];
+      ref_neg_g1_q   <= ref_line_q[REF_DELAY-1][10];
+      pilot_g1[0]    <= pilot_out[0];
+      pilot_g1[1]    <= pilot_out[1];
+    end
+  end
+
+  // ---- G2: gain steps and phase detector -------------------------------------
+  function automatic logic signed [13:0] signed_term(input logic signed [12:0] value, input logic negate);
+    return negate ? -14'(value) : 14'(value);
+  endfunction
+
+  // d x conj(pv[n+l]), pv components +-1
+  logic signed [13:0] product_i [2];
+  logic signed [13:0] product_q [2];
+  logic signed [14:0] detector;
+
+  always_comb begin
+    for (int l = 0; l < 2; l++) begin
+      product_i[l] = signed_term(ref_error_g1_i, pilot_g1[l][0]) + signed_term(ref_error_g1_q, pilot_g1[l][1]);
+      product_q[l] = signed_term(ref_error_g1_q, pilot_g1[l][0]) + signed_term(ref_error_g1_i, ~pilot_g1[l][1]);
+    end
+    detector = 15'(signed_term(ref_error_g1_q, ref_neg_g1_i)) + 15'(signed_term(ref_error_g1_i, ~ref_neg_g1_q));
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      track_valid   <= 1'b0;
+      track_carrier <= '0;
+      track_up      <= 1'b0;
+      track_down    <= 1'b0;
+      for (int l = 0; l < 2; l++) begin
+        track_step_i[l] <= '0;
+        track_step_q[l] <= '0;
+      end
+    end else begin
+      track_valid   <= valid_g1;
+      track_carrier <= carrier_g1;
+      track_up      <= (detector > 15'sd0);
+      track_down    <= (detector < 15'sd0);
+      for (int l = 0; l < 2; l++) begin
+        track_step_i[l] <= 11'((15'(product_i[l]) + 15'sd4) >>> 3);
+        track_step_q[l] <= 11'((15'(product_q[l]) + 15'sd4) >>> 3);
+      end
+    end
+  end
 
 endmodule
