--- a/model/celle_model.py
+++ b/model/celle_model.py
@@ -418,8 +418,10 @@
             if taken["u"] == u:
                 descriptor = taken
 
+        # from release 1.5 LMS_EN is read once for the symbol, with its first subcarrier, as CANCEL_EN is
         cancelled = bool(self.control & 1) and descriptor is not None and "slots" in descriptor
-        self.symbol = {"u": u, "k": 0, "descriptor": descriptor, "cancelled": cancelled, "sounding": False}
+        self.symbol = {"u": u, "k": 0, "descriptor": descriptor, "cancelled": cancelled, "sounding": False,
+                       "lms_en": bool(self.control & 2)}
         if not cancelled:
             return
 
@@ -450,7 +452,7 @@
 
         r = residual(np.array(y, dtype=np.int64), symbol["est"][k])
         flags = 0
-        if symbol["sounding"] and self.control & 2 and not self.holds(k):
+        if symbol["sounding"] and symbol["lms_en"] and not self.holds(k):
             self.h[k] = lms_update(self.h[k], r, symbol["x"][k], self.step(k))
             flags |= FLAG_ADAPTED
         return [int(r[0]), int(r[1])], flags
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -208,8 +208,35 @@
     assert [model.upstream(k == 0, 4, y)[1] for k in range(128)] == [0] * 128
     assert not model.core.h.any()
 
+    # from release 1.5 a write within the symbol acts from the next one
     model.transmit(m.TYPE_CONFIG, m.config_data(m.ADDRESS_CONTROL, 0x3))
     model.transmit(m.TYPE_CONFIG, m.config_data(m.ADDRESS_LMS_STEP, 0xF0F0))
-    assert [model.upstream(False, 4, y)[1] for _ in range(128)] == [m.FLAG_ADAPTED] * 64 + [0] * 64
+    assert [model.upstream(False, 4, y)[1] for _ in range(128)] == [0] * 128
+    assert not model.core.h.any()
+
+    model.timestamp(1, 5, 0, 256, 2)
+    flags = [model.upstream(k == 0, 5, y)[1] for k in range(256)]
+    assert flags == ([m.FLAG_ADAPTED] * 64 + [0] * 64) * 2
     assert model.core.h[128:192].tolist() == [[32767, 15]] * 64
     assert not model.core.h[192:256].any()
+
+
+def test_lms_en_read_once_for_each_symbol():
+    x = [2047, -2048]
+    y = [32767, -32768]
+    model = sounding_model([0] * m.STEP_REGISTERS, x)
+
+    # LMS_EN cleared after subcarrier 0 still lets the whole symbol adapt
+    flags = [model.upstream(k == 0, 4, y)[1] for k in range(2)]
+    model.transmit(m.TYPE_CONFIG, m.config_data(m.ADDRESS_CONTROL, 0x1))
+    flags += [model.upstream(False, 4, y)[1] for _ in range(126)]
+    assert flags == [m.FLAG_ADAPTED] * 128
+    assert model.core.h[:128].tolist() == [[32767, 15]] * 128
+
+    # the next symbol reads LMS_EN = 0, and setting it again within that symbol changes nothing
+    model.timestamp(1, 5, 0, 256, 2)
+    flags = [model.upstream(k == 0, 5, y)[1] for k in range(64)]
+    model.transmit(m.TYPE_CONFIG, m.config_data(m.ADDRESS_CONTROL, 0x3))
+    flags += [model.upstream(False, 5, y)[1] for _ in range(64)]
+    assert flags == [0] * 128
+    assert model.core.h[:128].tolist() == [[32767, 15]] * 128
