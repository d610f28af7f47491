ECO 1 revision: the stored M' term rounded half to even.
Apply with patch -p1 at the repository root, after the patches of the revisions before it.
Holds the hand-written changes alone (RTL, model, bench and case settings). The copy's tests/cases/
is written by its own model/gen_cases.py when make eco-source builds it, and is never in a patch.
It is rebuilt by eco/rebuild_patches.py, and only the hunks below are edited by hand.

diff --git a/model/gen_cases.py b/model/gen_cases.py
index 54a752a..797ce50 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -298,6 +298,85 @@ def gains_case():
     return stimulus, [(model.ADDR_LOOP_GAIN, GAINS_LOOP_GAIN), (model.ADDR_GRID_STEP, GAINS_GRID_STEP)]
 
 
+# ROUNDING
+
+# Each lane walks through the four kinds of segment, starting at its own, so that every lane's
+# stored terms take exact halves of both parities and signs, the largest M' (about 4,095 from
+# alternating full-scale codes) and terms just below zero, whose rounding carries through
+# every bit of the stored word.
+ROUNDING_SEGMENT = 150
+ROUNDING_SEGMENTS = 8
+ROUNDING_KINDS = ("alternating", "full_scale", "small", "sparse")
+LARGEST_TERM = 4094 << 10
+KNOT_CASES = ("rounding",)
+
+# knot flags
+FLAG_HALF_DOWN = 1 << 0
+FLAG_HALF_UP = 1 << 1
+FLAG_NEGATIVE = 1 << 2
+FLAG_LARGEST = 1 << 3
+FLAG_FULL_CARRY = 1 << 4
+FLAG_NAMES = ("half kept even", "half rounded up to even", "negative", "largest", "carry through every bit")
+
+
+def rounding_segment(kind, count, generator):
+    if kind == "alternating":
+        return [signals.FULL_SCALE_HIGH if n % 2 else signals.FULL_SCALE_LOW for n in range(count)]
+    if kind == "full_scale":
+        return [generator.randint(signals.FULL_SCALE_LOW, signals.FULL_SCALE_HIGH) for _ in range(count)]
+    if kind == "small":
+        return [generator.randint(-3, 3) for _ in range(count)]
+    return [generator.choice((0, 0, 0, 0, 1, -1)) for _ in range(count)]
+
+
+def rounding_case():
+    generator = signals.make_generator(707)
+    count = ROUNDING_SEGMENT * ROUNDING_SEGMENTS
+    aux = fringe_signal(count, generator, 0.118, 0.122)
+    lanes = []
+    for lane in range(model.LANES):
+        samples = []
+        for segment in range(ROUNDING_SEGMENTS):
+            kind = ROUNDING_KINDS[(lane + segment) % len(ROUNDING_KINDS)]
+            samples.extend(rounding_segment(kind, ROUNDING_SEGMENT, generator))
+        lanes.append(samples)
+    stimulus = Stimulus()
+    stimulus.power_on()
+    stimulus.samples(aux, lanes)
+    stimulus.idle(TAIL_IDLE)
+    return stimulus, []
+
+
+def knot_flags(term):
+    rest = term & 15
+    kept = term >> 4
+    flags = 0
+    if rest == 8:
+        flags |= FLAG_HALF_UP if kept & 1 else FLAG_HALF_DOWN
+    if term < 0:
+        flags |= FLAG_NEGATIVE
+    if abs(term) >= LARGEST_TERM:
+        flags |= FLAG_LARGEST
+    if -8 <= term <= -1:
+        flags |= FLAG_FULL_CARRY
+    return flags
+
+
+def case_knot_writes(result):
+    """Every lane's knot buffer writes over the case: (lane, flags, address, word)."""
+    writes = []
+    for lane in range(model.LANES):
+        for stream in result.streams:
+            words = model.forward_stream(stream.lanes[lane])
+            for address, term, word in model.knot_writes(words):
+                writes.append((lane, knot_flags(term), address, word))
+    return writes
+
+
+def flag_counts(writes, lane):
+    return [sum(1 for entry in writes if entry[0] == lane and entry[1] & (1 << bit)) for bit in range(len(FLAG_NAMES))]
+
+
 CASES = {
     "workload": workload_case,
     "breaks": breaks_case,
@@ -307,6 +386,7 @@ CASES = {
     "saturate": saturate_case,
     "gains": gains_case,
     "adc_reset": adc_reset_case,
+    "rounding": rounding_case,
 }
 
 
@@ -348,6 +428,12 @@ def check_case(name, result):
         lengths = tuple(len(stream.aux) for stream in streams)
         if lengths != SHORT_LENGTHS:
             raise AssertionError(f"short: stream lengths {lengths}")
+    if name in KNOT_CASES:
+        writes = case_knot_writes(result)
+        for lane in range(model.LANES):
+            for flag_name, seen in zip(FLAG_NAMES, flag_counts(writes, lane)):
+                if not seen:
+                    raise AssertionError(f"{name}: lane {lane} has no stored term of the kind '{flag_name}'")
     if name == "wrap":
         if streams[0].points:
             raise AssertionError("wrap: the backward stream gave points")
@@ -405,6 +491,11 @@ def write_case(directory, name, stimulus, cfg_writes, result):
     write_counted(Path(prefix + ".streams"), stream_words, 40)
     write_counted(Path(prefix + ".trace"), trace_words, 10)
 
+    if name in KNOT_CASES:
+        knot_words = [(lane << 52) | (flags << 44) | (address << 32) | word
+                      for lane, flags, address, word in case_knot_writes(result)]
+        write_counted(Path(prefix + ".knots"), knot_words, 14)
+
 
 def describe(name, stimulus, cfg_writes, result):
     lengths = ", ".join(str(len(stream.aux)) for stream in result.streams)
@@ -431,6 +522,11 @@ def describe(name, stimulus, cfg_writes, result):
         print(f"  points per sample {len(stream.points) / walked:.4f}, per core cycle "
               f"{len(stream.points) / walked / CORE_CYCLES_PER_SAMPLE:.4f}, busiest block {busiest} "
               f"(limit {math.floor(model.BLOCK * CORE_CYCLES_PER_SAMPLE)})")
+    if name in KNOT_CASES:
+        writes = case_knot_writes(result)
+        for lane in range(model.LANES):
+            counts = ", ".join(f"{flag_name} {seen}" for flag_name, seen in zip(FLAG_NAMES, flag_counts(writes, lane)))
+            print(f"  lane {lane}: {sum(1 for entry in writes if entry[0] == lane)} knot writes; {counts}")
     if name == "wrap":
         stream = result.streams[1]
         tags = stream.tracker.tags
diff --git a/model/rsmp_model.py b/model/rsmp_model.py
index 77c2433..f20554a 100644
--- a/model/rsmp_model.py
+++ b/model/rsmp_model.py
@@ -30,6 +30,12 @@ STATUS_LOCKED = 1 << 8
 STATUS_STREAM_ACTIVE = 1 << 9
 STATUS_STICKY = 0xF
 
+# STORED M' ROUNDING
+# The base revision truncates the stored M'; ECO 1 rounds it half to even.
+TRUNCATE = "truncate"
+HALF_EVEN = "half_even"
+ROUNDING = HALF_EVEN
+
 # CSD DIGITS OF g = 2 - sqrt(3)
 CSD_TERMS = ((1, 2), (1, 6), (1, 9), (1, 11), (-1, 13), (1, 18), (1, 20))
 
@@ -115,18 +121,29 @@ def forward_stream(samples, terms=CSD_TERMS):
 
 # BACK-SUBSTITUTION
 
-def back_pass(words, start, count, first_zero, terms=CSD_TERMS):
-    """One pass over solve words; knot words for i = start down to start-count+1, in that order.
+def stored_term(term, rounding=ROUNDING):
+    """M' (Q14.10) cut to the stored Q14.6, truncated or rounded half to even."""
+    kept = term >> 4
+    if rounding == TRUNCATE:
+        return kept
+    if rounding != HALF_EVEN:
+        raise ValueError(f"unknown rounding {rounding}")
+    rest = term & 15
+    if rest > 8 or (rest == 8 and kept & 1):
+        kept += 1
+    return kept
+
 
-    With first_zero the pass is a last pass: M'(start) = 0 is written as the first
-    result. Otherwise M'(start+1) = 0 and every step is computed. The caller drops
-    the overlap of a normal pass.
+def pass_terms(words, start, count, first_zero, terms=CSD_TERMS):
+    """M' (Q14.10) of one pass over solve words, for i = start down to start-count+1.
+
+    With first_zero the pass is a last pass: M'(start) = 0 is the first result.
+    Otherwise M'(start+1) = 0 and every step is computed.
     """
-    knots = []
+    values = []
     previous = 0
     for step in range(count):
-        i = start - step
-        word = words[i]
+        word = words[start - step]
         if first_zero and step == 0:
             term = 0
         else:
@@ -134,8 +151,19 @@ def back_pass(words, start, count, first_zero, terms=CSD_TERMS):
             product = signed(csd_g(extended, terms), 24)
             term = check_range(product - csd_g(previous, terms), 24, "M'")
         previous = term
-        knots.append(buffer_word(word_sample(word), term >> 4))
-    return knots
+        values.append(term)
+    return values
+
+
+def back_pass(words, start, count, first_zero, terms=CSD_TERMS, rounding=ROUNDING):
+    """One pass over solve words; knot words for i = start down to start-count+1, in that order.
+
+    The caller drops the overlap of a normal pass. The loop keeps M' at full
+    width, and only the stored term is rounded.
+    """
+    values = pass_terms(words, start, count, first_zero, terms)
+    return [buffer_word(word_sample(words[start - step]), stored_term(term, rounding))
+            for step, term in enumerate(values)]
 
 
 def normal_pass_count(count):
@@ -150,7 +178,7 @@ def interval_block(index, count):
     return min(index // BLOCK, normal_pass_count(count))
 
 
-def knot_blocks(words, terms=CSD_TERMS, complete=True):
+def knot_blocks(words, terms=CSD_TERMS, complete=True, rounding=ROUNDING):
     """Knot words per block: {k: [knot 224k, knot 224k+1, ...]}.
 
     Normal passes keep 225 knots. With complete (the stream has ended) the last
@@ -163,16 +191,39 @@ def knot_blocks(words, terms=CSD_TERMS, complete=True):
     passes = normal_pass_count(count)
     for k in range(passes):
         start = BLOCK * k + PASS_LENGTH - 1
-        result = back_pass(words, start, PASS_LENGTH, False, terms)
+        result = back_pass(words, start, PASS_LENGTH, False, terms, rounding)
         kept = result[OVERLAP_DISCARD:]
         blocks[k] = list(reversed(kept))
     if complete:
         first = BLOCK * passes
-        result = back_pass(words, count - 1, count - first, True, terms)
+        result = back_pass(words, count - 1, count - first, True, terms, rounding)
         blocks[passes] = list(reversed(result))
     return blocks
 
 
+def knot_writes(words, terms=CSD_TERMS, rounding=ROUNDING):
+    """Knot buffer writes of one ended stream, in write order: (address, M' in Q14.10, word).
+
+    Normal passes come first, each from knot 224k+224 down to 224k, then the last pass
+    from N-1 down to 224K. Block k is written in the half k mod 2.
+    """
+    count = len(words)
+    writes = []
+    if count < 2:
+        return writes
+    passes = normal_pass_count(count)
+    spans = [(BLOCK * k + PASS_LENGTH - 1, PASS_LENGTH, False, k) for k in range(passes)]
+    spans.append((count - 1, count - BLOCK * passes, True, passes))
+    for start, length, first_zero, block in spans:
+        values = pass_terms(words, start, length, first_zero, terms)
+        for step in range(0 if first_zero else OVERLAP_DISCARD, length):
+            i = start - step
+            address = PASS_LENGTH * (block % 2) + i - BLOCK * block
+            word = buffer_word(word_sample(words[i]), stored_term(values[step], rounding))
+            writes.append((address, values[step], word))
+    return writes
+
+
 # QUADRATURE FILTER AND CORDIC
 
 def quadrature(aux, m):
@@ -353,7 +404,8 @@ class StreamResult:
         self.points = []
 
 
-def resample_stream(aux, lanes, grid_step=GRID_STEP_RESET, loop_gain=LOOP_GAIN_RESET, ended=True):
+def resample_stream(aux, lanes, grid_step=GRID_STEP_RESET, loop_gain=LOOP_GAIN_RESET, ended=True,
+                    rounding=ROUNDING):
     """Run one stream through every unit. Points are dicts in output order."""
     stream = StreamResult()
     stream.aux = list(aux)
@@ -361,7 +413,7 @@ def resample_stream(aux, lanes, grid_step=GRID_STEP_RESET, loop_gain=LOOP_GAIN_R
     stream.ended = ended
     count = len(aux)
     stream.tracker = tracker_states(aux, loop_gain)
-    stream.knots = [knot_blocks(forward_stream(lane), complete=ended) for lane in lanes]
+    stream.knots = [knot_blocks(forward_stream(lane), complete=ended, rounding=rounding) for lane in lanes]
     if count < 2:
         return stream
 
@@ -537,7 +589,7 @@ class CaseResult:
         self.registers = Registers()
 
 
-def run_case_detail(stim_cycles, cfg_writes=(), lanes=LANES):
+def run_case_detail(stim_cycles, cfg_writes=(), lanes=LANES, rounding=ROUNDING):
     """Unstalled run of a whole case: every stream with its points, and the registers at the end."""
     result = CaseResult()
     registers = result.registers
@@ -568,7 +620,8 @@ def run_case_detail(stim_cycles, cfg_writes=(), lanes=LANES):
 
     finished = []
     for stream in result.streams:
-        solved = resample_stream(stream.aux, stream.lanes, registers.grid_step, registers.loop_gain, stream.ended)
+        solved = resample_stream(stream.aux, stream.lanes, registers.grid_step, registers.loop_gain, stream.ended,
+                                 rounding)
         solved.start_cycle = stream.start_cycle
         solved.end_cycle = stream.end_cycle
         finished.append(solved)
@@ -584,9 +637,9 @@ def run_case_detail(stim_cycles, cfg_writes=(), lanes=LANES):
     return result
 
 
-def run_case(stim_cycles, cfg_writes=(), lanes=LANES):
+def run_case(stim_cycles, cfg_writes=(), lanes=LANES, rounding=ROUNDING):
     """(points, STATUS, OVERRUN_COUNT, POINT_COUNT) of an unstalled run."""
-    result = run_case_detail(stim_cycles, cfg_writes, lanes)
+    result = run_case_detail(stim_cycles, cfg_writes, lanes, rounding)
     registers = result.registers
     return (result.points, registers.read(ADDR_STATUS), registers.read(ADDR_OVERRUN_COUNT),
             registers.read(ADDR_POINT_COUNT))
@@ -616,11 +669,11 @@ def read_case(prefix):
     return stim, cfg
 
 
-def check_case(prefix, lanes=LANES):
+def check_case(prefix, lanes=LANES, rounding=ROUNDING):
     """Rerun a case from its stimulus files and compare with its expected files."""
     prefix = str(prefix)
     stim, cfg = read_case(prefix)
-    points, status, overrun_count, point_count = run_case(stim, cfg, lanes)
+    points, status, overrun_count, point_count = run_case(stim, cfg, lanes, rounding)
     expected_points = read_counted(prefix + ".exp")
     registers = read_hex(prefix + ".sts")
     mismatches = []
diff --git a/model/studies.py b/model/studies.py
index fd7df67..f9d6598 100644
--- a/model/studies.py
+++ b/model/studies.py
@@ -47,10 +47,15 @@ def exact_stream(samples):
     return z, blocks
 
 
-def digit_study(trials=40, count=2000, seed=11):
+def random_streams(trials, count, seed):
     generator = signals.make_generator(seed)
-    streams = [[generator.randint(signals.FULL_SCALE_LOW, signals.FULL_SCALE_HIGH) for _ in range(count)]
-               for _ in range(trials)]
+    return [[generator.randint(signals.FULL_SCALE_LOW, signals.FULL_SCALE_HIGH) for _ in range(count)]
+            for _ in range(trials)]
+
+
+# The digits were chosen against truncated stored terms, so the study keeps truncation in every revision.
+def digit_study(trials=40, count=2000, seed=11):
+    streams = random_streams(trials, count, seed)
     exact = [exact_stream(samples) for samples in streams]
     rows = []
     for digits in range(3, 10):
@@ -67,7 +72,7 @@ def digit_study(trials=40, count=2000, seed=11):
             z_errors.append(stored - reference)
             z_beyond += int(numpy.sum(numpy.abs(stored - numpy.floor(reference)) > 1))
 
-            knots = model.knot_blocks(words, terms, complete=False)
+            knots = model.knot_blocks(words, terms, complete=False, rounding=model.TRUNCATE)
             for k, block in knots.items():
                 stored_m = numpy.array([model.word_term(word) for word in block], dtype=float)
                 reference_m = numpy.array(m_exact[k]) * 64.0
@@ -103,6 +108,39 @@ def print_digit_study(rows):
     print("seven digits:", " ".join(f"{'+' if s > 0 else '-'}2^-{k}" for s, k in seven["terms"]))
 
 
+# STORED-TERM ROUNDING STUDY
+
+def rounding_study(trials=40, count=2000, seed=11):
+    """Stored M' less the exact value, in stored LSBs, for each rounding, over the digit study's streams."""
+    streams = random_streams(trials, count, seed)
+    exact = [exact_stream(samples)[1] for samples in streams]
+    rows = []
+    for rounding in (model.TRUNCATE, model.HALF_EVEN):
+        errors = []
+        for samples, m_exact in zip(streams, exact):
+            knots = model.knot_blocks(model.forward_stream(samples), complete=False, rounding=rounding)
+            for k, block in knots.items():
+                stored = numpy.array([model.word_term(word) for word in block], dtype=float)
+                errors.append(stored - numpy.array(m_exact[k]) * 64.0)
+        joined = numpy.concatenate(errors)
+        rows.append({
+            "rounding": rounding,
+            "count": joined.size,
+            "mean": float(numpy.mean(joined)),
+            "rms": float(numpy.sqrt(numpy.mean(joined ** 2))),
+            "largest": float(numpy.max(numpy.abs(joined))),
+        })
+    return rows
+
+
+def print_rounding_study(rows):
+    print("Stored M' error against the rounding of the stored term, seven CSD digits")
+    print(f"{rows[0]['count']} stored M' from full-scale random samples; error = stored word - exact value in stored LSBs")
+    print(f"{'rounding':>10} {'mean':>8} {'rms':>7} {'largest':>8}")
+    for row in rows:
+        print(f"{row['rounding']:>10} {row['mean']:>8.3f} {row['rms']:>7.3f} {row['largest']:>8.3f}")
+
+
 # TAG ACCURACY STUDY
 
 def tag_errors(aux, phases, gains):
@@ -221,13 +259,17 @@ def filter_ripple():
 
 
 def main(arguments):
-    parser = argparse.ArgumentParser(description="CSD digit and tag accuracy studies of the reference model.")
-    parser.add_argument("study", nargs="?", choices=("digits", "tags", "all"), default="all")
+    parser = argparse.ArgumentParser(description="CSD digit, stored-term rounding and tag accuracy studies of the "
+                                                 "reference model.")
+    parser.add_argument("study", nargs="?", choices=("digits", "rounding", "tags", "all"), default="all")
     parser.add_argument("--quick", action="store_true", help="fewer trials")
     options = parser.parse_args(arguments)
     if options.study in ("digits", "all"):
         print_digit_study(digit_study(trials=10 if options.quick else 40))
         print()
+    if options.study in ("rounding", "all"):
+        print_rounding_study(rounding_study(trials=10 if options.quick else 40))
+        print()
     if options.study in ("tags", "all"):
         filter_ripple()
         print()
diff --git a/rtl/rsmp_bwd_solver.sv b/rtl/rsmp_bwd_solver.sv
index cb9e703..0eaa5fd 100644
--- a/rtl/rsmp_bwd_solver.sv
+++ b/rtl/rsmp_bwd_solver.sv
@@ -86,15 +86,52 @@ module rsmp_bwd_solver #(
 
   // KNOT WORD
   // The stored term is cut from the loop register here, outside the loop,
-  // so that a rounding step can later be placed here using m_term[3:0].
+  // and rounded from m_term[4:0] on its way to the knot word register.
   logic [19:0]     m_stored;
   logic [31:0]     knot_word;
   logic [SIDE-1:0] side_out;
 
   assign m_stored = m_term[WIDTH-1:4];
 
+  // HALF-EVEN DECISION
+  // Up above one half, and at exactly one half only when the kept word is odd.
+  logic round_up;
+
+  assign round_up = m_term[3] && (m_term[4] || m_term[2] || m_term[1] || m_term[0]);
+
+  // ROUNDING INCREMENT
+  // Five carry-skip groups of four bits: a group passes its carry on when all its bits are
+  // ones, so the longest chain is four skips and one group's ripple. A ripple of twenty
+  // half adders does not fit the period at ss.
+  // |M'| <= 4,096 keeps the stored word within 2^18 of zero, so the increment never carries
+  // out of bit 19 and the last group has no carry-out.
+  localparam int GROUP = 4;
+  localparam int GROUPS = 5;
+
+  logic [GROUPS-1:0] group_carry;   // carry into each group
+  logic [GROUPS-2:0] group_ones;    // every bit of the group is 1
+  logic [19:0]       bit_carry;     // carry into each bit
+  logic [19:0]       m_rounded;
+
+  assign group_carry[0] = round_up;
+
+  for (genvar group = 0; group < GROUPS; group++) begin : g_group
+    assign bit_carry[GROUP*group] = group_carry[group];
+
+    for (genvar position = 1; position < GROUP; position++) begin : g_ripple
+      assign bit_carry[GROUP*group+position] = bit_carry[GROUP*group+position-1] && m_stored[GROUP*group+position-1];
+    end
+
+    if (group < GROUPS - 1) begin : g_skip
+      assign group_ones[group] = &m_stored[GROUP*group +: GROUP];
+      assign group_carry[group+1] = group_carry[group] && group_ones[group];
+    end
+  end
+
+  assign m_rounded = m_stored ^ bit_carry;
+
   always_ff @(posedge clk) begin
-    knot_word <= {sample_m, m_stored};
+    knot_word <= {sample_m, m_rounded};
     side_out <= side_m;
   end
 
diff --git b/tb/rsmp_knot_pkg.sv b/tb/rsmp_knot_pkg.sv
new file mode 100644
index 0000000..0271cb9
--- /dev/null
+++ b/tb/rsmp_knot_pkg.sv
@@ -0,0 +1,32 @@
+`timescale 1ns/1ps
+
+// Each probe enrols under its own hierarchical name, so the knot bench finds every lane's knot buffer
+// without naming paths inside dut. The macros keep their names in a netlist.
+package rsmp_knot_pkg;
+
+  localparam int SLOTS = 16;
+
+  typedef struct packed {
+    logic [7:0]  slot;
+    logic [8:0]  address;
+    logic [31:0] data;
+  } write_t;
+
+  int     count;
+  string  paths [SLOTS];
+  bit     watched [SLOTS];
+  write_t writes [$];
+
+  function automatic int enrol(input string path);
+    if (count >= SLOTS) return -1;
+    paths[count] = path;
+    watched[count] = 1'b0;
+    count++;
+    return count - 1;
+  endfunction
+
+  function automatic void note(input int slot, input logic [8:0] address, input logic [31:0] data);
+    if (slot >= 0 && watched[slot]) writes.push_back('{8'(slot), address, data});
+  endfunction
+
+endpackage
diff --git b/tb/rsmp_knot_probe.sv b/tb/rsmp_knot_probe.sv
new file mode 100644
index 0000000..c6f4a5a
--- /dev/null
+++ b/tb/rsmp_knot_probe.sv
@@ -0,0 +1,28 @@
+`timescale 1ns/1ps
+
+module rsmp_knot_probe (
+  input logic        clk,
+  input logic        select_n,
+  input logic        write_n,
+  input logic [8:0]  address,
+  input logic [31:0] data
+);
+
+  int slot = -1;
+
+  initial slot = rsmp_knot_pkg::enrol($sformatf("%m"));
+
+  // The macro takes a write at the rising edge of its port 0 clock, and so does the probe.
+  always @(posedge clk) begin
+    if (select_n === 1'b0 && write_n === 1'b0) rsmp_knot_pkg::note(slot, address, data);
+  end
+
+endmodule
+
+bind sky130_sram_2kbyte_1rw1r_32x512_8 rsmp_knot_probe u_knot_probe (
+  .clk      (clk0),
+  .select_n (csb0),
+  .write_n  (web0),
+  .address  (addr0),
+  .data     (din0)
+);
diff --git b/tb/rsmp_knot_tb.sv b/tb/rsmp_knot_tb.sv
new file mode 100644
index 0000000..3102070
--- /dev/null
+++ b/tb/rsmp_knot_tb.sv
@@ -0,0 +1,194 @@
+`timescale 1ns/1ps
+
+module rsmp_knot_tb;
+
+  import rsmp_tb_pkg::*;
+
+  // SETTINGS
+  localparam int KNOT_DEPTH = 8192;
+  localparam real WATCHDOG_NS = 4.0e5;
+  localparam int QUIET_CYCLES = 1500;       // clk cycles without out_valid that end the case
+  localparam string CASE_NAME = "rounding";
+
+  // Knot writes: lane in 55:52, flags in 48:44, address in 40:32, word in 31:0.
+  localparam int KNOT_FLAGS = 5;
+  localparam string KNOT_FLAG_NAMES [KNOT_FLAGS] = '{"halves kept even", "halves rounded up to even", "negative",
+                                                     "largest", "carries through every bit"};
+
+  // DESIGN AND ITS INPUTS
+  rsmp_tb_driver driver ();
+
+  // CASE STATE
+  logic [55:0] knots [0:KNOT_DEPTH];
+
+  int knot_count;
+  int received;
+  int quiet;
+
+  int knot_slot [LANES];
+  int knot_first [LANES];
+  int knot_total [LANES];
+  int knot_cursor [LANES];
+  int knot_flag_seen [LANES][KNOT_FLAGS];
+  bit knots_on;
+
+  initial begin
+    #(WATCHDOG_NS);
+    fail($sformatf("watchdog: still running after %0.0f ns", WATCHDOG_NS));
+  end
+
+  // OUTPUT STREAM
+  always @(posedge driver.clk) begin
+    if (driver.rst_n === 1'b1 && driver.out_valid === 1'b1 && driver.out_ready === 1'b1) begin
+      if (received >= driver.point_count)
+        fail($sformatf("point %0d (%016h) is beyond the %0d expected", received, driver.out_data, driver.point_count));
+      if (driver.out_data !== driver.expected[received + 1])
+        fail($sformatf("mismatch at point %0d, expected %016h, got %016h", received, driver.expected[received + 1],
+                       driver.out_data));
+      received++;
+    end
+    quiet = (driver.out_valid === 1'b1) ? 0 : quiet + 1;
+  end
+
+  // CASE
+  task automatic load_case();
+    int lane;
+    driver.load_case(CASE_NAME);
+    knots[0] = '0;
+    $readmemh({CASE_FOLDER, CASE_NAME, ".knots"}, knots);
+    knot_count = int'(knots[0]);
+    if (driver.point_count < 1) fail($sformatf("case %s: no expected point", CASE_NAME));
+    if (driver.write_count != 0) fail($sformatf("case %s asks for register writes, which this bench does not make", CASE_NAME));
+    if (knot_count < 1 || knot_count > KNOT_DEPTH) fail($sformatf("case %s: %0d expected knot writes", CASE_NAME, knot_count));
+
+    // every lane's writes in write order, lane after lane
+    foreach (knot_total[index]) begin
+      knot_first[index] = 0;
+      knot_total[index] = 0;
+    end
+    for (int index = 1; index <= knot_count; index++) begin
+      lane = int'(knots[index][55:52]);
+      if (lane >= LANES || (index > 1 && lane < int'(knots[index - 1][55:52])))
+        fail($sformatf("knot write %0d names lane %0d out of order", index, lane));
+      if (knot_total[lane] == 0) knot_first[lane] = index;
+      knot_total[lane]++;
+    end
+    foreach (knot_total[index])
+      if (knot_total[index] == 0) fail($sformatf("no knot write is expected in lane %0d", index));
+  endtask
+
+  task automatic play_stim();
+    driver.begin_play();
+    for (int line = 1; line <= driver.stim_count; line++) begin
+      @(posedge driver.adc_clk);
+      #(DRIVE_DELAY);
+      driver.play_word(driver.stim[line]);
+    end
+    @(posedge driver.adc_clk);
+    #(DRIVE_DELAY);
+    driver.end_play();
+  endtask
+
+  // KNOT BUFFERS
+  function automatic bit contains(input string text, input string part);
+    for (int index = 0; index + part.len() <= text.len(); index++)
+      if (text.substr(index, index + part.len() - 1) == part) return 1'b1;
+    return 1'b0;
+  endfunction
+
+  task automatic find_knot_buffers();
+    string path;
+    int found;
+    foreach (knot_slot[index]) knot_slot[index] = -1;
+    for (int slot = 0; slot < rsmp_knot_pkg::count; slot++) begin
+      path = rsmp_knot_pkg::paths[slot];
+      if (!contains(path, "u_knot_buffer")) continue;
+      found = -1;
+      for (int lane = 0; lane < LANES; lane++)
+        if (contains(path, $sformatf("g_lane[%0d]", lane))) found = lane;
+      if (found < 0) fail($sformatf("knot buffer %s belongs to no lane", path));
+      if (knot_slot[found] >= 0) fail($sformatf("two knot buffers in lane %0d: %s", found, path));
+      knot_slot[found] = slot;
+    end
+    foreach (knot_slot[lane]) begin
+      if (knot_slot[lane] < 0) fail($sformatf("no knot buffer probe in lane %0d among %0d probes", lane, rsmp_knot_pkg::count));
+      rsmp_knot_pkg::watched[knot_slot[lane]] = 1'b1;
+    end
+  endtask
+
+  function automatic void take_knot_writes();
+    rsmp_knot_pkg::write_t write;
+    logic [55:0] entry;
+    int lane;
+    while (rsmp_knot_pkg::writes.size() > 0) begin
+      write = rsmp_knot_pkg::writes.pop_front();
+      lane = -1;
+      foreach (knot_slot[index])
+        if (knot_slot[index] == int'(write.slot)) lane = index;
+      if (lane < 0) fail($sformatf("a knot write from probe %0d, which is no lane's", write.slot));
+      if (knot_cursor[lane] >= knot_total[lane])
+        fail($sformatf("lane %0d knot write %0d (address %03h, word %08h) is beyond the %0d expected", lane,
+                       knot_cursor[lane], write.address, write.data, knot_total[lane]));
+      entry = knots[knot_first[lane] + knot_cursor[lane]];
+      if (write.address !== entry[40:32] || write.data !== entry[31:0])
+        fail($sformatf("lane %0d knot write %0d is %08h at %03h, expected %08h at %03h (flags %02h)", lane,
+                       knot_cursor[lane], write.data, write.address, entry[31:0], entry[40:32], entry[48:44]));
+      for (int flag = 0; flag < KNOT_FLAGS; flag++)
+        if (entry[44 + flag]) knot_flag_seen[lane][flag]++;
+      knot_cursor[lane]++;
+    end
+  endfunction
+
+  always @(posedge driver.clk) begin
+    if (knots_on) take_knot_writes();
+  end
+
+  // Every kind of term must have been written and checked in every lane, or the case tests nothing of it.
+  task automatic finish_knots();
+    string seen;
+    take_knot_writes();
+    knots_on = 1'b0;
+    foreach (knot_slot[lane]) begin
+      if (knot_cursor[lane] != knot_total[lane])
+        fail($sformatf("lane %0d made %0d knot writes, %0d expected", lane, knot_cursor[lane], knot_total[lane]));
+      seen = "";
+      for (int flag = 0; flag < KNOT_FLAGS; flag++) begin
+        if (knot_flag_seen[lane][flag] == 0) fail($sformatf("lane %0d wrote no term of the kind %s", lane, KNOT_FLAG_NAMES[flag]));
+        seen = {seen, $sformatf(", %0d %s", knot_flag_seen[lane][flag], KNOT_FLAG_NAMES[flag])};
+      end
+      $display("%0.3f ns: lane %0d: %0d knot writes checked%s", $realtime, lane, knot_cursor[lane], seen);
+    end
+  endtask
+
+  // MAIN
+  initial begin
+    driver.set_resets(1'b0);
+    driver.drive_quiet();
+    driver.start_clocks(1.0, 3.1, 7.3);
+    received = 0;
+    quiet = 0;
+    knots_on = 1'b0;
+    foreach (knot_cursor[lane]) begin
+      knot_cursor[lane] = 0;
+      foreach (knot_flag_seen[lane][flag]) knot_flag_seen[lane][flag] = 0;
+    end
+
+    load_case();
+
+    // The probes enrol in their own initial blocks, so they are looked for once time has moved.
+    #(RESET_LENGTH + DRIVE_DELAY);
+    find_knot_buffers();
+    knots_on = 1'b1;
+    driver.rst_n = 1'b1;
+    driver.cfg_rst_n = 1'b1;
+    play_stim();
+
+    quiet = 0;
+    wait (quiet >= QUIET_CYCLES);
+    if (received != driver.point_count) fail($sformatf("%0d points given, %0d expected", received, driver.point_count));
+    finish_knots();
+    $display("%0.3f ns: case %s: %0d points", $realtime, CASE_NAME, received);
+    pass();
+  end
+
+endmodule
diff --git a/tb/rsmp_tb.sv b/tb/rsmp_tb.sv
index 120b75a..883126e 100644
--- a/tb/rsmp_tb.sv
+++ b/tb/rsmp_tb.sv
@@ -979,9 +979,15 @@ module rsmp_tb;
         run_case(test, 1'b1, CHECK_EXACT, OVERRUN_NEVER);
         test_adc_reset();
       end
-      "short", "wrap", "gains", "saturate": begin
+      "short", "wrap", "gains", "rounding": begin
         run_case(test, 1'b1, CHECK_EXACT, OVERRUN_NEVER);
       end
+      // the largest outputs, then the stored terms that rounding decides: exact halves, terms just
+      // below zero and the largest M'
+      "saturate": begin
+        run_case("saturate", 1'b1, CHECK_EXACT, OVERRUN_NEVER);
+        run_case("rounding", 1'b1, CHECK_EXACT, OVERRUN_NEVER);
+      end
       "stall_short": test_stall(1'b0);
       "stall_long": test_stall(1'b1);
       "backpressure": begin
diff --git a/tb/rsmp_tb_driver.sv b/tb/rsmp_tb_driver.sv
index 6a9d734..0493bbd 100644
--- a/tb/rsmp_tb_driver.sv
+++ b/tb/rsmp_tb_driver.sv
@@ -215,7 +215,7 @@ module rsmp_tb_driver;
 
   task automatic load_case(input string name);
     string path;
-    path = {"tests/cases/", name};
+    path = {CASE_FOLDER, name};
     case_name = name;
     stim[0] = '0;
     expected[0] = '0;
diff --git a/tb/rsmp_tb_pkg.sv b/tb/rsmp_tb_pkg.sv
index 519c6f4..6c61ae8 100644
--- a/tb/rsmp_tb_pkg.sv
+++ b/tb/rsmp_tb_pkg.sv
@@ -1,5 +1,9 @@
 `timescale 1ns/1ps
 
+`ifndef CASE_DIR
+`define CASE_DIR "tests/cases/"
+`endif
+
 package rsmp_tb_pkg;
 
   // SIZES
@@ -11,6 +15,9 @@ package rsmp_tb_pkg;
   localparam int POINT_DEPTH = 65536;
   localparam int WRITE_DEPTH = 64;
 
+  // A revision copy names its own case folder through CASE_DIR.
+  localparam string CASE_FOLDER = `CASE_DIR;
+
   // TIMING
   localparam real CLK_PERIOD = 9.62;
   localparam real ADC_PERIOD = 12.5;
