--- a/model/smd_model.py
+++ b/model/smd_model.py
@@ -25,7 +25,7 @@
 STATUS_INDEX_ERROR = 2
 
 LLR_MAX = 31
-LLR_MIN = -32
+LLR_MIN = -31
 
 
 def mask(bits):
@@ -357,8 +357,9 @@
     return nearest, second
 
 
-def demap_symbol(state, samples):
-    """Four signed samples -> twelve LLRs, label bit order."""
+def llr_terms(state, samples):
+    """Four signed samples -> twelve (shared, value) pairs, label bit order: the bit that both
+    levels share, or the shifted metric difference before saturation."""
     pairs = [level_pair(y) for y in samples]
     metrics = []
     for choice in range(16):
@@ -369,18 +370,28 @@
         metric = sum((samples[d] - level_lsb(levels[d])) ** 2 for d in range(4))
         metric += state.priors[RING_OF_PATTERN[pattern_of_label(label)]]
         metrics.append((label, metric))
-    llrs = []
+    terms = []
     for k in range(12):
         d = k // 3
         bit_nearest = field(gray(pairs[d][0]), k % 3, 1)
         bit_second = field(gray(pairs[d][1]), k % 3, 1)
         if bit_nearest == bit_second:
-            llrs.append(LLR_MAX if bit_nearest == 0 else LLR_MIN)
+            terms.append((True, bit_nearest))
             continue
         best_one = min(m for label, m in metrics if field(label, k, 1))
         best_zero = min(m for label, m in metrics if not field(label, k, 1))
-        llr = (best_one - best_zero) >> state.shift
-        llrs.append(min(max(llr, LLR_MIN), LLR_MAX))
+        terms.append((False, (best_one - best_zero) >> state.shift))
+    return terms
+
+
+def demap_symbol(state, samples):
+    """Four signed samples -> twelve LLRs, label bit order."""
+    llrs = []
+    for shared, value in llr_terms(state, samples):
+        if shared:
+            llrs.append(LLR_MAX if value == 0 else LLR_MIN)
+        else:
+            llrs.append(min(max(value, LLR_MIN), LLR_MAX))
     return llrs
 
 
@@ -509,6 +520,11 @@
             llr = llrs[3 * d + b]
             assert (llr > 0) == (field(gray(level), b, 1) == 0)
 
+    # symmetric range: shared ones, a difference of -256 and one of exactly -32 all give -31
+    assert LLR_MIN == -LLR_MAX
+    assert llr_terms(state, [8, 24, 31, 0])[3:8] == [(True, 1), (False, -256), (True, 1), (True, 1), (False, -32)]
+    assert demap_symbol(state, [8, 24, 31, 0])[1:8] == [-31] * 7
+
     print("smd_model self-test passed")
 
 
--- a/tb/smd_slice_tb.sv
+++ b/tb/smd_slice_tb.sv
@@ -131,6 +131,7 @@
 
   logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;
   string test_name;
+  string cases_dir;
   int unsigned seed;
   int source_count [3];
   int sink_count [3];
@@ -140,12 +141,13 @@
   bit workload;
 
   function automatic string case_file(string kind);
-    return $sformatf("tests/cases/%s_%s.hex", test_name, kind);
+    return $sformatf("%s/%s_%s.hex", cases_dir, test_name, kind);
   endfunction
 
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
     random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed};
     $readmemh(case_file("meta"), meta_mem);
     $readmemh(case_file("tx"), tx_mem);
@@ -228,6 +230,15 @@
     endcase
   endfunction
 
+  // the first LLR that differs, as signed values
+  function automatic string llr_difference(logic [287:0] expected, logic [287:0] got);
+    for (int position = 0; position < 48; position++)
+      if (got[6 * position +: 6] !== expected[6 * position +: 6])
+        return $sformatf(", first in lane %0d bit %0d: expected %0d got %0d", position / 12, position % 12,
+                         $signed(expected[6 * position +: 6]), $signed(got[6 * position +: 6]));
+    return "";
+  endfunction
+
   function automatic string stream_name(int stream);
     case (stream)
       SYMBOL: return "dsp_symbol";
@@ -391,8 +402,8 @@
     end
     if (!has_alt) begin
       if (got !== expected)
-        fail($sformatf("%s beat %0d: expected %h got %h", stream_name(stream), index - sink_start[stream],
-                       expected, got));
+        fail($sformatf("%s beat %0d: expected %h got %h%s", stream_name(stream), index - sink_start[stream],
+                       expected, got, stream == LLR ? llr_difference(expected, got) : ""));
       return;
     end
 
@@ -424,6 +435,16 @@
     end
   endtask
 
+  // no LLR is -32, whatever the cases expect
+  task automatic check_llr_range(logic [287:0] got);
+    for (int position = 0; position < 48; position++)
+      if (got[6 * position +: 6] === 6'b100000) begin
+        fail($sformatf("fec_llr beat %0d: LLR -32 in lane %0d bit %0d", sink_pointer[LLR] - sink_start[LLR],
+                       position / 12, position % 12));
+        return;
+      end
+  endtask
+
   task automatic check_sink(int stream, logic valid, logic ready, logic [287:0] data, bit forced_low,
                             bit hold_exempt);
     if ($isunknown(valid)) fail($sformatf("%s valid is unknown", stream_name(stream)));
@@ -439,6 +460,7 @@
                      prev_data[stream], data));
     if (valid === 1'b1 && ready === 1'b1) begin
       check_transfer(stream, data);
+      if (stream == LLR) check_llr_range(data);
       if (transfers[stream] == 0) first_transfer[stream] = cycle;
       last_transfer[stream] = cycle;
       transfers[stream]++;
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -893,9 +893,67 @@
         run.packet(m.TARGET_SHIFT, 0, shift)
         marker = run.settle()
         run.sample_beats(sweep_beats(), gate=marker)
+
+    limit_cases(run)
     return run
 
 
+# LLR terms that give -32 in release 1.0, and their neighbours
+LIMIT_TERMS = {
+    "shared one": lambda shared, value: shared and value == 1,
+    "below": lambda shared, value: not shared and value < -32,
+    "just below": lambda shared, value: not shared and value == -33,
+    "exact": lambda shared, value: not shared and value == -32,
+    "inside": lambda shared, value: not shared and value == -31,
+}
+
+# priors, shift, the terms for every label bit and those for the amplitude bits alone; the
+# sign bit sees no prior, since its two levels have the same amplitude, so its difference is
+# -32 y and never reaches the limit at a shift of 3 or more
+LIMIT_SETTINGS = [
+    ((0, 0, 0, 0), 0, ("shared one", "below", "exact"), ()),
+    ((0, 0, 0, 0), 2, ("shared one", "below", "exact"), ()),
+    ((0, 33, 1, 0), 0, ("shared one", "below", "exact"), ("just below", "inside")),
+    ((0, 1000, 2000, 4095), 6, ("shared one",), ("below", "exact")),
+]
+
+
+def limit_symbols(state, wanted, rng):
+    """Symbols whose LLRs take every (label bit, term) pair wanted."""
+    symbols = []
+    missing = set(wanted)
+    for _ in range(40000):
+        if not missing:
+            break
+        samples = [rng.randrange(-128, 128) for _ in range(4)]
+        terms = m.llr_terms(state, samples)
+        hit = {(k, name) for k, name in missing if LIMIT_TERMS[name](*terms[k])}
+        if hit:
+            symbols.append(samples)
+            missing -= hit
+    assert not missing, sorted(missing)
+    return symbols
+
+
+def limit_cases(run):
+    """Each setting's symbols, rotated so that every lane demaps every one of them."""
+    for priors, shift, every_bit, amplitude_bits in LIMIT_SETTINGS:
+        gate = run.gate("sample")
+        run.packet(m.TARGET_PRIORS, 0, m.priors_data(priors), gate=gate)
+        run.packet(m.TARGET_SHIFT, 0, shift)
+        marker = run.settle()
+        wanted = [(k, name) for k in range(12) for name in every_bit]
+        wanted += [(k, name) for k in range(12) if k % 3 != 2 for name in amplitude_bits]
+        symbols = limit_symbols(run.state, wanted, run.rng)
+        beats = []
+        for i in range(len(symbols)):
+            values = []
+            for j in range(m.LANES):
+                values += symbols[(i + j) % len(symbols)]
+            beats.append(m.sample_beat(values))
+        run.sample_beats(beats, gate=marker)
+
+
 def reset_run():
     run = Run("reset", 505)
     marker = prologue(run, priors=(50, 500, 1500, 3000), shift=4)
