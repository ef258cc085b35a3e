--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -27,6 +27,8 @@
 OP_MARK = 0x0E
 OP_FIGURES = 0x0F
 OP_FILES = 0x10
+OP_FIRST_AFTER_WRITE = 0x11
+OP_WRITE_AFTER_FIRST = 0x12
 
 CORE_PERIOD_NS = 0.7407
 SMP_PERIOD_NS = 4.8828
@@ -229,6 +231,30 @@
         self.wait_us(start + count)
         return start
 
+    # symbols whose first beat is placed against the last transmit beat, a CONTROL write
+
+    def boundary_write(self, op, tag, y, count):
+        if self.tx_fed != len(self.tx) - 1 or self.fed() != len(self.us):
+            raise m.ScenarioError("a boundary write needs both streams idle but for the write")
+        start = self.upstream(tag, y, count)
+        self.step(op, (len(self.us) << 28) | len(self.tx))
+        return start
+
+    def write_then_first(self, tag, y, count=m.SUBCARRIERS):
+        """The write is accepted one edge before subcarrier 0."""
+        start = self.boundary_write(OP_FIRST_AFTER_WRITE, tag, y, count)
+        self.feed_tx()
+        self.wait_us(start + count)
+        return start
+
+    def first_then_write(self, tag, y, count=m.SUBCARRIERS):
+        """The write is accepted two edges before the residual of subcarrier 0 shows."""
+        start = self.boundary_write(OP_WRITE_AFTER_FIRST, tag, y, count)
+        self.feed_us(start + 1)
+        self.feed_tx()
+        self.wait_us(start + count)
+        return start
+
     # resets
 
     def core_reset(self, width_ps):
@@ -1138,6 +1164,145 @@
     return case
 
 
+def flags_are(case, start, ks, flags, rule):
+    wrong = [k for k in ks if case.res[start + k][0] != flags]
+    if wrong:
+        raise m.ScenarioError(f"{len(wrong)} flags from subcarrier {wrong[0]} do not differ from {rule}")
+
+
+def residuals_differ(case, h, start, ks, x, y, rule):
+    est = m.estimate(h, x, x, 0, 0, case.n0, case.kernel)
+    same = [k for k in ks if m.pack_iq16(m.residual(y[k], est[k])) == case.res[start + k][2]]
+    if same:
+        raise m.ScenarioError(f"{len(same)} residuals from subcarrier {same[0]} are the same under {rule}")
+
+
+def updated(case, h, start, ks, x):
+    h = h.copy()
+    for k in ks:
+        r = np.array(m.unpack_iq16(case.res[start + k][2]), dtype=np.int64)
+        h[k] = m.lms_update(h[k], r, x[k], case.model.core.step(k))
+    return h
+
+
+def lms_symbol():
+    case = Case("lms_symbol", 1212)
+    case.start()
+    case.mark(1)
+
+    # under 1.4 a write within a symbol acts from a subcarrier that depends on timing, so the checks
+    # against 1.4 leave out the margin past the write, and 8 more subcarriers where an estimate reads them
+    middle = 1920
+    margin = 256
+    old_rule = "the 1.4 rule"
+
+    k = np.arange(m.SUBCARRIERS)
+    angle = 2 * np.pi * k * 9.5 / 4096 + 0.3
+    echo = np.rint(22000 * np.stack([np.cos(angle), np.sin(angle)], axis=-1)).astype(np.int64)
+    d0 = case.downstream(2, 256, 60000, sounding=True, x=full_scale(case))
+    d1 = case.follow(d0, 3, 512, sounding=True, x=full_scale(case))
+    case.send_tx()
+    case.wait_tx()
+    case.downstream_event(d0)
+    case.downstream_event(d1)
+
+    # first symbol after reset, LMS_EN cleared in its middle: every subcarrier still adapts
+    case.upstream_event(1, d0.window(0))
+    case.settle()
+    h0 = case.model.core.h.copy()
+    first = case.upstream(1, case.echo(d0, 0, h=echo))
+    case.send_us()
+    case.wait_us(first + middle)
+    case.config(m.ADDRESS_CONTROL, 0x1)
+    case.send_tx()
+    case.wait_tx()
+    case.wait_us(first + m.SUBCARRIERS)
+    case.wait_res()
+    late = range(middle + margin, m.SUBCARRIERS)
+    flags_are(case, first, late, m.FLAG_ADAPTED, old_rule)
+    legacy = case.model.core.h.copy()
+    legacy[middle + margin:] = h0[middle + margin:]
+
+    # the next sounding symbol reads LMS_EN = 0, and setting it in the middle adapts nothing
+    case.mark(2)
+    case.upstream_event(2, d1.window(0))
+    case.settle()
+    y = case.echo(d1, 0, h=echo)
+    second = case.upstream(2, y)
+    case.send_us()
+    case.wait_us(second + middle)
+    case.config(m.ADDRESS_CONTROL, 0x3)
+    case.send_tx()
+    case.wait_tx()
+    case.wait_us(second + m.SUBCARRIERS)
+    case.wait_res()
+    residuals_differ(case, legacy, second, range(middle + margin + 8, m.SUBCARRIERS), d1.x, y, old_rule)
+    flags_are(case, second, late, 0, old_rule)
+
+    # LMS_EN cleared between symbols, and set two edges before the first residual shows: the short
+    # symbol adapts nothing, and the next one adapts all through
+    case.mark(3)
+    case.config(m.ADDRESS_CONTROL, 0x1)
+    case.send_tx()
+    case.wait_tx()
+    case.upstream_event(3, d0.window(0))
+    case.settle()
+    case.config(m.ADDRESS_CONTROL, 0x3)
+    short = 7 * 64
+    h2 = case.model.core.h.copy()
+    third = case.first_then_write(3, case.echo(d0, 0, h=echo), count=short)
+    case.wait_res()
+    flags_are(case, third, range(16, short), 0, old_rule)
+    legacy = updated(case, h2, third, range(16, short), d0.x)
+
+    case.mark(4)
+    case.upstream_event(4, d1.window(0))
+    case.settle()
+    y = case.echo(d1, 0, h=echo)
+    fourth = case.symbol_and_wait(4, y)
+    case.wait_res()
+    residuals_differ(case, legacy, fourth, range(24, short - 8), d1.x, y, old_rule)
+    flags_are(case, fourth, range(m.SUBCARRIERS), m.FLAG_ADAPTED, "the 1.5 rule")
+
+    # H after the fourth symbol, read on d0
+    case.upstream_event(5, d0.window(0))
+    case.settle()
+    case.symbol_and_wait(5, case.echo(d0, 0, h=echo), count=short)
+    case.wait_res()
+
+    # core reset alone, which sets LMS_EN again and clears H and the history; the first sounding symbol
+    # after it has LMS_EN cleared one edge before its first beat, so none of its subcarriers adapt
+    case.mark(5)
+    case.core_reset(5000)
+    d2 = case.follow(d1, 4, 256, sounding=True, x=full_scale(case))
+    case.send_tx()
+    case.wait_tx()
+    case.downstream_event(d2)
+    case.upstream_event(6, d2.window(0))
+    case.settle()
+    case.config(m.ADDRESS_CONTROL, 0x1)
+    sixth = case.write_then_first(6, case.echo(d2, 0, h=echo))
+    case.wait_res()
+    flags_are(case, sixth, range(m.SUBCARRIERS), 0, "the 1.5 rule")
+
+    # LMS_EN set while no symbol is in flight, and H still zero
+    case.mark(6)
+    case.config(m.ADDRESS_CONTROL, 0x3)
+    case.send_tx()
+    case.wait_tx()
+    case.upstream_event(7, d2.window(0))
+    case.settle()
+    y = case.echo(d2, 0, h=echo)
+    seventh = case.symbol_and_wait(7, y, count=short)
+    case.wait_res()
+    if case.model.core.h[short:].any() or [case.res[seventh + k][2] for k in range(short)] != [
+            m.pack_iq16(y[k]) for k in range(short)]:
+        raise m.ScenarioError("H was not zero before the last symbol")
+    flags_are(case, seventh, range(short), m.FLAG_ADAPTED, "the 1.5 rule")
+    case.finish()
+    return case
+
+
 def tail():
     case = Case("tail", 1111)
     case.start()
@@ -1170,7 +1335,8 @@
     return case
 
 
-SCENARIOS = (workload, cancel, lms, edges, timestamps, collisions, core_reset, smp_reset, stalls, hold)
+SCENARIOS = (workload, cancel, lms, edges, timestamps, collisions, core_reset, smp_reset, stalls, hold,
+             lms_symbol)
 
 # cases of the project's own checks, written only when named, never into tests/cases
 CHECK_SCENARIOS = (tail,)
