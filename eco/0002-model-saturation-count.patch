ECO 1, model: per-beat saturation flag, SAT_COUNT, STATUS bit 13 and ID version 2

--- a/model/azdec_model.py
+++ b/model/azdec_model.py
@@ -187,8 +187,16 @@
     return rhe(d * h, 15)
 
 
+def reramp_rounded(si, sq, c, s):
+    return rhe(si * c - sq * s, 24), rhe(si * s + sq * c, 24)
+
+
 def reramp(si, sq, c, s):
-    return sat16(rhe(si * c - sq * s, 24)), sat16(rhe(si * s + sq * c, 24))
+    return tuple(sat16(x) for x in reramp_rounded(si, sq, c, s))
+
+
+def saturates(x):
+    return x != sat16(x)
 
 
 # =============================================================================
@@ -198,6 +206,7 @@
 ADDR_ID          = 0x00
 ADDR_CONTROL     = 0x01
 ADDR_STATUS      = 0x02
+ADDR_SAT_COUNT   = 0x03
 ADDR_K0          = 0x04
 ADDR_K1          = 0x05
 ADDR_K2          = 0x06
@@ -209,13 +218,15 @@
 ADDR_BANK0_TAP0  = 0x10
 ADDR_BANK1_TAP0  = 0x20
 
-ID_VALUE         = 0x415A4401
+ID_VALUE         = 0x415A4402
 STRIP_LEN_RESET  = 512
+SAT_COUNT_LIMIT  = 0xFFFF
 
 REGISTERS = {
     "ID":          ADDR_ID,
     "CONTROL":     ADDR_CONTROL,
     "STATUS":      ADDR_STATUS,
+    "SAT_COUNT":   ADDR_SAT_COUNT,
     "K0":          ADDR_K0,
     "K1":          ADDR_K1,
     "K2":          ADDR_K2,
@@ -237,8 +248,9 @@
 LONG_LINE        = 1 << 10
 BANK_LOCKED      = 1 << 11
 DROPPED          = 1 << 12
+SATURATED        = 1 << 13
 
-STICKY_BITS = STRIP_LEN_ERR | SHORT_LINE | LONG_LINE | BANK_LOCKED | DROPPED
+STICKY_BITS = STRIP_LEN_ERR | SHORT_LINE | LONG_LINE | BANK_LOCKED | DROPPED | SATURATED
 TIMING_BITS = BUSY | DRAINING
 
 # write outcomes
@@ -314,6 +326,7 @@
         self.bank = 0
         self.taps = [[0] * 16, [0] * 16]
         self.sticky = 0
+        self.sat_count = 0
         self.armed = None
         self.active = None
         self.burst = None
@@ -346,6 +359,8 @@
         elif addr == ADDR_STATUS:
             value = self.status()
             mask &= ~TIMING_BITS
+        elif addr == ADDR_SAT_COUNT:
+            value = self.sat_count
         elif addr in self.shadow:
             value = self.shadow[addr]
         elif addr == ADDR_STRIP_LEN:
@@ -383,6 +398,8 @@
                 self.commit()
         elif addr == ADDR_STATUS:
             self.sticky &= ~(data & STICKY_BITS)
+        elif addr == ADDR_SAT_COUNT:
+            self.sat_count = 0
         elif addr in self.shadow:
             self.shadow[addr] = data
         elif addr == ADDR_STRIP_LEN:
@@ -507,15 +524,26 @@
 
         for j in range(pairs):
             bins = []
+            saturated = False
             for lane in range(2):
                 b = 2 * j + lane
                 c, s = phasor(phases[j][lane])
-                bins.append(reramp(sum_i[b], sum_q[b], c, s))
-            self.outputs.append((pack_beat(*bins), j == pairs - 1, first and j == 0))
+                rounded = reramp_rounded(sum_i[b], sum_q[b], c, s)
+                saturated |= any(saturates(x) for x in rounded)
+                bins.append(tuple(sat16(x) for x in rounded))
+            self.outputs.append((pack_beat(*bins), j == pairs - 1, first and j == 0, saturated))
+            self.count_output(saturated)
 
         burst.reramp_seeds.step()
         burst.output_line += 1
 
+    # The model counts a beat when it is emitted. The block counts it when it
+    # is transferred, so the two agree once every emitted beat has left.
+    def count_output(self, saturated):
+        if saturated:
+            self.sat_count = min(self.sat_count + 1, SAT_COUNT_LIMIT)
+            self.sticky |= SATURATED
+
     # -------------------------------------------------------------------------
     # Convenience
     # -------------------------------------------------------------------------
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -153,6 +153,7 @@
     for m in range(len(lines) // 4):
         phases = [v for pair in pair_phases(*next(reramp_seeds), bins // 2) for v in pair]
         out = []
+        clipped = []
         for b in range(bins):
             si = sq = 0
             for k in range(16):
@@ -160,8 +161,11 @@
                 if n >= 0:
                     si += tap_product(samples[n][b][0], taps[k])
                     sq += tap_product(samples[n][b][1], taps[k])
-            out.append(reramp(wrap(si, 24), wrap(sq, 24), *phasor(phases[b])))
-        beats += [(pack_beat(out[j], out[j + 1]), j == bins - 2, m == 0 and j == 0)
+            rounded = reramp_rounded(wrap(si, 24), wrap(sq, 24), *phasor(phases[b]))
+            out.append(tuple(sat16(x) for x in rounded))
+            clipped.append(any(x < -32768 or x > 32767 for x in rounded))
+        beats += [(pack_beat(out[j], out[j + 1]), j == bins - 2, m == 0 and j == 0,
+                   clipped[j] or clipped[j + 1])
                   for j in range(0, bins, 2)]
     return beats
 
@@ -175,7 +179,8 @@
     for n, line in enumerate(lines):
         model.line(line, user=n == 0)
     assert model.outputs == direct_outputs(ROTATING, [wrap(h, 16) for h in taps], lines)
-    assert model.read(ADDR_STATUS)[0] == ARMED | ACTIVE
+    saturated = SATURATED if any(beat[3] for beat in model.outputs) else 0
+    assert model.read(ADDR_STATUS)[0] == ARMED | ACTIVE | saturated
 
 
 def test_single_bin_impulse():
@@ -192,7 +197,7 @@
     assert len(outputs) == 6 * 64
     for m in range(6):
         beats = outputs[64 * m: 64 * m + 64]
-        bins = [b for data, _, _ in beats for b in unpack_beat(data)]
+        bins = [b for data, *_ in beats for b in unpack_beat(data)]
         assert all(b == (0, 0) for k, b in enumerate(bins) if k != 77)
         i, q = bins[77]
         if m < 4:
@@ -337,12 +342,12 @@
 
 def test_register_values():
     model = Azdec()
-    assert model.read(ADDR_ID) == (0x415A4401, 0xFFFFFFFF)
+    assert model.read(ADDR_ID) == (0x415A4402, 0xFFFFFFFF)
     assert model.read(ADDR_STRIP_LEN)[0] == 512
     assert model.read(ADDR_CONTROL)[0] == 0
     assert model.read(ADDR_STATUS) == (0, 0xFFFFFFFF & ~(BUSY | DRAINING))
     assert model.write(ADDR_ID, 0) == WRITE_IGNORED and model.read(ADDR_ID)[0] == ID_VALUE
-    assert model.write(0x03, 5) == WRITE_IGNORED and model.read(0x03)[0] == 0
+    assert model.write(0x07, 5) == WRITE_IGNORED and model.read(0x07)[0] == 0
     assert model.write(0x30, 5) == WRITE_IGNORED and model.read(0xFF)[0] == 0
     model.write(ADDR_K1, -5)
     assert model.read(ADDR_K1)[0] == 0xFFFFFFFB
@@ -409,6 +414,127 @@
 
 
 # =============================================================================
+# Output saturation
+# =============================================================================
+
+EDGE_TAPS = [0x7FFF, 0x0100] + [0] * 14
+
+# Inputs of bin 2j on lines 3 and 2 for output beat j, with every phase
+# zero, then oI before and after rounding and whether it saturates. The
+# ties round to even, so 32767.5 saturates and -32768.5 does not.
+EDGE_CASES = [
+    ((32767, -1102), (254, 235), Fraction(65535, 2) - Fraction(1, 1 << 24), 32767, False),
+    ((32767, -1254), (254, 224), Fraction(65535, 2), 32767, True),
+    ((-32768, -1812), (-253, 295), Fraction(-65537, 2), -32768, False),
+    ((-32768, -1660), (-253, 306), Fraction(-65537, 2) - Fraction(1, 1 << 24), -32768, True),
+]
+
+
+def test_saturation_edges_after_rounding():
+    model = Azdec()
+    configure(model, EDGE_TAPS)
+    lines = [[(0, 0)] * 64 for _ in range(4)]
+    for j, (near, far, _, _, _) in enumerate(EDGE_CASES):
+        lines[3][2 * j] = near
+        lines[2][2 * j] = far
+    for n, line in enumerate(lines):
+        model.line(line, user=n == 0)
+
+    c, s = phasor(0)
+    outputs = model.take_outputs()
+    assert len(outputs) == 32
+    for j, (_, _, exact, value, saturated) in enumerate(EDGE_CASES):
+        si, sq = model.burst.sum_i[0][2 * j], model.burst.sum_q[0][2 * j]
+        assert Fraction(si * c - sq * s, 1 << 24) == exact, j
+        data, _, _, flag = outputs[j]
+        (i, q), other = unpack_beat(data)
+        assert i == value and abs(q) < 2000 and other == (0, 0), (j, i, q)
+        assert flag == saturated, j
+    assert not any(flag for *_, flag in outputs[4:])
+    assert model.read(ADDR_SAT_COUNT)[0] == 2
+    assert model.read(ADDR_STATUS)[0] & SATURATED
+
+
+def test_saturation_rounding_helpers():
+    step = 1 << 16
+    assert reramp_rounded(8388479, 0, step, step) == (32767, 32767)
+    assert reramp_rounded(8388480, 0, step, step) == (32768, 32768)
+    assert reramp_rounded(-4194368, 4194368, step, step) == (-32768, 0)
+    assert reramp_rounded(-4194369, 4194368, step, step) == (-32769, 0)
+    assert [saturates(x) for x in (32767, 32768, -32768, -32769, 0)] == [False, True, False, True, False]
+
+
+def test_saturation_clips_both_ways():
+    rnd = random.Random(21)
+    taps = [rnd.choice([0x7FFF, -0x8000, 0x6000]) for _ in range(4)] + [0] * 12
+    lines = [random_line(rnd, 64, 32767) for _ in range(12)]
+    model = Azdec()
+    configure(model, taps, **ROTATING)
+    for n, line in enumerate(lines):
+        model.line(line, user=n == 0)
+    assert model.outputs == direct_outputs(ROTATING, [wrap(h, 16) for h in taps], lines)
+
+    flagged = [beat for beat in model.outputs if beat[3]]
+    samples = [x for data, *_ in flagged for b in unpack_beat(data) for x in b]
+    assert 0 < len(flagged) < len(model.outputs)
+    assert 32767 in samples and -32768 in samples
+    for data, _, _, flag in model.outputs:
+        if flag:
+            assert any(x in (32767, -32768) for b in unpack_beat(data) for x in b)
+    assert model.read(ADDR_SAT_COUNT)[0] == len(flagged)
+
+
+def saturated_burst(model, lines=4):
+    for n in range(lines):
+        model.line([(32767, 32767)] * 64, user=n == 0)
+    outputs = model.take_outputs()
+    assert outputs and all(flag for *_, flag in outputs)
+    assert all(data == 0x7FFF7FFF7FFF7FFF for data, *_ in outputs)
+    return len(outputs)
+
+
+def test_sat_count_holds_and_clears():
+    model = Azdec()
+    configure(model, EDGE_TAPS)
+    assert model.read(ADDR_SAT_COUNT) == (0, 0xFFFFFFFF)
+    for _ in range(SAT_COUNT_LIMIT - 40):
+        model.count_output(True)
+    model.count_output(False)
+    assert model.read(ADDR_SAT_COUNT)[0] == 0xFFFF - 40
+    assert saturated_burst(model) == 32
+    assert model.read(ADDR_SAT_COUNT)[0] == 0xFFFF - 8
+    saturated_burst(model)
+    assert model.read(ADDR_SAT_COUNT)[0] == 0xFFFF
+    saturated_burst(model)
+    assert model.read(ADDR_SAT_COUNT)[0] == 0xFFFF
+
+    # a write of any data clears the count alone, a W1C of bit 13 the flag alone
+    assert model.write(ADDR_SAT_COUNT, 0x1234) == WRITE_DONE
+    assert model.read(ADDR_SAT_COUNT)[0] == 0
+    assert model.read(ADDR_STATUS)[0] & SATURATED
+    saturated_burst(model)
+    assert model.write(ADDR_STATUS, SATURATED) == WRITE_DONE
+    assert model.read(ADDR_STATUS)[0] == ARMED | ACTIVE
+    assert model.read(ADDR_SAT_COUNT)[0] == 32
+    model.write(ADDR_STATUS, STICKY_BITS & ~SATURATED)
+    saturated_burst(model)
+    model.write(ADDR_STATUS, STICKY_BITS & ~SATURATED)
+    assert model.read(ADDR_STATUS)[0] & SATURATED
+    assert model.read(ADDR_SAT_COUNT)[0] == 64
+
+
+def test_sat_count_resets():
+    model = Azdec()
+    configure(model, EDGE_TAPS)
+    saturated_burst(model)
+    model.reset_reg()
+    assert model.read(ADDR_SAT_COUNT)[0] == 32 and model.read(ADDR_STATUS)[0] & SATURATED
+    model.reset_core()
+    assert model.read(ADDR_SAT_COUNT)[0] == 0 and model.read(ADDR_STATUS)[0] == 0
+    assert model.read(ADDR_ID)[0] == 0x415A4402
+
+
+# =============================================================================
 # Runner
 # =============================================================================
 
