--- a/model/mce_model.py
+++ b/model/mce_model.py
@@ -11,8 +11,11 @@
 LANES = 4
 TILE_BEATS = POSITIONS * EMISSIONS
 
-ZERO_LOW = -256
-ZERO_HIGH = 255
+ZERO_LOW = -1024
+ZERO_HIGH = 1023
+
+# zero test of release 1.0, for the cases that must tell the two releases apart
+RELEASE_1_0_ZERO = (-256, 255)
 
 
 # constant tables
@@ -152,8 +155,9 @@
     return z & 0xFFFF
 
 
-def is_zero(r_re, r_im):
-    return ZERO_LOW <= r_re <= ZERO_HIGH and ZERO_LOW <= r_im <= ZERO_HIGH
+def is_zero(r_re, r_im, bounds=(ZERO_LOW, ZERO_HIGH)):
+    low, high = bounds
+    return low <= r_re <= high and low <= r_im <= high
 
 
 # correlation, rotation and accumulation
@@ -240,9 +244,10 @@
 class Slice:
     """One slice: reference and accumulator memories, kernel assembly, flush."""
 
-    def __init__(self, kernel_length=KERNEL_LENGTH, seed=None):
+    def __init__(self, kernel_length=KERNEL_LENGTH, seed=None, zero_bounds=(ZERO_LOW, ZERO_HIGH)):
         assert kernel_length in (8, 16)
         self.kernel_length = kernel_length
+        self.zero_bounds = zero_bounds
         if seed is None:
             self.reference = [(0, 0)] * POSITIONS
             self.acc_i = [0] * POSITIONS
@@ -295,7 +300,7 @@
             bypass = True
         else:
             r_re, r_im = correlate(voxels, [self.reference[a] for a in addresses])
-            zero = is_zero(r_re, r_im)
+            zero = is_zero(r_re, r_im, self.zero_bounds)
             bypass = zero
         theta = 0 if bypass else angle(r_re, r_im)
         c, s = (2047, 0) if bypass else sincos(theta)
@@ -323,8 +328,9 @@
 
     EVENTS = ("disable", "enable", "core_reset", "mbist")
 
-    def __init__(self, kernel_length=KERNEL_LENGTH, enabled=True, seed=None):
-        self.slices = [Slice(kernel_length, None if seed is None else seed + lane)
+    def __init__(self, kernel_length=KERNEL_LENGTH, enabled=True, seed=None,
+                 zero_bounds=(ZERO_LOW, ZERO_HIGH)):
+        self.slices = [Slice(kernel_length, None if seed is None else seed + lane, zero_bounds)
                        for lane in range(LANES)]
         self.enabled = enabled
         self.in_tile = False
--- a/model/test_mce_model.py
+++ b/model/test_mce_model.py
@@ -10,7 +10,7 @@
 
 ROOT = Path(__file__).resolve().parent.parent
 CASES = ROOT / "tests" / "cases"
-CASE_NAMES = ("workload", "gaps", "framing", "extreme", "clean")
+CASE_NAMES = ("workload", "gaps", "framing", "extreme", "clean", "zero_bound", "weak_echo")
 
 
 def binary_angle_error(theta, re, im):
@@ -109,12 +109,12 @@
 
 def test_angle_near_threshold():
     worst = 0.0
-    for re in range(-320, 321):
-        for im in range(-320, 321):
+    for re in range(-1064, 1065):
+        for im in range(-1064, 1065):
             if not m.is_zero(re, im):
                 worst = max(worst, abs(binary_angle_error(m.angle(re, im), re, im)))
-    print(f"angle worst error within 320 of the origin: {worst:.3f} LSB")
-    assert worst <= 12.0
+    print(f"angle worst error within 1064 of the origin: {worst:.3f} LSB")
+    assert worst <= 5.0
 
 
 @pytest.mark.parametrize("re, im, theta", [
@@ -133,32 +133,73 @@
 
 @pytest.mark.parametrize("re, im, zero", [
     (0, 0, True),
+    (1023, 1023, True),
+    (-1024, -1024, True),
+    (1023, -1024, True),
+    (-1024, 1023, True),
+    (1023, 0, True),
+    (-1024, 0, True),
+    (0, 1023, True),
+    (0, -1024, True),
+    (1024, 0, False),
+    (-1025, 0, False),
+    (0, 1024, False),
+    (0, -1025, False),
+    (1024, -1024, False),
+    (-1024, -1025, False),
+    (256, 0, True),
+    (-257, 0, True),
+    (0, 256, True),
+    (0, -257, True),
+    (256, -257, True),
+])
+def test_zero_threshold(re, im, zero):
+    assert m.is_zero(re, im) == zero
+
+
+@pytest.mark.parametrize("re, im, zero", [
     (255, 255, True),
     (-256, -256, True),
-    (255, -256, True),
     (256, 0, False),
     (-257, 0, False),
     (0, 256, False),
     (0, -257, False),
+    (1023, 0, False),
 ])
-def test_zero_threshold(re, im, zero):
-    assert m.is_zero(re, im) == zero
+def test_zero_threshold_release_1_0(re, im, zero):
+    assert m.is_zero(re, im, m.RELEASE_1_0_ZERO) == zero
 
 
-@pytest.mark.parametrize("value, bypass", [(255, True), (256, False), (-256, True), (-257, False)])
-def test_zero_threshold_in_slice(value, bypass):
-    unit = m.Slice()
+def probe_slice(value, zero_bounds=(m.ZERO_LOW, m.ZERO_HIGH)):
+    unit = m.Slice(zero_bounds=zero_bounds)
     kernel = [(0, 0)] * 16
     unit_kernel = [(1, 0)] + kernel[1:]
-    test_kernel = [(value, 0)] + kernel[1:]
+    test_kernel = [value] + kernel[1:]
     for addr, voxel in enumerate(unit_kernel):
         unit.feed(addr, True, False, voxel)
     for addr, voxel in enumerate(test_kernel):
         unit.feed(addr, False, False, voxel)
+    return unit
+
+
+@pytest.mark.parametrize("value, bypass", [
+    ((1023, 0), True), ((1024, 0), False), ((-1024, 0), True), ((-1025, 0), False),
+    ((0, 1023), True), ((0, 1024), False), ((0, -1024), True), ((0, -1025), False),
+    ((255, 0), True), ((256, 0), True), ((-256, 0), True), ((-257, 0), True),
+])
+def test_zero_threshold_in_slice(value, bypass):
+    unit = probe_slice(value)
     record = unit.records[-1]
-    assert (record.r_re, record.r_im) == (value, 0)
+    assert (record.r_re, record.r_im) == value
     assert record.bypass == bypass
-    assert unit.reference[0] == ((value, 0) if bypass else (abs(value), 0))
+    turned = (abs(value[0]) + abs(value[1]), 0)
+    assert unit.reference[0] == (value if bypass else turned)
+
+
+@pytest.mark.parametrize("value", [(256, 0), (-257, 0), (0, 256), (0, -257), (1023, 0), (-1024, 0)])
+def test_release_1_0_turns_the_band(value):
+    assert probe_slice(value, m.RELEASE_1_0_ZERO).records[-1].bypass is False
+    assert probe_slice(value).records[-1].bypass is True
 
 
 # rotation
@@ -414,10 +455,9 @@
     engine.run(beats)
     records = [record for unit in engine.slices for record in unit.records if not record.first]
     decided = {(record.r_re, record.r_im): record.zero for record in records}
-    for inside in [(255, 0), (-256, 0), (0, 255), (0, -256), (255, 255), (-256, -256)]:
+    for inside in [(255, 0), (-256, 0), (0, 255), (0, -256), (255, 255), (-256, -256),
+                   (256, 0), (-257, 0), (0, 256), (0, -257)]:
         assert decided.get(inside) is True, inside
-    for outside in [(256, 0), (-257, 0), (0, 256), (0, -257)]:
-        assert decided.get(outside) is False, outside
     assert decided.get((0, 0)) is True
     shifts = [scaling_shift(record.r_re, record.r_im) for record in records]
     assert max(shifts) == 21 and min(shifts) == 0
@@ -429,3 +469,63 @@
     assert {32767, -32768} <= voxels
     assert any(all(voxel == (0, 0) for voxel in m.unpack_output(data))
                for _, data in m.Engine().run(beats))
+
+
+def case_beats(name):
+    return [((word >> 128) & 1, (word >> 129) & 1, word & ((1 << 128) - 1))
+            for word in read_hex(CASES / f"{name}.in.hex", 160)]
+
+
+def case_records(name, zero_bounds=(m.ZERO_LOW, m.ZERO_HIGH)):
+    engine = m.Engine(zero_bounds=zero_bounds)
+    produced = engine.run(case_beats(name))
+    return engine, produced
+
+
+ZERO_BOUND_PROBES = {
+    (1023, 0): True, (1024, 0): False, (-1024, 0): True, (-1025, 0): False,
+    (0, 1023): True, (0, 1024): False, (0, -1024): True, (0, -1025): False,
+    (1023, -700): True, (1024, 600): False, (-1024, 1023): True, (-1025, -1024): False,
+    (500, 1023): True, (-900, 1024): False, (1023, -1024): True, (-1024, -1025): False,
+    (1023, 1023): True, (-1024, -1024): True, (600, -300): True,
+    (255, 0): True, (256, 0): True, (-256, 0): True, (-257, 0): True,
+    (0, 255): True, (0, 256): True, (0, -256): True, (0, -257): True,
+    (256, 256): True, (-257, -257): True, (256, -257): True, (-257, 256): True,
+    (1024, 1024): False, (-1025, -1025): False,
+}
+
+
+def test_zero_bound_case_coverage():
+    engine, _ = case_records("zero_bound")
+    for unit in engine.slices:
+        decided = {}
+        for record in unit.records:
+            if not record.first:
+                decided.setdefault((record.r_re, record.r_im), set()).add(record.bypass)
+        for probe, bypass in ZERO_BOUND_PROBES.items():
+            assert decided.get(probe) == {bypass}, probe
+
+
+def test_weak_echo_case_stays_aligned():
+    engine, produced = case_records("weak_echo")
+    first = [m.unpack_beat(data) for _, _, data in case_beats("weak_echo")[:512]]
+    for lane, unit in enumerate(engine.slices):
+        records = unit.records
+        # kernels 0, 1, 4, 5, ... of every lane carry the echo of 10 LSB
+        for kernel in [k for k in range(32) if k % 4 < 2]:
+            assert all(not records[32 * emission + kernel].bypass for emission in range(1, 16))
+            span = range(16 * kernel, 16 * kernel + 16)
+            outputs = [complex(*m.unpack_output(produced[p][1])[lane]) for p in span]
+            starts = [complex(*first[p][lane]) for p in span]
+            gain = abs(sum(o * s.conjugate() for o, s in zip(outputs, starts))) / sum(abs(s) ** 2 for s in starts)
+            assert gain > 15.0, (lane, kernel, gain)
+        # kernels 3, 7, ... carry 7 LSB and are never turned
+        for kernel in range(3, 32, 4):
+            assert all(records[32 * emission + kernel].bypass for emission in range(16))
+
+
+@pytest.mark.parametrize("name", ["extreme", "zero_bound", "weak_echo"])
+def test_cases_tell_releases_apart(name):
+    _, produced = case_records(name)
+    _, old = case_records(name, m.RELEASE_1_0_ZERO)
+    assert produced != old
