--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -201,6 +201,124 @@
     return tile_beats(parts)
 
 
+# bounds of the zero test
+
+ZERO_PROBES = [
+    (1023, 0), (1024, 0), (-1024, 0), (-1025, 0),
+    (0, 1023), (0, 1024), (0, -1024), (0, -1025),
+    (1023, -700), (1024, 600), (-1024, 1023), (-1025, -1024),
+    (500, 1023), (-900, 1024), (1023, -1024), (-1024, -1025),
+    (1023, 1023), (-1024, -1024), (-1024, 1023), (600, -300),
+    (255, 0), (256, 0), (-256, 0), (-257, 0),
+    (0, 255), (0, 256), (0, -256), (0, -257),
+    (256, 256), (-257, -257), (256, -257), (-257, 256),
+    (1024, 1024), (-1025, -1025),
+]
+
+
+def zero_bound_kernel(rng, probes):
+    """Unit reference on voxel 0, so each probe emission has R equal to the probe.
+
+    The other 14 voxels of a probe emission are large and have a zero reference, so they add
+    nothing to R but show at the output whether the kernel was turned, even by a near-zero angle.
+    """
+    kernel = np.zeros((E, K, 2), dtype=np.int64)
+    kernel[0, 0] = (1, 0)
+    for emission in range(1, E):
+        step = (emission - 1) % 3
+        if step == 0:
+            kernel[emission, 0] = probes.pop(0)
+            kernel[emission, 2:] = rng.integers(-12000, 12001, (K - 2, 2))
+        elif step == 2:
+            kernel[emission, 0] = (1, 0)
+    return kernel
+
+
+def zero_bound_tile(rng):
+    parts = np.zeros((E, P, m.LANES, 2), dtype=np.int64)
+    for lane in range(m.LANES):
+        shift = 8 * lane
+        probes = (ZERO_PROBES[shift:] + ZERO_PROBES[:shift]) * 5
+        for kernel in range(P // K):
+            parts[:, kernel * K:(kernel + 1) * K, lane] = zero_bound_kernel(rng, probes)
+    return tile_beats(parts)
+
+
+# a weak echo of amplitude A gives |R| of about 16 A^2 against an aligned reference. at 10 LSB
+# that is 1600, which leaves one part of R outside [-1024, 1023] at every angle. echoes of 7 LSB
+# and noise of 8 LSB stay inside, so they are passed unrotated.
+
+ECHO_KINDS = ["above", "above", "noise", "below"]
+ECHO_AMPLITUDE = {"above": 10.0, "below": 7.0}
+ECHO_RATES = [0.35, -0.6, 0.785, -0.2]
+
+
+def weak_echo_tile(rng):
+    voxels = np.zeros((E, P, m.LANES), dtype=complex)
+    kinds = []
+    for lane in range(m.LANES):
+        drift = np.cumsum(rng.normal(scale=0.05, size=E))
+        phase = ECHO_RATES[lane] * np.arange(E) + drift
+        for kernel in range(P // K):
+            kind = ECHO_KINDS[kernel % len(ECHO_KINDS)]
+            kinds.append((lane, kernel, kind))
+            span = slice(kernel * K, (kernel + 1) * K)
+            if kind == "noise":
+                voxels[:, span, lane] = rng.normal(scale=8, size=(E, K)) + 1j * rng.normal(scale=8, size=(E, K))
+                continue
+            start = np.exp(1j * rng.uniform(0, 2 * np.pi, K))
+            voxels[:, span, lane] = ECHO_AMPLITUDE[kind] * start[None, :] * np.exp(1j * phase)[:, None]
+    return tile_beats(to_integers(voxels)), kinds
+
+
+def kernel_records(engine, lane):
+    """Records of one tile's slice by (emission, kernel)."""
+    records = engine.slices[lane].records
+    assert len(records) == E * (P // K)
+    return {(index // (P // K), index % (P // K)): record for index, record in enumerate(records)}
+
+
+def check_weak_echo(beats, kinds):
+    engine = m.Engine()
+    produced = engine.run(beats)
+    first = [m.unpack_beat(data) for _, _, data in beats[:P]]
+    for lane, kernel, kind in kinds:
+        records = kernel_records(engine, lane)
+        turned = [not records[emission, kernel].bypass for emission in range(1, E)]
+        if kind == "above":
+            assert all(turned), (lane, kernel)
+            # the compounded kernel must keep the phase of the first emission
+            span = range(kernel * K, (kernel + 1) * K)
+            outputs = [complex(*m.unpack_output(produced[p][1])[lane]) for p in span]
+            starts = [complex(*first[p][lane]) for p in span]
+            gain = abs(sum(o * s.conjugate() for o, s in zip(outputs, starts))) / sum(abs(s) ** 2 for s in starts)
+            assert gain > 0.9 * E, (lane, kernel, gain)
+        elif kind == "below":
+            assert not any(turned), (lane, kernel)
+        else:
+            assert sum(turned) <= 2, (lane, kernel)
+
+
+def tell_releases_apart(beats):
+    """Every kernel decided otherwise by the release 1.0 bounds must change the output of that kernel."""
+    new = m.Engine()
+    old = m.Engine(zero_bounds=m.RELEASE_1_0_ZERO)
+    new_output = new.run(beats)
+    old_output = old.run(beats)
+    assert len(new_output) == len(old_output) == P
+    for lane in range(m.LANES):
+        new_records = kernel_records(new, lane)
+        old_records = kernel_records(old, lane)
+        for kernel in range(P // K):
+            decided = any(new_records[emission, kernel].bypass != old_records[emission, kernel].bypass
+                          for emission in range(E))
+            span = range(kernel * K, (kernel + 1) * K)
+            changed = any(m.unpack_output(new_output[p][1])[lane] != m.unpack_output(old_output[p][1])[lane]
+                          for p in span)
+            assert decided == changed, (lane, kernel, decided, changed)
+    assert new_output != old_output
+
+
 # cases
 
 def workload():
@@ -256,12 +374,29 @@
     return beats, [0] * len(beats)
 
 
+def zero_bound():
+    rng = np.random.default_rng(606)
+    beats = zero_bound_tile(rng)
+    tell_releases_apart(beats)
+    return beats, [0] * len(beats)
+
+
+def weak_echo():
+    rng = np.random.default_rng(707)
+    beats, kinds = weak_echo_tile(rng)
+    check_weak_echo(beats, kinds)
+    tell_releases_apart(beats)
+    return beats, [0] * len(beats)
+
+
 CASES = {
     "workload": workload,
     "gaps": gaps,
     "framing": framing,
     "extreme": extreme,
     "clean": clean,
+    "zero_bound": zero_bound,
+    "weak_echo": weak_echo,
 }
 
 
@@ -287,7 +422,7 @@
     records = [record for unit in engine.slices for record in unit.records]
     first = sum(record.first for record in records)
     zero = sum(record.zero for record in records)
-    edge = sum(record.zero and bool({record.r_re, record.r_im} & {255, -256})
+    edge = sum(record.zero and bool({record.r_re, record.r_im} & {m.ZERO_HIGH, m.ZERO_LOW})
                for record in records)
     rotated = len(records) - first - zero
     return len(records), first, zero, edge, rotated
--- a/tb/mce_tb.sv
+++ b/tb/mce_tb.sv
@@ -23,7 +23,7 @@
   localparam logic [7:0] RegMbistFail    = 8'h1C;
   localparam logic [7:0] RegKernel       = 8'h20;
 
-  localparam logic [31:0] IdValue       = 32'h4D43_4501;
+  localparam logic [31:0] IdValue       = 32'h4D43_4502;
   localparam logic [31:0] KernelValue   = 32'd16;
   localparam logic [31:0] StatusEnable  = 32'h1;
   localparam logic [31:0] StatusTile    = 32'h2;
@@ -199,8 +199,17 @@
     while (cycle < target);
   endtask
 
-  // stimulus files
-  string        case_dir = "tests/cases";
+  // stimulus files. the default folder is tests/cases of the tree that holds this file, so that a
+  // patched copy of the bench reads its own cases when it is run from the repository root
+  function automatic string own_cases();
+    string source;
+    source = `__FILE__;
+    if (source.len() <= 12)
+      return "tests/cases";
+    return {source.substr(0, source.len() - 13), "tests/cases"};
+  endfunction
+
+  string        case_dir = own_cases();
   logic [159:0] in_words  [0:InWords-1];
   logic [199:0] out_words [0:OutWords-1];
   int           in_count = 0;
@@ -1106,6 +1115,18 @@
     end
   endtask
 
+  // one more case file on a stream that is already running
+  task automatic next_case(input string name, input int tiles);
+    load_case(name);
+    watchdog = cycle + in_count + gap_total + 3000;
+    reset_stream_counts();
+    expect_beats();
+    send_beats(0, in_count, 1'b1);
+    wait_outputs(400);
+    check_register(RegTileCount, 32'(tiles));
+    check_register(RegError, 32'h0);
+  endtask
+
   task automatic test_extreme();
     test_stream_case("extreme");
     build_rounding_tile();
@@ -1116,6 +1137,10 @@
     wait_outputs(400);
     check_register(RegTileCount, 32'd2);
     check_register(RegError, 32'h0);
+
+    // bounds of the zero test, and weak echoes on either side of them
+    next_case("zero_bound", 3);
+    next_case("weak_echo", 4);
   endtask
 
   task automatic test_mbist();
@@ -1893,6 +1918,8 @@
       "gaps":        test_stream_case("gaps");
       "framing":     test_stream_case("framing");
       "extreme":     test_extreme();
+      "zero_bound":  test_stream_case("zero_bound");
+      "weak_echo":   test_stream_case("weak_echo");
       "mbist":       test_mbist();
       "mbist_fault": test_mbist_fault();
       "reset_core":  test_reset_core();
--- a/tb/unit/gen_vectors.py
+++ b/tb/unit/gen_vectors.py
@@ -35,7 +35,9 @@
 def cordic_cases(rng, count):
     limit = (1 << (SUM_BITS - 1)) - 1
     cases = [(0, 0), (limit, limit), (-limit - 1, -limit - 1), (limit, -limit - 1),
-             (255, 255), (-256, -256), (256, 0), (0, -257), (-1, 255), (255, -256)]
+             (255, 255), (-256, -256), (256, 0), (0, -257), (-1, 255), (255, -256),
+             (1023, 1023), (-1024, -1024), (1024, 0), (0, -1025), (-1, 1023), (1023, -1024),
+             (-1025, 1023), (1023, 1024)]
     for shift in range(SUM_BITS - 1):
         edge = 1 << shift
         for value in (edge, edge - 1, -edge, -edge - 1):
