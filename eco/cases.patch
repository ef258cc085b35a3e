--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -1015,7 +1015,127 @@
     return case
 
 
-SCENARIOS = (workload, cancel, lms, edges, timestamps, collisions, core_reset, smp_reset, stalls)
+def step_words(steps):
+    words = [0] * m.STEP_REGISTERS
+    for group, step in enumerate(steps):
+        words[group >> 3] |= step << (4 * (group & 7))
+    return words
+
+
+def write_steps(case, steps):
+    for register, word in enumerate(step_words(steps)):
+        case.config(m.ADDRESS_LMS_STEP + register, word)
+
+
+def group_range(group, count=m.SUBCARRIERS):
+    return range(64 * group, min(64 * group + 64, count))
+
+
+def legacy_update(case, before, start, x, groups):
+    """H after a sounding symbol as release 1.1 leaves it, with step 15 as a shift of 26."""
+    h = case.model.core.h
+    legacy = h.copy()
+    for group in groups:
+        for k in group_range(group):
+            r = np.array(m.unpack_iq16(case.res[start + k][2]), dtype=np.int64)
+            legacy[k] = m.lms_update(before[k], r, x[k], m.STEP_HOLD)
+            if (legacy[k] == h[k]).all():
+                raise m.ScenarioError(f"H[{k}] of held group {group} is the same under the 1.1 rule")
+    return legacy
+
+
+def legacy_shows(case, legacy, start, count, x, y, groups):
+    """The 1.1 rule's H must change every residual of each held group in the next symbol."""
+    est = m.estimate(legacy, x, x, 0, 0, case.n0, case.kernel)
+    for group in groups:
+        same = [k for k in group_range(group, count)
+                if m.pack_iq16(m.residual(y[k], est[k])) == case.res[start + k][2]]
+        if same:
+            raise m.ScenarioError(f"{len(same)} residuals of group {group} are the same under the 1.1 rule")
+
+
+def full_scale(case):
+    return case.rng.choice([-2048, 2047], size=(m.SUBCARRIERS, 2))
+
+
+def hold():
+    case = Case("hold", 1010)
+    case.start()
+    case.mark(1)
+
+    # step 15 at both band edges and in the middle, and steps 0 to 14 in the other groups
+    steps = [group % 15 for group in range(m.GROUPS)]
+    first_held = (0, 30, 59)
+    for group in first_held:
+        steps[group] = m.STEP_HOLD
+    write_steps(case, steps)
+
+    # full-scale transmit values and an echo of constant gain, so every residual on H = 0 has
+    # |r.X| well above 2^25 and a shift of 26 still moves H
+    k = np.arange(m.SUBCARRIERS)
+    angle = 2 * np.pi * k * 13.5 / 4096 + 0.7
+    echo = np.rint(22000 * np.stack([np.cos(angle), np.sin(angle)], axis=-1)).astype(np.int64)
+    d0 = case.downstream(2, 256, 30000, sounding=True, x=full_scale(case))
+    d1 = case.follow(d0, 3, 512, sounding=True, x=full_scale(case))
+    case.send_tx()
+    case.wait_tx()
+
+    # groups 0, 30 and 59 hold while the rest adapt
+    case.downstream_event(d0)
+    case.upstream_event(1, d0.window(0))
+    case.settle()
+    before = case.model.core.h.copy()
+    start = case.symbol_and_wait(1, case.echo(d0, 0, h=echo))
+    legacy = legacy_update(case, before, start, d0.x, first_held)
+    case.wait_res()
+
+    # LMS_EN = 0 on a sounding symbol cut short after group 6
+    case.mark(2)
+    case.config(m.ADDRESS_CONTROL, 0x1)
+    case.send_tx()
+    case.wait_tx()
+    case.upstream_event(2, d0.window(0))
+    case.settle()
+    y = case.echo(d0, 0, h=echo)
+    start = case.symbol_and_wait(2, y, count=7 * 64)
+    legacy_shows(case, legacy, start, 7 * 64, d0.x, y, [0])
+    case.wait_res()
+
+    # between two sounding symbols group 5 takes step 15, group 0 keeps it, and 30 and 59 adapt again
+    case.mark(3)
+    steps = [(group + 7) % 15 for group in range(m.GROUPS)]
+    second_held = (0, 5)
+    for group in second_held:
+        steps[group] = m.STEP_HOLD
+    case.config(m.ADDRESS_CONTROL, 0x3)
+    write_steps(case, steps)
+    case.send_tx()
+    case.wait_tx()
+    case.downstream_event(d1)
+    case.upstream_event(3, d1.window(0))
+    case.settle()
+    y = case.echo(d1, 0, h=echo)
+    before = case.model.core.h.copy()
+    start = case.symbol_and_wait(3, y)
+    legacy_shows(case, legacy, start, m.SUBCARRIERS, d1.x, y, first_held)
+    legacy = legacy_update(case, before, start, d1.x, second_held)
+    case.wait_res()
+
+    # the next symbol shows H of groups 0 to 6 without changing it
+    case.mark(4)
+    case.config(m.ADDRESS_CONTROL, 0x1)
+    case.send_tx()
+    case.wait_tx()
+    case.upstream_event(4, d1.window(0))
+    case.settle()
+    y = case.echo(d1, 0, h=echo)
+    start = case.symbol_and_wait(4, y, count=7 * 64)
+    legacy_shows(case, legacy, start, 7 * 64, d1.x, y, second_held)
+    case.finish()
+    return case
+
+
+SCENARIOS = (workload, cancel, lms, edges, timestamps, collisions, core_reset, smp_reset, stalls, hold)
 
 
 def main():
