ECO 2, model: SHORT_COUNT at 0x07, counted at each line ended early, and ID version 3

--- a/model/azdec_model.py
+++ b/model/azdec_model.py
@@ -210,6 +210,7 @@
 ADDR_K0          = 0x04
 ADDR_K1          = 0x05
 ADDR_K2          = 0x06
+ADDR_SHORT_COUNT = 0x07
 ADDR_T_START     = 0x08
 ADDR_DT          = 0x09
 ADDR_T_OUT_START = 0x0A
@@ -218,9 +219,10 @@
 ADDR_BANK0_TAP0  = 0x10
 ADDR_BANK1_TAP0  = 0x20
 
-ID_VALUE         = 0x415A4402
+ID_VALUE         = 0x415A4403
 STRIP_LEN_RESET  = 512
 SAT_COUNT_LIMIT  = 0xFFFF
+SHORT_COUNT_LIMIT = 0xFF
 
 REGISTERS = {
     "ID":          ADDR_ID,
@@ -230,6 +232,7 @@
     "K0":          ADDR_K0,
     "K1":          ADDR_K1,
     "K2":          ADDR_K2,
+    "SHORT_COUNT": ADDR_SHORT_COUNT,
     "T_START":     ADDR_T_START,
     "DT":          ADDR_DT,
     "T_OUT_START": ADDR_T_OUT_START,
@@ -327,6 +330,7 @@
         self.taps = [[0] * 16, [0] * 16]
         self.sticky = 0
         self.sat_count = 0
+        self.short_count = 0
         self.armed = None
         self.active = None
         self.burst = None
@@ -361,6 +365,8 @@
             mask &= ~TIMING_BITS
         elif addr == ADDR_SAT_COUNT:
             value = self.sat_count
+        elif addr == ADDR_SHORT_COUNT:
+            value = self.short_count
         elif addr in self.shadow:
             value = self.shadow[addr]
         elif addr == ADDR_STRIP_LEN:
@@ -400,6 +406,8 @@
             self.sticky &= ~(data & STICKY_BITS)
         elif addr == ADDR_SAT_COUNT:
             self.sat_count = 0
+        elif addr == ADDR_SHORT_COUNT:
+            self.short_count = 0
         elif addr in self.shadow:
             self.shadow[addr] = data
         elif addr == ADDR_STRIP_LEN:
@@ -474,7 +482,7 @@
         self.burst = Burst(self.active)
 
     def _end_line_early(self):
-        self.sticky |= SHORT_LINE
+        self.count_short_line()
         self.line_pairs.extend([0] * (self.burst.params.pairs - len(self.line_pairs)))
         self._complete_line()
 
@@ -544,6 +552,12 @@
             self.sat_count = min(self.sat_count + 1, SAT_COUNT_LIMIT)
             self.sticky |= SATURATED
 
+    # A TUSER beat in mid-line that also carries TLAST ends two lines early:
+    # the cut line and its own one-beat line.
+    def count_short_line(self):
+        self.short_count = min(self.short_count + 1, SHORT_COUNT_LIMIT)
+        self.sticky |= SHORT_LINE
+
     # -------------------------------------------------------------------------
     # Convenience
     # -------------------------------------------------------------------------
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -342,12 +342,13 @@
 
 def test_register_values():
     model = Azdec()
-    assert model.read(ADDR_ID) == (0x415A4402, 0xFFFFFFFF)
+    assert model.read(ADDR_ID) == (0x415A4403, 0xFFFFFFFF)
     assert model.read(ADDR_STRIP_LEN)[0] == 512
     assert model.read(ADDR_CONTROL)[0] == 0
     assert model.read(ADDR_STATUS) == (0, 0xFFFFFFFF & ~(BUSY | DRAINING))
     assert model.write(ADDR_ID, 0) == WRITE_IGNORED and model.read(ADDR_ID)[0] == ID_VALUE
-    assert model.write(0x07, 5) == WRITE_IGNORED and model.read(0x07)[0] == 0
+    assert model.write(0x0D, 5) == WRITE_IGNORED and model.read(0x0D)[0] == 0
+    assert model.write(ADDR_SHORT_COUNT, 5) == WRITE_DONE and model.read(ADDR_SHORT_COUNT) == (0, 0xFFFFFFFF)
     assert model.write(0x30, 5) == WRITE_IGNORED and model.read(0xFF)[0] == 0
     model.write(ADDR_K1, -5)
     assert model.read(ADDR_K1)[0] == 0xFFFFFFFB
@@ -531,7 +532,81 @@
     assert model.read(ADDR_SAT_COUNT)[0] == 32 and model.read(ADDR_STATUS)[0] & SATURATED
     model.reset_core()
     assert model.read(ADDR_SAT_COUNT)[0] == 0 and model.read(ADDR_STATUS)[0] == 0
-    assert model.read(ADDR_ID)[0] == 0x415A4402
+    assert model.read(ADDR_ID)[0] == 0x415A4403
+
+
+# =============================================================================
+# Short-line count
+# =============================================================================
+
+def short_lines(model, count):
+    """count one-beat lines of a burst, each ended early by TLAST."""
+    for n in range(count):
+        model.beat(pack_beat((n, 1), (2, n)), True, n == 0)
+
+
+def test_short_count_kinds():
+    rnd = random.Random(31)
+    lines = [random_line(rnd, 64) for _ in range(8)]
+    stream = well_formed(lines)
+
+    # TLAST early, then TUSER in mid-line
+    model = run(stream[:40] + [(stream[40][0], True, False)] + stream[64:70] + stream[:64])
+    assert model.read(ADDR_SHORT_COUNT)[0] == 2
+    assert model.read(ADDR_STATUS)[0] & SHORT_LINE
+
+    # TUSER with TLAST in mid-line ends the cut line and its own
+    model = run(stream[:70] + [(stream[0][0], True, True)] + stream[32:64])
+    assert model.read(ADDR_SHORT_COUNT)[0] == 2
+
+    # the same beat in the excess of a long line ends its own line only
+    model = run(stream[:63] + [(stream[63][0], False, False)] + [(stream[0][0], True, True)])
+    assert model.read(ADDR_SHORT_COUNT)[0] == 1
+    assert model.read(ADDR_STATUS)[0] & (SHORT_LINE | LONG_LINE) == SHORT_LINE
+
+    # well-formed, long and dropped lines are not counted
+    model = run(stream[:63] + [(stream[63][0], False, False), (5, True, False)] + stream[64:])
+    assert model.read(ADDR_SHORT_COUNT)[0] == 0
+    assert model.read(ADDR_STATUS)[0] & (SHORT_LINE | LONG_LINE) == LONG_LINE
+    model = Azdec()
+    model.beat(7, True, False)
+    model.beat(8, True, True)
+    assert model.read(ADDR_SHORT_COUNT)[0] == 0 and model.read(ADDR_STATUS)[0] == DROPPED
+
+
+def test_short_count_holds_and_clears():
+    model = Azdec()
+    configure(model, [0x4000] + [0] * 15)
+    assert model.read(ADDR_SHORT_COUNT) == (0, 0xFFFFFFFF)
+    short_lines(model, SHORT_COUNT_LIMIT - 1)
+    assert model.read(ADDR_SHORT_COUNT)[0] == 0xFE
+    short_lines(model, 1)
+    assert model.read(ADDR_SHORT_COUNT)[0] == 0xFF
+    short_lines(model, 40)
+    assert model.read(ADDR_SHORT_COUNT)[0] == 0xFF
+    assert len(model.outputs) == 32 * ((SHORT_COUNT_LIMIT + 40) // 4)
+
+    # a write of any data clears the count alone, a W1C of bit 9 the flag alone
+    assert model.write(ADDR_SHORT_COUNT, 0xFFFFFFFF) == WRITE_DONE
+    assert model.read(ADDR_SHORT_COUNT)[0] == 0
+    assert model.read(ADDR_STATUS)[0] & SHORT_LINE
+    short_lines(model, 3)
+    assert model.write(ADDR_STATUS, SHORT_LINE) == WRITE_DONE
+    assert not model.read(ADDR_STATUS)[0] & SHORT_LINE
+    assert model.read(ADDR_SHORT_COUNT)[0] == 3
+    model.write(ADDR_STATUS, STICKY_BITS & ~SHORT_LINE)
+    model.write(ADDR_SAT_COUNT, 0)
+    assert model.read(ADDR_SHORT_COUNT)[0] == 3
+
+
+def test_short_count_resets():
+    model = Azdec()
+    configure(model, [0x4000] + [0] * 15)
+    short_lines(model, 5)
+    model.reset_reg()
+    assert model.read(ADDR_SHORT_COUNT)[0] == 5 and model.read(ADDR_STATUS)[0] & SHORT_LINE
+    model.reset_core()
+    assert model.read(ADDR_SHORT_COUNT)[0] == 0 and model.read(ADDR_STATUS)[0] == 0
 
 
 # =============================================================================
