ECO 1, cases: saturation flags of the expected beats, SAT_COUNT and SATURATED in the runs

--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -31,6 +31,8 @@
 0B    MEASURE    start counting accepted input beats for a figure
 0C    FIGURE     print the figure: a = 1 for in_msps, 2 for in_msps_short
 0E    CLOCK      a = clk_reg period in ps, from the next clk_reg cycle on
+0F    COVER      fail unless event a has happened at least b times so far
+                 (events below)
 ====  =========  ==============================================================
 
 A reset command can hold a register access across the reset. b[2] holds it,
@@ -39,10 +41,27 @@
 expected read data, and c[63:32] the read mask. The master keeps reg_req high
 through the reset, so the access is performed once after it.
 
-The expected-output file holds BEAT words (04, same fields as the command), a
-BOUNDARY word (0D) at every core reset, and END (00). Outputs before a boundary
-may stop short at the reset, and those that arrive must equal the expected ones
-in order.
+The expected-output file holds BEAT words (04, same fields as the command,
+with a[2] set on a saturated beat), a BOUNDARY word (0D) at every core reset,
+and END (00). Outputs before a boundary may stop short at the reset, and those
+that arrive must equal the expected ones in order.
+
+The bench counts saturated transfers from these flags and checks every read
+of SAT_COUNT and of STATUS bit 13 against its own count. A read expects the
+model's value of these bits only where no saturated beat can be in flight
+and no clear has met one since the last clear at rest. The events of COVER
+are listed below.
+
+=====  ========================================================================
+Event  Counted
+=====  ========================================================================
+1      saturated transfers
+2      saturated transfers in the cycle in which m_axis_tready rose
+3      reads of SAT_COUNT or STATUS during which a saturated transfer was
+       counted
+4      writes that clear SAT_COUNT or SATURATED during which a saturated
+       transfer was counted
+=====  ========================================================================
 
 The first line of every file is a comment saying that this script wrote it.
 """
@@ -78,6 +97,12 @@
 OP_FIGURE   = 0x0C
 OP_BOUNDARY = 0x0D
 OP_CLOCK    = 0x0E
+OP_COVER    = 0x0F
+
+COVER_SATURATED   = 1
+COVER_READY_RISE  = 2
+COVER_READ_MEETS  = 3
+COVER_CLEAR_MEETS = 4
 
 FIGURE_IN_MSPS       = 1
 FIGURE_IN_MSPS_SHORT = 2
@@ -114,18 +139,44 @@
         self.expected = []
         self.taken = 0
         self.stalling = (0, 1, 0, 1)
+        self.settled = 0
+        self.count_known = True
+        self.flag_known = True
 
     # outputs
 
     def collect(self):
         outputs = self.model.outputs
-        for data, last, user in outputs[self.taken:]:
-            self.expected.append(word(OP_BEAT, (int(user) << 1) | int(last), 0, data))
+        for data, last, user, saturated in outputs[self.taken:]:
+            marks = (int(saturated) << 2) | (int(user) << 1) | int(last)
+            self.expected.append(word(OP_BEAT, marks, 0, data))
         self.taken = len(outputs)
 
+    def saturated_beats(self, start=0):
+        return sum(1 for w in self.expected[start:] if w >> 120 == OP_BEAT and (w >> 98) & 1)
+
+    # The model counts a beat when it emits the output line, at the last pair
+    # of line 4m + 3, and the block when the beat is transferred, which can
+    # come before that pair. Every beat up to the last wait has been
+    # transferred, so the counts differ only by saturated beats emitted since
+    # and by the output line in progress. A clear that meets such beats
+    # leaves the model's count unknown until a clear at rest.
+    def in_flight(self):
+        self.collect()
+        burst = self.model.burst
+        in_progress = burst is not None and burst.line % 4 == 3 and len(self.model.line_pairs) > 0
+        return in_progress or self.saturated_beats(self.settled) > 0
+
+    def note_clear(self, addr, data):
+        if addr == m.ADDR_SAT_COUNT:
+            self.count_known = not self.in_flight()
+        elif addr == m.ADDR_STATUS and data & m.SATURATED:
+            self.flag_known = not self.in_flight()
+
     # registers
 
     def write(self, addr, data):
+        self.note_clear(addr, to_u32(data))
         outcome = self.model.write(addr, to_u32(data))
         if outcome == m.WRITE_DRAINING:
             raise RuntimeError(f"{self.name}: tap write 0x{addr:02x} to a draining bank")
@@ -133,8 +184,16 @@
         self.collect()
         return outcome
 
-    def read(self, addr, mask=ALL_ONES):
+    def expect(self, addr):
         value, known = self.model.read(addr)
+        if addr == m.ADDR_SAT_COUNT and (self.in_flight() or not self.count_known):
+            known &= ~m.SAT_COUNT_LIMIT
+        if addr == m.ADDR_STATUS and (self.in_flight() or not self.flag_known):
+            known &= ~m.SATURATED
+        return value, known
+
+    def read(self, addr, mask=ALL_ONES):
+        value, known = self.expect(addr)
         self.commands.append(word(OP_READ, addr, mask & known, value))
 
     def read_status(self):
@@ -172,6 +231,10 @@
 
     def wait_all(self, limit=0):
         self.commands.append(word(OP_WAIT, len(self.expected), limit))
+        self.settled = len(self.expected)
+
+    def cover(self, event, least=1):
+        self.commands.append(word(OP_COVER, event, least))
 
     def stall(self, out_pct=0, out_max=1, in_pct=0, in_max=1):
         self.stalling = (out_pct, out_max, in_pct, in_max)
@@ -201,6 +264,9 @@
             self.collect()
             self.expected.append(word(OP_BOUNDARY))
             self.model.reset_core()
+            self.settled = len(self.expected)
+            self.count_known = True
+            self.flag_known = True
         if regp:
             self.model.reset_reg()
         if held is not None:
@@ -209,9 +275,10 @@
             if kind == "write":
                 b |= 1 << 3
                 c = to_u32(held[2])
+                self.note_clear(addr, c)
                 self.model.write(addr, c)
             else:
-                value, known = self.model.read(addr)
+                value, known = self.expect(addr)
                 c = (known << 32) | value
         self.commands.append(word(op, length, b, c))
 
@@ -238,7 +305,8 @@
                     f.write(f"{w:032x}\n")
         beats = sum(1 for w in self.commands if w >> 120 == OP_BEAT)
         outs = sum(1 for w in self.expected if w >> 120 == OP_BEAT)
-        print(f"{self.name:12s} {len(self.commands):6d} commands {beats:6d} beats {outs:6d} output beats")
+        print(f"{self.name:12s} {len(self.commands):6d} commands {beats:6d} beats {outs:6d} output beats"
+              f" {self.saturated_beats():5d} saturated")
 
 
 # =============================================================================
@@ -258,6 +326,23 @@
     return source
 
 
+def corner_source(rng, share=1.0):
+    """Bins at the corners of the input range, the rest small.
+
+    Through one tap near one, a corner bin gives a sample beyond full scale
+    at almost every phase, so its output beat saturates.
+    """
+    def source():
+        bins = []
+        for _ in range(2):
+            if rng.random() < share:
+                bins.append((rng.choice([32767, -32768]), rng.choice([32767, -32768])))
+            else:
+                bins.append((rng.randint(-0x3FFF, 0x3FFF), rng.randint(-0x3FFF, 0x3FFF)))
+        return m.pack_beat(*bins)
+    return source
+
+
 def lowpass_taps(gain=1.0):
     """16-tap windowed-sinc low-pass for decimation by four."""
     taps = []
@@ -334,6 +419,52 @@
         case.wait_ready()
 
 
+def saturating_set(case, strip_len, tap=0x7FFF):
+    configure(case, sar_params(case.rng), [tap] + [0] * 15, other_bank(case), strip_len)
+
+
+READS    = ("read count", "read status")
+ACCESSES = READS + ("clear count", "clear flag")
+
+
+def saturation_access(case, kind):
+    if kind == "read count":
+        case.read(m.ADDR_SAT_COUNT)
+    elif kind == "read status":
+        case.read_status()
+    elif kind == "clear count":
+        case.write(m.ADDR_SAT_COUNT, case.rng.getrandbits(32))
+    else:
+        case.write(m.ADDR_STATUS, case.rng.choice([m.SATURATED, ALL_ONES]))
+
+
+def accessed_burst(case, lines, pairs, source, per_line, kinds=ACCESSES):
+    """A burst with accesses to SAT_COUNT or STATUS in every line 4m + 3.
+
+    The output line streams while line 4m + 3 comes in, and on through
+    each access, so most accesses meet a count.
+    """
+    for n in range(lines):
+        places = set(case.rng.sample(range(pairs), per_line)) if n % 4 == 3 else set()
+        for j in range(pairs):
+            case.beat(source(), last=j == pairs - 1, user=n == 0 and j == 0)
+            if j in places:
+                saturation_access(case, case.rng.choice(kinds))
+
+
+def settled_count(case):
+    """Clear both at rest, then count a burst exactly."""
+    case.wait_all()
+    case.write(m.ADDR_SAT_COUNT, 0)
+    case.write(m.ADDR_STATUS, m.SATURATED)
+    case.read(m.ADDR_SAT_COUNT)
+    case.read_status()
+    case.burst(4, case.model.armed.pairs, corner_source(case.rng, 0.5))
+    case.wait_all()
+    case.read(m.ADDR_SAT_COUNT)
+    case.read_status()
+
+
 def other_bank(case):
     """The bank that neither the armed nor the active set names."""
     locked = case.model.locked_banks()
@@ -391,6 +522,16 @@
             case.stall(70, 40, 0, 1)
         elif setting == 4:
             case.stall(10, 4, 60, 3)
+
+    # saturated beats under back-pressure, met by reads and clears
+    case.stall(50, 10, 10, 3)
+    saturating_set(case, 128)
+    accessed_burst(case, 12, 64, corner_source(rng, 0.5), 8)
+    case.wait_all()
+    case.cover(COVER_READY_RISE, 10)
+    case.cover(COVER_READ_MEETS, 3)
+    case.cover(COVER_CLEAR_MEETS, 4)
+    settled_count(case)
     case.wait_all()
     case.read_status()
     return case
@@ -447,6 +588,17 @@
         case.line(64, source)
     case.wait_ready()
     case.burst(8, 32, random_source(rng))
+
+    # saturated bursts of both signs under back-pressure, cleared as they go
+    case.stall(60, 30, 0, 1)
+    for tap in (0x7FFF, -0x8000, 0x7FFF):
+        saturating_set(case, 64, tap)
+        accessed_burst(case, 8, 32, corner_source(rng, 0.6), 8)
+    case.wait_all()
+    case.cover(COVER_READ_MEETS, 2)
+    case.cover(COVER_CLEAR_MEETS, 2)
+    settled_count(case)
+    case.stall()
     case.wait_all()
     case.read_status()
     return case
@@ -596,6 +748,32 @@
     case.clock(REG_PERIOD_PS)
     case.wait_all()
     case.read_status()
+
+    # SAT_COUNT and SATURATED are cleared apart, and bits 31:16 read 0
+    saturating_set(case, 64)
+    case.burst(4, 32, corner_source(rng))
+    case.wait_all()
+    case.read(m.ADDR_SAT_COUNT)
+    case.read_status()
+    case.write(m.ADDR_STATUS, m.SATURATED)
+    case.read(m.ADDR_SAT_COUNT)
+    case.read_status()
+    case.burst(4, 32, corner_source(rng, 0.3))
+    case.wait_all()
+    case.read(m.ADDR_SAT_COUNT)
+    case.write(m.ADDR_SAT_COUNT, ALL_ONES)
+    case.read(m.ADDR_SAT_COUNT)
+    case.read_status()
+    case.write(m.ADDR_STATUS, ALL_ONES ^ m.SATURATED)
+    case.read_status()
+    case.read(m.ADDR_ID)
+
+    # reads as the count moves
+    accessed_burst(case, 8, 32, corner_source(rng), 6, READS)
+    case.wait_all()
+    case.cover(COVER_READ_MEETS, 4)
+    case.read(m.ADDR_SAT_COUNT)
+    case.read_status()
     return case
 
 
@@ -826,6 +1004,60 @@
     return [found[key] for key in sorted(found)][:count]
 
 
+# Inputs of one bin on lines 3 and 2 through taps 0x7FFF and 0x0100, with
+# every phase zero, and whether oI saturates. Before rounding oI is
+# 32767.5 - 2^-24, 32767.5, -32768.5 and -32768.5 - 2^-24: the ties round
+# to even, so only the second and the fourth lie outside the range.
+EDGE_TAPS = [0x7FFF, 0x0100] + [0] * 14
+EDGE_INPUTS = [
+    ((32767, -1102), (254, 235), False),
+    ((32767, -1254), (254, 224), True),
+    ((-32768, -1812), (-253, 295), False),
+    ((-32768, -1660), (-253, 306), True),
+]
+
+
+def saturation_edges(case, pairs):
+    """Samples at both ends of the range, on each lane, in I and in Q.
+
+    Pair j carries one edge sample. Swapping I and Q of an input and
+    negating the new I moves its output from oI to oQ, because the phases
+    are zero.
+    """
+    bank = other_bank(case)
+    load_taps(case, bank, EDGE_TAPS)
+    case.write(m.ADDR_BANK, bank)
+    case.write(m.ADDR_K0, 0)
+    case.commit()
+    case.wait_ready()
+
+    lines = [[(0, 0)] * (2 * pairs) for _ in range(4)]
+    placed = []
+    for j in range(2 * len(EDGE_INPUTS) * 2):
+        near, far, clipped = EDGE_INPUTS[j % len(EDGE_INPUTS)]
+        lane = (j // len(EDGE_INPUTS)) % 2
+        imag = j >= 2 * len(EDGE_INPUTS)
+        if imag:
+            near, far = (-near[1], near[0]), (-far[1], far[0])
+        lines[3][2 * j + lane] = near
+        lines[2][2 * j + lane] = far
+        placed.append((j, lane, imag, near[int(imag)] > 0, clipped))
+    for n, line in enumerate(lines):
+        for j in range(pairs):
+            case.beat(m.pack_beat(line[2 * j], line[2 * j + 1]), last=j == pairs - 1, user=n == 0 and j == 0)
+
+    # the model agrees with the table above
+    outputs = case.model.outputs[-pairs:]
+    for j, lane, imag, positive, clipped in placed:
+        data, _, _, saturated = outputs[j]
+        sample = m.unpack_beat(data)[lane][int(imag)]
+        assert sample == (32767 if positive else -32768), (j, sample)
+        assert saturated == clipped, (j, saturated)
+    case.wait_all()
+    case.read(m.ADDR_SAT_COUNT)
+    case.read_status()
+
+
 BOUNDARY_LINE   = 10
 BOUNDARY_OUTPUT = 2
 
@@ -897,6 +1129,9 @@
                 case.beat(m.pack_beat(bins[2 * j], bins[2 * j + 1]), last=j == pairs - 1, user=user)
 
     # saturation of both signs: every tap near one, full-scale inputs
+    case.wait_all()
+    case.write(m.ADDR_SAT_COUNT, 0)
+    case.write(m.ADDR_STATUS, m.SATURATED)
     for index, tap in ((0, 0x7FFF), (2048, 0x7FFF), (1024, -0x8000), (512, 0x1800)):
         bank = other_bank(case)
         load_taps(case, bank, [tap] * 16)
@@ -910,6 +1145,11 @@
                 scale = rng.randint(1, 4)
                 bins = [(level // scale, -level // scale), (level, rng.randint(-32768, 32767))]
                 case.beat(m.pack_beat(*bins), last=j == pairs - 1, user=n == 0 and j == 0)
+    case.wait_all()
+    case.read(m.ADDR_SAT_COUNT)
+    case.read_status()
+
+    saturation_edges(case, pairs)
 
     # phases exactly on table boundaries
     boundary_phases(case, pairs)
@@ -923,6 +1163,7 @@
     case.wait_ready()
     case.burst(8, pairs, full_scale_source(rng))
     case.wait_all()
+    case.cover(COVER_SATURATED, case.saturated_beats())
     return case
 
 
@@ -972,6 +1213,33 @@
         case.reset_core(held=("read", m.ADDR_ID), delay=delay)
         case.read(m.ADDR_ID)
 
+    # saturated beats waiting at a core reset are lost, the count starts again
+    saturating_set(case, 64)
+    case.stall(60, 30, 20, 3)
+    case.burst(8, 32, corner_source(rng, 0.6))
+    case.wait_all()
+    case.read(m.ADDR_SAT_COUNT)
+    case.read_status()
+    case.burst(4, 32, corner_source(rng))
+    case.stall(100, 1, 0, 1)
+    case.idle(60)
+    case.reset_core()
+    case.stall()
+    case.read(m.ADDR_SAT_COUNT)
+    case.read_status()
+    case.read(m.ADDR_ID)
+    saturating_set(case, 64)
+    case.stall(60, 30, 20, 3)
+    case.burst(6, 32, corner_source(rng))
+    case.reset_core(held=("read", m.ADDR_SAT_COUNT), delay=40)
+    case.stall()
+    case.read_status()
+    saturating_set(case, 64)
+    case.burst(4, 32, corner_source(rng, 0.6))
+    case.wait_all()
+    case.read(m.ADDR_SAT_COUNT)
+    case.read_status()
+
     # a completed commit is not repeated by a reset
     restart(case)
     case.reset_core()
@@ -1027,7 +1295,25 @@
     case.clear_sticky()
     for _ in range(2):
         case.line(32, random_source(rng))
+
+    # a register port reset leaves SAT_COUNT and SATURATED as they are, at
+    # rest and while saturated beats stream
+    case.wait_all()
+    saturating_set(case, 64)
+    case.burst(4, 32, corner_source(rng, 0.6))
+    case.wait_all()
+    case.read(m.ADDR_SAT_COUNT)
+    case.reset_reg()
+    case.read(m.ADDR_SAT_COUNT)
+    case.read_status()
+    case.stall(50, 20, 20, 3)
+    case.burst(6, 32, corner_source(rng, 0.6))
+    case.reset_reg(length=RESET_MIN_NS + 100)
+    case.read_status()
+    case.burst(2, 32, corner_source(rng, 0.6))
+    case.stall()
     case.wait_all()
+    case.read(m.ADDR_SAT_COUNT)
     case.read_status()
     return case
 
