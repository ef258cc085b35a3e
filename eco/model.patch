--- a/model/celle_model.py
+++ b/model/celle_model.py
@@ -31,6 +31,7 @@
 CONTROL_RESET = 0x3
 ZERO_BIN_RESET = 1920
 LMS_STEP_RESET = 0x44444444
+STEP_HOLD = 15
 
 FLAG_UNCANCELLED = 1
 FLAG_ADAPTED = 2
@@ -294,6 +295,9 @@
         group = k >> 6
         return (self.steps[group >> 3] >> (4 * (group & 7))) & 15
 
+    def holds(self, k):
+        return self.step(k) == STEP_HOLD
+
     def write(self, address, data):
         if address < ADDRESS_KERNEL_END:
             self.kernel[address >> 5, address & 31] = [signed(data, 12), signed(data >> 12, 12)]
@@ -446,7 +450,7 @@
 
         r = residual(np.array(y, dtype=np.int64), symbol["est"][k])
         flags = 0
-        if symbol["sounding"] and self.control & 2:
+        if symbol["sounding"] and self.control & 2 and not self.holds(k):
             self.h[k] = lms_update(self.h[k], r, symbol["x"][k], self.step(k))
             flags |= FLAG_ADAPTED
         return [int(r[0]), int(r[1])], flags
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -167,3 +167,49 @@
     model.take_up()
     model.timestamp(1, 5, 0, 60, 7)
     assert model.core.queue[-1]["u"] == 5
+
+
+def sounding_model(step_words, x):
+    model = m.CelleModel()
+    for register, word in enumerate(step_words):
+        model.transmit(m.TYPE_CONFIG, m.config_data(m.ADDRESS_LMS_STEP + register, word))
+    model.transmit(m.TYPE_HEADER, m.header_data(3, True))
+    for _ in range(m.PAIRS):
+        model.transmit(m.TYPE_PAIR, m.pack_pair(x, x))
+    model.timestamp(0, 3, 256, 0, 0)
+    model.timestamp(1, 4, 0, 256, 1)
+    return model
+
+
+def test_step_15_holds_its_group():
+    # group 0 holds, and group 1 adapts at step 14
+    x = [2047, -2048]
+    y = [32767, -32768]
+    model = sounding_model([0xEF] + [0] * (m.STEP_REGISTERS - 1), x)
+    beats = [model.upstream(k == 0, 4, y) for k in range(128)]
+
+    # H = 0, so the residual is the upstream value in both groups
+    assert all(r == y for r, _ in beats)
+    assert [flags for _, flags in beats] == [0] * 64 + [m.FLAG_ADAPTED] * 64
+    assert not model.core.h[:64].any()
+    assert model.core.h[64:128].tolist() == [[4, 0]] * 64
+
+    # under 1.1 a step of 15 moved H here by D = rnd(134182913, 26) = 2
+    assert m.lms_update(np.zeros(2, dtype=np.int64), np.array(y), np.array(x), 15).tolist() == [2, 0]
+
+
+def test_lms_en_off_then_hold_by_group():
+    x = [2047, -2048]
+    y = [32767, -32768]
+    model = sounding_model([0xF0] + [0] * (m.STEP_REGISTERS - 1), x)
+    model.transmit(m.TYPE_CONFIG, m.config_data(m.ADDRESS_CONTROL, 0x1))
+
+    # LMS_EN = 0 stops the adapting group as well
+    assert [model.upstream(k == 0, 4, y)[1] for k in range(128)] == [0] * 128
+    assert not model.core.h.any()
+
+    model.transmit(m.TYPE_CONFIG, m.config_data(m.ADDRESS_CONTROL, 0x3))
+    model.transmit(m.TYPE_CONFIG, m.config_data(m.ADDRESS_LMS_STEP, 0xF0F0))
+    assert [model.upstream(False, 4, y)[1] for _ in range(128)] == [m.FLAG_ADAPTED] * 64 + [0] * 64
+    assert model.core.h[128:192].tolist() == [[32767, 15]] * 64
+    assert not model.core.h[192:256].any()
