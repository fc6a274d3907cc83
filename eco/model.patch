--- a/model/exact_front.py
+++ b/model/exact_front.py
@@ -10,6 +10,9 @@
 PREAMBLE_LEN = channel.PREAMBLE_LEN
 SPACING = channel.SPACING
 VICTIM_DELAY = 3
+NCO_PHASE_STEP = 64
+NCO_FREQUENCY_STEP = 4
+NCO_DELAY = 4
 QPSK, QAM16, QAM64 = 0, 1, 2
 
 # register reset values
@@ -364,13 +367,27 @@
         self.mu_preamble = 0
         self.mu_data = 0
         self.taps = [[[0, 0] for _ in range(4)] for _ in range(2)]
+        self.gains = [[0, 0], [0, 0]]
+        self.slots = 0
+        self.pending = []
 
     def slot(self, word, clip, start, n, active, burst, acq, mu_recon, window, current):
         """One victim read: the cleaned samples (c0i, c0q, c1i, c1q).
 
         window holds the coded decisions d[n+1], d[n], d[n-1], d[n-2]; current is the decision d[n].
         """
+        # updates of the reference gains and the victim NCO, four slots late
+        for due, gain_steps, sign in [entry for entry in self.pending if entry[0] <= self.slots]:
+            for gain, (step_i, step_q) in zip(self.gains, gain_steps):
+                gain[0] = saturate(gain[0] + step_i, 14)
+                gain[1] = saturate(gain[1] + step_q, 14)
+            self.step = (self.step + NCO_FREQUENCY_STEP * sign) & 0xFFFF
+            self.psi = (self.psi + NCO_PHASE_STEP * sign) & 0xFFFF
+        self.pending = [entry for entry in self.pending if entry[0] > self.slots]
+        self.slots += 1
+
         psi_now = 0 if start else self.psi
+        self.phase = psi_now
         step_now = acq["fv"] if start else self.step
         psel = burst["psel"] if start else self.psel
         preamble = n < PREAMBLE_LEN
@@ -380,6 +397,7 @@
             self.amod = burst["amod"]
             self.psel = burst["psel"]
             self.taps = [[[0, 0] for _ in range(4)] for _ in range(2)]
+            self.gains = [[4 * part for part in acq["gv"][0]], [4 * part for part in acq["gv"][1]]]
         shift = (self.mu_preamble if preamble else self.mu_data) + MODULATION_SHIFT.get(self.amod, 0)
         self.psi = (psi_now + step_now) & 0xFFFF
         self.step = step_now
@@ -395,9 +413,11 @@
             pv = PREAMBLES[psel]
             now, following = pv[n], pv[n + 1]
             for p in (0, 1):
-                (g0i, g0q), (g1i, g1q) = acq["gv"][2 * p], acq["gv"][2 * p + 1]
+                (g0i, g0q), (g1i, g1q) = self.gains if p == 0 else (acq["gv"][2], acq["gv"][3])
                 ref_i = g0i * now[0] - g0q * now[1] + g1i * following[0] - g1q * following[1]
                 ref_q = g0i * now[1] + g0q * now[0] + g1i * following[1] + g1q * following[0]
+                if p == 0:
+                    ref_i, ref_q = ref_i >> 2, ref_q >> 2
                 references[p] = (saturate(ref_i, 11), saturate(ref_q, 11))
 
         update = active and not clip and current.active and n != PREAMBLE_LEN - 1
@@ -436,6 +456,21 @@
             clean_i = residual_i * cos_theta + residual_q * sin_theta
             clean_q = residual_q * cos_theta - residual_i * sin_theta
             cleaned += [saturate(clean_i >> 9, 12), saturate(clean_q >> 9, 12)]
+
+        # The phase-0 reference follows the cleaned preamble, and its phase
+        # error steers the victim NCO, so that neither rests on acquisition
+        # alone (case C14).
+        if preamble and active and not clip and n != PREAMBLE_LEN - 1:
+            ref_i, ref_q = references[0]
+            error_i, error_q = cleaned[0] - ref_i, cleaned[1] - ref_q
+            gain_steps = []
+            for symbol_i, symbol_q in (pv[n], pv[n + 1]):
+                product_i = error_i * symbol_i + error_q * symbol_q
+                product_q = error_q * symbol_i - error_i * symbol_q
+                gain_steps.append(((product_i + 4) >> 3, (product_q + 4) >> 3))
+            detector = error_q * (1 if ref_i >= 0 else -1) - error_i * (1 if ref_q >= 0 else -1)
+            sign = (detector > 0) - (detector < 0)
+            self.pending.append((self.slots + NCO_DELAY - 1, gain_steps, sign))
         return tuple(cleaned)
 
 
@@ -511,6 +546,7 @@
                 "clean": [], "clip": [], "decisions": [], "acq": acquisition, "vinit": acquisition["vinit"],
                 "fv": acquisition["fv"], "fa": acquisition["fa"]})
             entry["clean"].append(cleaned)
+            entry.setdefault("psi", []).append(reconstruction.phase)
             entry["clip"].append(victim_clip[victim_word])
             entry["decisions"].append((current.level_i, current.level_q, current.active))
     return results
--- a/model/figures.py
+++ b/model/figures.py
@@ -60,7 +60,7 @@
 def residual_power(burst, samples, front):
     symbols = np.arange(PREAMBLE_LEN, burst["vlen"])
     truth = true_interference(burst)
-    phasor = np.array([complex(*cci_exact.lane_sincos((front["fv"] * n) & 0xFFFF)) / 512 for n in symbols])
+    phasor = np.array([complex(*cci_exact.lane_sincos(front["psi"][n])) / 512 for n in symbols])
     error = power = 0.0
     for phase in (0, 1):
         received = samples[0, 0, 0, phase, START + symbols, :]
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -470,7 +470,10 @@
 
 
 def run_single():
+    # A DFE step shift of 6 reaches the low bits of the DFE gradient, which
+    # the reset shift of 11 drops.
     run = Run("single", 105, 2400)
+    run.mu_victim = 0x0633
     run.burst(0, 2, 80, 203, QAM16, QPSK, lead=300)
     return run
 
