ECO 2 revision, on top of ECO 1: mode-hop blanking with SPARE[7:0] as the threshold.
Apply with patch -p1 at the repository root, after the patches of the revisions before it.
Holds the hand-written changes alone (RTL, model, bench and case settings). The copy's tests/cases/
is written by its own model/gen_cases.py when make eco-source builds it, and is never in a patch.
It is rebuilt by eco/rebuild_patches.py, and only the hunks below are edited by hand.

diff --git a/model/gen_cases.py b/model/gen_cases.py
index 797ce50..1ac9309 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -377,6 +377,74 @@ def flag_counts(writes, lane):
     return [sum(1 for entry in writes if entry[0] == lane and entry[1] & (1 << bit)) for bit in range(len(FLAG_NAMES))]
 
 
+# MODE HOPS
+# A hop is a jump of the auxiliary fringe's phase by a fraction of a cycle. The quiet residuals at
+# 0.12 cycles per sample stay at or below size 17, so a threshold of 24 marks only the hops.
+
+HOP_FREQUENCY = 0.12
+HOP_THRESHOLD = 24
+HOP_QUIET_SPAN = 64              # samples on each side of a timed write whose residuals stay under it
+
+# hops: the threshold is 0 (off) for the first hop and written at sample 560. Hop 1119 marks the last
+# sample of block 4 and block 5 after it, and hop 2030 the last block, whose flag is still set when
+# the second stream starts.
+HOPS_LENGTHS = (2076, 500)
+HOPS_WRITE_SAMPLE = 560
+HOPS = ((300, 0.25), (772, -0.2), (1119, 0.2), (2030, 0.3))
+HOPS_MARKED = {3, 4, 5, 9}
+
+# hops_under: both hops peak at exactly the threshold, one each way. The residuals before lock pass
+# it, so only the lock keeps block 0 unmarked.
+HOPS_UNDER_LENGTH = 1100
+HOPS_UNDER = ((330, 0.0182), (780, -0.0178))
+
+
+def hop_fringe(count, generator, frequency, hops):
+    """A fringe at a constant frequency whose phase jumps by each (sample, cycles) of hops."""
+    phases = signals.chirp_phase(count, frequency, frequency, generator.uniform(0.0, 1.0))
+    for sample, jump in hops:
+        for n in range(sample, count):
+            phases[n] += jump
+    return signals.fringe(phases, AUX_AMPLITUDE, AUX_NOISE, generator)
+
+
+def hops_case():
+    generator = signals.make_generator(808)
+    first, second = HOPS_LENGTHS
+    stimulus = Stimulus()
+    stimulus.power_on()
+    write_cycle = len(stimulus.cycles) + HOPS_WRITE_SAMPLE
+    stimulus.samples(hop_fringe(first, generator, HOP_FREQUENCY, HOPS), lane_signals(first, generator))
+    stimulus.idle(GAP_IDLE)
+    stimulus.samples(fringe_signal(second, generator, HOP_FREQUENCY), lane_signals(second, generator))
+    stimulus.idle(TAIL_IDLE)
+    return stimulus, [(model.ADDR_SPARE, HOP_THRESHOLD, write_cycle)]
+
+
+def hops_under_case():
+    generator = signals.make_generator(913)
+    stimulus = Stimulus()
+    stimulus.power_on()
+    stimulus.samples(hop_fringe(HOPS_UNDER_LENGTH, generator, HOP_FREQUENCY, HOPS_UNDER),
+                     lane_signals(HOPS_UNDER_LENGTH, generator))
+    stimulus.idle(TAIL_IDLE)
+    return stimulus, [(model.ADDR_SPARE, HOP_THRESHOLD)]
+
+
+def checked_sizes(stream):
+    """{m: size of r(m)} over the residuals that the comparator checks."""
+    residuals = stream.tracker.residuals
+    lock = stream.tracker.lock_sample
+    last = len(residuals) - model.HOP_LAST_RESIDUAL
+    return {m: model.residual_size(residuals[m]) for m in range(lock - model.HOP_FIRST_RESIDUAL, last + 1)}
+
+
+def unblanked_blocks(stream):
+    """Blocks that would give points without blanking."""
+    points = model.select(stream.tracker.tags, stream.tracker.lock_sample, model.GRID_STEP_RESET)
+    return {model.interval_block(index, len(stream.aux)) for index, _, _ in points}
+
+
 CASES = {
     "workload": workload_case,
     "breaks": breaks_case,
@@ -387,11 +455,44 @@ CASES = {
     "gains": gains_case,
     "adc_reset": adc_reset_case,
     "rounding": rounding_case,
+    "hops": hops_case,
+    "hops_under": hops_under_case,
 }
 
 
 # CHECKS
 
+def check_hops(name, result):
+    streams = result.streams
+    if name == "hops":
+        first, second = streams
+        if first.hop_marks != HOPS_MARKED or second.hop_marks:
+            raise AssertionError(f"hops: marked blocks {sorted(first.hop_marks)} and {sorted(second.hop_marks)}")
+        given = {model.interval_block(point["index"], len(first.aux)) for point in first.points}
+        if not HOPS_MARKED <= unblanked_blocks(first) or given & HOPS_MARKED:
+            raise AssertionError("hops: a marked block has no point to drop, or kept one")
+        if not {1, 7, 8} <= given:
+            raise AssertionError(f"hops: blocks 1, 7 and 8 must give points, given {sorted(given)}")
+        if 1 not in {model.interval_block(point["index"], len(second.aux)) for point in second.points}:
+            raise AssertionError("hops: block 1 of the second stream gives no point")
+        sizes = checked_sizes(first)
+        if sizes[HOPS[2][0]] <= HOP_THRESHOLD or sizes[HOPS[2][0] - 1] > HOP_THRESHOLD:
+            raise AssertionError("hops: the third hop does not start at the last sample of block 4")
+        near = range(HOPS_WRITE_SAMPLE - HOP_QUIET_SPAN, HOPS_WRITE_SAMPLE + HOP_QUIET_SPAN + 1)
+        if max(sizes[m] for m in near) > HOP_THRESHOLD:
+            raise AssertionError("hops: a residual near the threshold write passes the threshold")
+    if name == "hops_under":
+        stream = streams[0]
+        sizes = checked_sizes(stream)
+        for sample, _ in HOPS_UNDER:
+            if max(sizes[m] for m in range(sample - 2, sample + 150)) != HOP_THRESHOLD:
+                raise AssertionError(f"hops_under: the hop at {sample} does not peak at the threshold")
+        lock = stream.tracker.lock_sample
+        early = max(model.residual_size(r) for r in stream.tracker.residuals[model.LOCK_FIRST_RESIDUAL:lock - 5])
+        if stream.hop_marks or stream.hop_seen or early <= HOP_THRESHOLD:
+            raise AssertionError("hops_under: a block is marked, or no residual before lock passes the threshold")
+
+
 def check_case(name, result):
     streams = result.streams
     for number, stream in enumerate(streams):
@@ -434,6 +535,7 @@ def check_case(name, result):
             for flag_name, seen in zip(FLAG_NAMES, flag_counts(writes, lane)):
                 if not seen:
                     raise AssertionError(f"{name}: lane {lane} has no stored term of the kind '{flag_name}'")
+    check_hops(name, result)
     if name == "wrap":
         if streams[0].points:
             raise AssertionError("wrap: the backward stream gave points")
@@ -464,7 +566,9 @@ def write_counted(path, words, digits):
 def write_case(directory, name, stimulus, cfg_writes, result):
     prefix = str(directory / name)
     write_counted(Path(prefix + ".stim"), [cycle.pack() for cycle in stimulus.cycles], model.STIM_DIGITS)
-    write_counted(Path(prefix + ".cfg"), [(address << 32) | data for address, data in cfg_writes], 10)
+    # A write made during the stimulus carries its ADC cycle in bits 63:40.
+    cfg_words = [(write[2] << 40 if len(write) > 2 else 0) | (write[0] << 32) | write[1] for write in cfg_writes]
+    write_counted(Path(prefix + ".cfg"), cfg_words, 16 if any(word >> 40 for word in cfg_words) else 10)
     write_counted(Path(prefix + ".exp"), result.points, 16)
 
     registers = result.registers
@@ -507,8 +611,12 @@ def describe(name, stimulus, cfg_writes, result):
     print(f"  streams (samples): {lengths}")
     print(f"  lock samples: {locks}")
     print(f"  points per stream: {points}")
-    for address, data in cfg_writes:
-        print(f"  write 0x{address:02x} = 0x{data:08x}")
+    for write in cfg_writes:
+        moment = f" at ADC cycle {write[2]}" if len(write) > 2 else ""
+        print(f"  write 0x{write[0]:02x} = 0x{write[1]:08x}{moment}")
+    marks = "; ".join(", ".join(str(block) for block in sorted(stream.hop_marks)) or "-" for stream in result.streams)
+    if any(stream.hop_seen for stream in result.streams) or name.startswith("hops"):
+        print(f"  blocks marked by a mode hop: {marks}")
 
     for number, stream in enumerate(result.streams):
         values = [value for point in stream.points for value in point["values"]]
diff --git b/model/hop_study.py b/model/hop_study.py
new file mode 100644
index 0000000..643f631
--- /dev/null
+++ b/model/hop_study.py
@@ -0,0 +1,98 @@
+import argparse
+import math
+import sys
+
+import numpy
+
+import rsmp_model as model
+import signals
+
+SAMPLE_RATE_MHZ = 80.0
+
+
+# MODE-HOP STUDY
+
+HOP_FREQUENCIES_MHZ = (6.5, 10.0, 20.0, 30.0, 33.5)
+HOP_JUMPS = (1 / 64, 1 / 32, 1 / 16, 1 / 8, 1 / 4, 7 / 16)
+HOP_THRESHOLDS = (24, 40)
+HOP_SAMPLE = 800
+HOP_COUNT = 1600
+
+
+def checked_sizes(residuals, lock):
+    """Sizes of the residuals that the comparator checks, keyed by sample."""
+    last = len(residuals) - model.HOP_LAST_RESIDUAL
+    return {m: model.residual_size(residuals[m]) for m in range(lock - model.HOP_FIRST_RESIDUAL, last + 1)}
+
+
+def hop_trial(mhz, jump, generator):
+    """Quiet sizes, sizes with a hop at HOP_SAMPLE, and the tag error in cycles with the hop."""
+    start = generator.uniform(0.0, 1.0)
+    noise_seed = generator.randrange(1 << 30)
+    phases = signals.chirp_phase(HOP_COUNT, mhz / SAMPLE_RATE_MHZ, mhz / SAMPLE_RATE_MHZ, start)
+    hopped = [phase + (jump if n >= HOP_SAMPLE else 0.0) for n, phase in enumerate(phases)]
+    quiet_aux = signals.fringe(phases, 1800, 1.0, signals.make_generator(noise_seed))
+    hop_aux = signals.fringe(hopped, 1800, 1.0, signals.make_generator(noise_seed))
+    quiet = model.tracker_states(quiet_aux)
+    hop = model.tracker_states(hop_aux)
+    if quiet.lock_sample is None or hop.lock_sample is None:
+        return None
+    tags = numpy.array([hop.phase[n] / 2.0 ** 40 for n in range(hop.lock_sample, HOP_COUNT)])
+    error = tags - numpy.array(hopped[hop.lock_sample:])
+    error -= round(float(numpy.mean(error[:HOP_SAMPLE - hop.lock_sample])))
+    return (checked_sizes(quiet.residuals, quiet.lock_sample), checked_sizes(hop.residuals, hop.lock_sample),
+            hop.lock_sample, error)
+
+
+def hop_study(quick=False):
+    trials = 3 if quick else 8
+    print(f"Mode hops: a phase jump at sample {HOP_SAMPLE} of a {HOP_COUNT}-sample fringe at a constant frequency,")
+    print(f"{trials} random phases each. Sizes are residual magnitudes in 1/512 cycle as the comparator sees them.")
+    print("'marked' counts the trials with a residual over the threshold T, 'spread' is the most samples from the")
+    print("hop to the last such residual, and 'tail' the largest tag error after it.")
+    for mhz in HOP_FREQUENCIES_MHZ:
+        generator = signals.make_generator(41 + int(mhz * 10))
+        quiet_largest = 0
+        rows = []
+        for jump in HOP_JUMPS:
+            for sign in (1, -1):
+                peaks = []
+                tails = {threshold: [] for threshold in HOP_THRESHOLDS}
+                spreads = {threshold: [] for threshold in HOP_THRESHOLDS}
+                for _ in range(trials):
+                    trial = hop_trial(mhz, sign * jump, generator)
+                    if trial is None:
+                        continue
+                    quiet, sizes, lock, error = trial
+                    quiet_largest = max(quiet_largest, max(quiet.values()))
+                    peaks.append(max(sizes[m] for m in range(HOP_SAMPLE - 2, HOP_COUNT - model.HOP_LAST_RESIDUAL)))
+                    for threshold in HOP_THRESHOLDS:
+                        over = [m for m in sizes if m >= HOP_SAMPLE - 2 and sizes[m] > threshold]
+                        if over:
+                            last = max(over)
+                            tails[threshold].append(float(numpy.max(numpy.abs(error[last + 1 - lock:]))))
+                            spreads[threshold].append(last - HOP_SAMPLE)
+                rows.append((sign * jump, peaks, tails, spreads))
+        print(f"{mhz:>5.1f} MHz: largest quiet size {quiet_largest}")
+        print(f"{'jump':>8} {'peak min/max':>13}" + "".join(
+            f" {'T ' + str(threshold) + ' marked':>11} {'spread':>7} {'tail mrad':>9}" for threshold in HOP_THRESHOLDS))
+        for jump, peaks, tails, spreads in rows:
+            line = f"{jump:>+8.4f} {min(peaks):>6}/{max(peaks):<6}"
+            for threshold in HOP_THRESHOLDS:
+                caught = len(tails[threshold])
+                spread = f"{max(spreads[threshold])}" if caught else "-"
+                tail = f"{max(tails[threshold]) * 2000.0 * math.pi:.0f}" if caught else "-"
+                line += f" {caught:>5} of {len(peaks):<3} {spread:>7} {tail:>9}"
+            print(line)
+
+
+def main(arguments):
+    parser = argparse.ArgumentParser(description="Mode-hop study of the ECO 2 reference model.")
+    parser.add_argument("--quick", action="store_true", help="fewer trials")
+    options = parser.parse_args(arguments)
+    hop_study(options.quick)
+    return 0
+
+
+if __name__ == "__main__":
+    sys.exit(main(sys.argv[1:]))
diff --git a/model/rsmp_model.py b/model/rsmp_model.py
index f20554a..adb74a5 100644
--- a/model/rsmp_model.py
+++ b/model/rsmp_model.py
@@ -26,6 +26,7 @@ LOOP_GAIN_MASK = 0x001F1F1F
 STATUS_LANE_SKEW = 1 << 0
 STATUS_STREAM_BREAK = 1 << 1
 STATUS_OVERRUN = 1 << 2
+STATUS_MODE_HOP = 1 << 3
 STATUS_LOCKED = 1 << 8
 STATUS_STREAM_ACTIVE = 1 << 9
 STATUS_STICKY = 0xF
@@ -53,6 +54,16 @@ LOCK_RUN = 64
 LOCK_LIMIT = 4096
 LOCK_OFFSET = 6
 
+# MODE-HOP BLANKING
+# The base revision and ECO 1 have none. In ECO 2 every residual of the locked tracker is compared
+# with the threshold in SPARE[7:0], in units of 128 LSBs (1/512 cycle), and a residual over it marks
+# its sample's block, whose points are then dropped.
+BLANKING = True
+HOP_UNIT_SHIFT = 7
+HOP_THRESHOLD_MASK = 0xFF
+HOP_FIRST_RESIDUAL = RESIDUAL_DELAY         # r(s0 - 5) is the first residual checked
+HOP_LAST_RESIDUAL = RESIDUAL_DELAY + 1      # r(N - 6) is the last
+
 
 def signed(value, bits):
     value &= (1 << bits) - 1
@@ -327,6 +338,35 @@ def tracker(aux, gains=LOOP_GAIN_RESET):
     return result.tags, result.residuals, result.lock_sample
 
 
+# MODE-HOP MARKS
+
+def residual_size(residual):
+    """The residual's magnitude in 1/512 cycle as the comparator sees it (one LSB less when negative)."""
+    kept = ~residual if residual < 0 else residual
+    return (kept >> HOP_UNIT_SHIFT) & 0xFF
+
+
+def hop_marks(residuals, lock_sample, thresholds):
+    """Blocks marked by a mode hop, and whether any residual was over its threshold.
+
+    The residuals checked are r(s0-5) to r(N-6), the ones that reach the loop while the
+    tracker is locked. thresholds[m] is SPARE[7:0] when r(m) is checked, and 0 checks
+    nothing. r(m) marks block m div 224, so the last block of a stream is marked only by
+    residuals of its first 224 samples.
+    """
+    count = len(residuals)
+    marked = set()
+    seen = False
+    if lock_sample is None or lock_sample > count - 1:
+        return marked, seen
+    for m in range(lock_sample - HOP_FIRST_RESIDUAL, count - HOP_LAST_RESIDUAL + 1):
+        threshold = thresholds[m] & HOP_THRESHOLD_MASK
+        if threshold != 0 and residual_size(residuals[m]) > threshold:
+            marked.add(m // BLOCK)
+            seen = True
+    return marked, seen
+
+
 # KNOT SELECTOR
 
 def select(tags, lock_sample, step, last_interval=None):
@@ -402,11 +442,17 @@ class StreamResult:
         self.tracker = None
         self.knots = []
         self.points = []
+        self.sample_cycles = []
+        self.hop_marks = set()
+        self.hop_seen = False
 
 
 def resample_stream(aux, lanes, grid_step=GRID_STEP_RESET, loop_gain=LOOP_GAIN_RESET, ended=True,
-                    rounding=ROUNDING):
-    """Run one stream through every unit. Points are dicts in output order."""
+                    rounding=ROUNDING, thresholds=None, blanking=BLANKING):
+    """Run one stream through every unit. Points are dicts in output order.
+
+    thresholds holds SPARE[7:0] for each sample's residual (None: 0 throughout).
+    """
     stream = StreamResult()
     stream.aux = list(aux)
     stream.lanes = [list(lane) for lane in lanes]
@@ -420,11 +466,18 @@ def resample_stream(aux, lanes, grid_step=GRID_STEP_RESET, loop_gain=LOOP_GAIN_R
     last_interval = count - 2
     if not ended:
         last_interval = BLOCK * normal_pass_count(count) - 1
+    if blanking:
+        if thresholds is None:
+            thresholds = [0] * count
+        stream.hop_marks, stream.hop_seen = hop_marks(stream.tracker.residuals, stream.tracker.lock_sample,
+                                                      thresholds)
     walk = select(stream.tracker.tags, stream.tracker.lock_sample, grid_step, last_interval)
     for index, numerator, denominator in walk:
+        block = interval_block(index, count)
+        if block in stream.hop_marks:
+            continue
         t = fraction(numerator, denominator)
         weight_set = weights(t)
-        block = interval_block(index, count)
         offset = index - BLOCK * block
         values = []
         for lane_knots in stream.knots:
@@ -589,12 +642,27 @@ class CaseResult:
         self.registers = Registers()
 
 
-def run_case_detail(stim_cycles, cfg_writes=(), lanes=LANES, rounding=ROUNDING):
-    """Unstalled run of a whole case: every stream with its points, and the registers at the end."""
+def run_case_detail(stim_cycles, cfg_writes=(), lanes=LANES, rounding=ROUNDING, blanking=BLANKING):
+    """Unstalled run of a whole case: every stream with its points, and the registers at the end.
+
+    A write is (address, data), made before the first ADC cycle, or (address, data, cycle) for
+    a SPARE write made once the stimulus has reached that ADC cycle. Such a write sets the
+    threshold of the residuals of every sample from that cycle on.
+    """
     result = CaseResult()
     registers = result.registers
-    for address, data in cfg_writes:
-        registers.write(address, data)
+    timed = []
+    for write in cfg_writes:
+        address, data = write[0], write[1]
+        cycle = write[2] if len(write) > 2 else 0
+        if cycle == 0:
+            registers.write(address, data)
+        elif address != ADDR_SPARE:
+            raise ValueError(f"a write to 0x{address:02x} during the stimulus is not modelled")
+        else:
+            timed.append((cycle, data))
+    timed.sort()
+    threshold_start = registers.spare
 
     current = None
     for word in adc_crossing(stim_cycles, lanes):
@@ -606,6 +674,7 @@ def run_case_detail(stim_cycles, cfg_writes=(), lanes=LANES, rounding=ROUNDING):
                 current.lanes = [[] for _ in range(lanes)]
                 result.streams.append(current)
             current.aux.append(aux)
+            current.sample_cycles.append(cycle_number)
             for lane in range(lanes):
                 current.lanes[lane].append(meas[lane])
             current.end_cycle = cycle_number
@@ -620,10 +689,20 @@ def run_case_detail(stim_cycles, cfg_writes=(), lanes=LANES, rounding=ROUNDING):
 
     finished = []
     for stream in result.streams:
+        thresholds = []
+        for cycle_number in stream.sample_cycles:
+            value = threshold_start
+            for write_cycle, data in timed:
+                if write_cycle <= cycle_number:
+                    value = data
+            thresholds.append(value)
         solved = resample_stream(stream.aux, stream.lanes, registers.grid_step, registers.loop_gain, stream.ended,
-                                 rounding)
+                                 rounding, thresholds, blanking)
         solved.start_cycle = stream.start_cycle
         solved.end_cycle = stream.end_cycle
+        solved.sample_cycles = stream.sample_cycles
+        if solved.hop_seen:
+            registers.status |= STATUS_MODE_HOP
         finished.append(solved)
         result.points.extend(point["word"] for point in solved.points)
     result.streams = finished
@@ -634,12 +713,14 @@ def run_case_detail(stim_cycles, cfg_writes=(), lanes=LANES, rounding=ROUNDING):
         if lock is not None and lock < len(current.aux):
             registers.status |= STATUS_LOCKED
     registers.point_count = len(result.points) & 0xFFFFFFFF
+    for _, data in timed:
+        registers.spare = data
     return result
 
 
-def run_case(stim_cycles, cfg_writes=(), lanes=LANES, rounding=ROUNDING):
+def run_case(stim_cycles, cfg_writes=(), lanes=LANES, rounding=ROUNDING, blanking=BLANKING):
     """(points, STATUS, OVERRUN_COUNT, POINT_COUNT) of an unstalled run."""
-    result = run_case_detail(stim_cycles, cfg_writes, lanes, rounding)
+    result = run_case_detail(stim_cycles, cfg_writes, lanes, rounding, blanking)
     registers = result.registers
     return (result.points, registers.read(ADDR_STATUS), registers.read(ADDR_OVERRUN_COUNT),
             registers.read(ADDR_POINT_COUNT))
@@ -665,15 +746,15 @@ def read_counted(path):
 def read_case(prefix):
     prefix = str(prefix)
     stim = read_counted(prefix + ".stim")
-    cfg = [((word >> 32) & 0xFF, word & 0xFFFFFFFF) for word in read_counted(prefix + ".cfg")]
+    cfg = [((word >> 32) & 0xFF, word & 0xFFFFFFFF, word >> 40) for word in read_counted(prefix + ".cfg")]
     return stim, cfg
 
 
-def check_case(prefix, lanes=LANES, rounding=ROUNDING):
+def check_case(prefix, lanes=LANES, rounding=ROUNDING, blanking=BLANKING):
     """Rerun a case from its stimulus files and compare with its expected files."""
     prefix = str(prefix)
     stim, cfg = read_case(prefix)
-    points, status, overrun_count, point_count = run_case(stim, cfg, lanes, rounding)
+    points, status, overrun_count, point_count = run_case(stim, cfg, lanes, rounding, blanking)
     expected_points = read_counted(prefix + ".exp")
     registers = read_hex(prefix + ".sts")
     mismatches = []
diff --git a/rtl/rsmp.sv b/rtl/rsmp.sv
index eb5b250..9b3b209 100644
--- a/rtl/rsmp.sv
+++ b/rtl/rsmp.sv
@@ -196,6 +196,8 @@ module rsmp #(
   logic        set_overrun;
   logic        point_written;
   logic        tracker_locked;
+  logic [31:0] spare;
+  logic        set_mode_hop;
 
   rsmp_regs u_regs (
     .cfg_clk          (cfg_clk),
@@ -213,10 +215,11 @@ module rsmp #(
     .gain_phase       (gain_phase),
     .gain_frequency   (gain_frequency),
     .gain_chirp       (gain_chirp),
-    .spare            (),
+    .spare            (spare),
     .set_lane_skew    (set_lane_skew),
     .set_stream_break (set_stream_break),
     .set_overrun      (set_overrun),
+    .set_mode_hop     (set_mode_hop),
     .point_written    (point_written),
     .locked           (tracker_locked && stream_active),
     .stream_active    (stream_active)
@@ -229,6 +232,7 @@ module rsmp #(
   logic [31:0] tag;
   logic [8:0] tag_address;
   logic       tag_locked;
+  logic signed [15:0] loop_residual;
 
   always_ff @(posedge clk or negedge top_rst_n) begin
     if (!top_rst_n) begin
@@ -283,7 +287,8 @@ module rsmp #(
     .locked           (tracker_locked),
     .residual_valid   (),
     .residual         (),
-    .residual_address ()
+    .residual_address (),
+    .loop_residual    (loop_residual)
   );
 
   // PHASE BUFFER
@@ -337,6 +342,7 @@ module rsmp #(
   logic [1:0][7:0] half_written;
   logic            pass_busy;
   logic [1:0]      half_busy;
+  logic [3:0]      blanked_blocks;
 
   rsmp_block_sched #(
     .SIDE (SIDE)
@@ -348,6 +354,10 @@ module rsmp #(
     .stream_end         (event_end),
     .pass_written       (pass_written),
     .half_busy          (half_busy),
+    .residual_check     (tag_valid && tag_locked),
+    .residual_upper     (loop_residual[15:7]),
+    .residual_address   (tag_address),
+    .hop_threshold      (spare[7:0]),
     .forward_address    (forward_address),
     .solve_read_enable  (solve_read_enable),
     .solve_read_address (solve_read_address),
@@ -360,7 +370,9 @@ module rsmp #(
     .final_end          (final_end),
     .half_started       (half_started),
     .half_written       (half_written),
-    .pass_busy          (pass_busy)
+    .pass_busy          (pass_busy),
+    .blanked_blocks     (blanked_blocks),
+    .set_mode_hop       (set_mode_hop)
   );
 
   // KNOT SELECTOR
@@ -410,6 +422,7 @@ module rsmp #(
     .final_end          (final_end),
     .half_started       (half_started),
     .half_written       (half_written),
+    .blanked_blocks     (blanked_blocks),
     .free_slots         (free_slots),
     .point_written      (point_written),
     .knot_read_enable   (knot_read_enable),
diff --git a/rtl/rsmp_block_sched.sv b/rtl/rsmp_block_sched.sv
index 3995e29..3ddc268 100644
--- a/rtl/rsmp_block_sched.sv
+++ b/rtl/rsmp_block_sched.sv
@@ -16,6 +16,12 @@ module rsmp_block_sched #(
   // the selector may still read a knot-buffer half
   input  logic [1:0]      half_busy,
 
+  // residuals of the locked tracker, for mode-hop blanking
+  input  logic            residual_check,
+  input  logic [8:0]      residual_upper,     // bits 15:7 of r(m)
+  input  logic [8:0]      residual_address,   // buffer address of sample m+5
+  input  logic [7:0]      hop_threshold,
+
   // forward elimination, valid in the cycle of the solver's write
   output logic [8:0]      forward_address,
 
@@ -33,7 +39,11 @@ module rsmp_block_sched #(
   output logic [7:0]      final_end,          // offset of sample N-1 in the last block
   output logic [1:0][7:0] half_started,   // newest pass started in each knot-buffer half
   output logic [1:0][7:0] half_written,   // newest pass that has begun writing each half
-  output logic            pass_busy
+  output logic            pass_busy,
+
+  // mode-hop flags, one per block number mod 4
+  output logic [3:0]      blanked_blocks,
+  output logic            set_mode_hop
 );
 
   localparam logic [8:0] BLOCK = 9'd224;
@@ -271,4 +281,43 @@ module rsmp_block_sched #(
 
   assign pass_busy = pass_running || outstanding != 2'd0;
 
+  // MODE-HOP FLAGS
+  // r(m) comes with the address of sample m+5, whose offset from the start of block next_block lies
+  // between about 30 and 265. So one compare against 224 + 5 tells that block from the one after it.
+  localparam logic [8:0] HOP_NEXT_OFFSET = 9'd229;
+
+  logic [8:0] residual_offset;
+  logic [1:0] residual_block;
+  logic [7:0] residual_size;      // |r(m)| in 1/512 cycle, less one LSB of r(m) when negative
+  logic       residual_over;
+  logic       half_rewrite;
+  logic [1:0] reused_block;       // pass k rewrites the knot half of block k-2
+
+  assign residual_offset = residual_address - pass_base;
+  assign residual_block = next_block[1:0] + {1'b0, residual_offset >= HOP_NEXT_OFFSET};
+  assign residual_size = residual_upper[8] ? ~residual_upper[7:0] : residual_upper[7:0];
+  assign residual_over = residual_check && hop_threshold != 8'd0 && residual_size > hop_threshold;
+  assign half_rewrite = pass_running && step_write && !pass_has_written;
+  assign reused_block = {!pass_block[1], pass_block[0]};
+
+  // A flag is set by its block's residuals and cleared when pass k+2 first writes the block's knot
+  // half, by which time the selector has left the block and the block four on has no residual yet.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      blanked_blocks <= '0;
+    end else if (sample_first) begin
+      blanked_blocks <= '0;
+    end else begin
+      for (int block = 0; block < 4; block++) begin
+        if (residual_over && residual_block == 2'(block)) begin
+          blanked_blocks[block] <= 1'b1;
+        end else if (half_rewrite && reused_block == 2'(block)) begin
+          blanked_blocks[block] <= 1'b0;
+        end
+      end
+    end
+  end
+
+  assign set_mode_hop = residual_over;
+
 endmodule
diff --git a/rtl/rsmp_knot_select.sv b/rtl/rsmp_knot_select.sv
index 902ecb0..be30590 100644
--- a/rtl/rsmp_knot_select.sv
+++ b/rtl/rsmp_knot_select.sv
@@ -23,6 +23,7 @@ module rsmp_knot_select (
   input  logic [7:0]         final_end,
   input  logic [1:0][7:0]    half_started,
   input  logic [1:0][7:0]    half_written,
+  input  logic [3:0]         blanked_blocks,    // mode-hop flag per block number mod 4
 
   // output FIFO credits
   input  logic [8:0]         free_slots,
@@ -412,6 +413,13 @@ module rsmp_knot_select (
   end
 
   assign emit_read = emit && (pair == PAIR_LEFT || pair == PAIR_SPARE);
+
+  // MODE-HOP DROP
+  // A point of a blanked block is walked and its knot read is kept, so the lanes' pairs stay in step,
+  // but the slot carries no point and takes no FIFO credit.
+  logic blanked;
+
+  assign blanked = blanked_blocks[walk_block[1:0]];
   assign read_left = walk_state == WALK_RUN && !stream_start && !abandon && !finish
                   && pair == PAIR_NONE && walk_complete;
   assign read_spare = walk_state == WALK_RUN && !stream_start && !abandon && !finish
@@ -613,7 +621,7 @@ module rsmp_knot_select (
     end else begin
       written_1 <= point_written;
       written_2 <= written_1;
-      in_flight <= in_flight + {8'd0, emit} - {8'd0, point_dropped} - {8'd0, written_2};
+      in_flight <= in_flight + {8'd0, emit && !blanked} - {8'd0, point_dropped} - {8'd0, written_2};
       credit <= free_slots > in_flight + 9'd1;
     end
   end
@@ -644,7 +652,7 @@ module rsmp_knot_select (
       slot_boundary <= 1'b0;
     end else begin
       slot_valid <= stream_start || abandon || read_left || read_spare || emit;
-      slot_point <= emit;
+      slot_point <= emit && !blanked;
       slot_read <= read_left || read_spare || emit_read;
       slot_marker <= abandon || (stream_start && old_stream_open);
       slot_boundary <= stream_start;
diff --git a/rtl/rsmp_regs.sv b/rtl/rsmp_regs.sv
index 8809f3d..9f68150 100644
--- a/rtl/rsmp_regs.sv
+++ b/rtl/rsmp_regs.sv
@@ -22,6 +22,7 @@ module rsmp_regs (
   input  logic        set_lane_skew,
   input  logic        set_stream_break,
   input  logic        set_overrun,
+  input  logic        set_mode_hop,
   input  logic        point_written,
   input  logic        locked,
   input  logic        stream_active
@@ -214,6 +215,20 @@ module rsmp_regs (
     end
   end
 
+  // MODE_HOP, STATUS bit 3
+  logic status_mode_hop;
+  logic mode_hop_clear;
+
+  assign mode_hop_clear = access_write && held_address == ADDRESS_STATUS && held_wdata[3];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      status_mode_hop <= 1'b0;
+    end else begin
+      status_mode_hop <= (status_mode_hop && !mode_hop_clear) || set_mode_hop;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       overrun_count <= '0;
@@ -239,7 +254,7 @@ module rsmp_regs (
   always_comb begin
     case (held_address)
       ADDRESS_ID: read_value = DESIGN_ID;
-      ADDRESS_STATUS: read_value = {22'd0, stream_active, locked, 5'd0, status_sticky};
+      ADDRESS_STATUS: read_value = {22'd0, stream_active, locked, 4'd0, status_mode_hop, status_sticky};
       ADDRESS_GRID_STEP: read_value = grid_step;
       ADDRESS_LOOP_GAIN: read_value = {11'd0, gain_chirp, 3'd0, gain_frequency, 3'd0, gain_phase};
       ADDRESS_OVERRUN_COUNT: read_value = {16'd0, overrun_count};
diff --git a/rtl/rsmp_tracker.sv b/rtl/rsmp_tracker.sv
index 7420eb6..ef26220 100644
--- a/rtl/rsmp_tracker.sv
+++ b/rtl/rsmp_tracker.sv
@@ -15,7 +15,8 @@ module rsmp_tracker (
   output logic               locked,
   output logic               residual_valid,
   output logic signed [15:0] residual,
-  output logic        [8:0]  residual_address
+  output logic        [8:0]  residual_address,
+  output logic signed [15:0] loop_residual
 );
 
   localparam logic [4:0]  SEED_SAMPLE   = 5'd15;
@@ -349,6 +350,10 @@ module rsmp_tracker (
   assign tag_address = sample_address;
   assign tag_locked  = locked;
 
+  // The registered residual outputs above are unused and removed by synthesis, so mode-hop blanking
+  // takes the loop's own residual register, which holds r(m) while sample_address is m+5.
+  assign loop_residual = error;
+
   // LOOP LATENCY
   // The update at sample k takes r(k-6), so sample k-6 must have left the crossing at most ten cycles before.
   logic loop_update;
diff --git a/tb/rsmp_tb.sv b/tb/rsmp_tb.sv
index 883126e..41ff65e 100644
--- a/tb/rsmp_tb.sv
+++ b/tb/rsmp_tb.sv
@@ -356,6 +356,7 @@ module rsmp_tb;
     end else begin
       driver.write_register(ADDR_GRID_STEP, GRID_STEP_RESET);
       driver.write_register(ADDR_LOOP_GAIN, LOOP_GAIN_RESET);
+      driver.write_register(ADDR_SPARE, 32'h0);
       driver.write_register(ADDR_STATUS, 32'hFFFFFFFF);
       driver.write_register(ADDR_OVERRUN_COUNT, 32'h0);
       driver.expect_register(ADDR_STATUS, 32'h0, "STATUS cleared before the case");
@@ -363,10 +364,22 @@ module rsmp_tb;
       driver.read_register(ADDR_POINT_COUNT, count_base);
     end
     for (int index = 1; index <= driver.write_count; index++)
-      driver.write_register(driver.writes[index][39:32], driver.writes[index][31:0]);
+      if (driver.writes[index][63:40] == '0) driver.write_register(driver.writes[index][39:32], driver.writes[index][31:0]);
     configured = 1'b1;
   endtask
 
+  // Writes during the stimulus, each started once the stimulus has reached its ADC cycle.
+  task automatic timed_writes();
+    for (int index = 1; index <= driver.write_count; index++) begin
+      if (driver.writes[index][63:40] != '0) begin
+        wait (configured && stim_line > int'(driver.writes[index][63:40]));
+        if (stim_line > driver.stim_count)
+          fail($sformatf("case %s: the stimulus ended before write %0d", driver.case_name, index));
+        driver.write_register(driver.writes[index][39:32], driver.writes[index][31:0]);
+      end
+    end
+  endtask
+
   // A reset in mid-traffic. A read is raised in the last cfg_clk cycle of the reset and held across its release.
   // The frozen kind stops clk for the whole core reset, which in scan mode must act from the pin alone.
   task automatic disrupt();
@@ -497,6 +510,7 @@ module rsmp_tb;
     fork
       play_stim();
       configure(power_up);
+      timed_writes();
       if (disrupt_kind != DISRUPT_NONE) disrupt();
     join
     drain();
@@ -562,6 +576,19 @@ module rsmp_tb;
     driver.expect_register(ADDR_SPARE, 32'h0, {"SPARE ", when});
   endtask
 
+  // MODE HOPS
+  // The exact comparison shows that a marked block loses its points in every lane and no other
+  // point is lost. MODE_HOP stays through a clearing write of the other sticky bits.
+  task automatic test_mode_hop();
+    run_case("hops", 1'b1, CHECK_EXACT, OVERRUN_NEVER);
+    driver.expect_register(ADDR_SPARE, 32'(driver.writes[1][31:0]), "SPARE after the write during the stream");
+    driver.write_register(ADDR_STATUS, LANE_SKEW | STREAM_BREAK | OVERRUN);
+    driver.expect_register(ADDR_STATUS, MODE_HOP, "STATUS after clearing every sticky bit but MODE_HOP");
+    driver.write_register(ADDR_STATUS, MODE_HOP);
+    driver.expect_register(ADDR_STATUS, 32'h0, "STATUS after clearing MODE_HOP");
+    run_case("hops_under", 1'b1, CHECK_EXACT, OVERRUN_NEVER);
+  endtask
+
   task automatic test_registers();
     logic [31:0] patterns [0:3];
     logic [7:0] unmapped [0:9];
@@ -679,6 +706,9 @@ module rsmp_tb;
     driver.write_register(ADDR_OVERRUN_COUNT, 32'h1);
     driver.expect_register(ADDR_OVERRUN_COUNT, 32'h0, "OVERRUN_COUNT after a write");
     driver.expect_register(ADDR_POINT_COUNT, 32'h0, "POINT_COUNT with GRID_STEP 0");
+
+    // the SPARE threshold and MODE_HOP, in streams of a locked fringe
+    test_mode_hop();
   endtask
 
   // One reset, asserted offset cfg_clk cycles after the request, while a write of SPARE or a read of
diff --git a/tb/rsmp_tb_driver.sv b/tb/rsmp_tb_driver.sv
index 0493bbd..6a5fd3a 100644
--- a/tb/rsmp_tb_driver.sv
+++ b/tb/rsmp_tb_driver.sv
@@ -201,7 +201,7 @@ module rsmp_tb_driver;
   // Each file of a case holds its word count first.
   logic [75:0] stim [0:STIM_DEPTH];
   logic [63:0] expected [0:POINT_DEPTH];
-  logic [39:0] writes [0:WRITE_DEPTH];
+  logic [63:0] writes [0:WRITE_DEPTH];       // ADC cycle of a write during the stimulus in 63:40
   logic [31:0] status_words [0:2];
 
   string case_name;
diff --git a/tb/rsmp_tb_pkg.sv b/tb/rsmp_tb_pkg.sv
index 6c61ae8..2585247 100644
--- a/tb/rsmp_tb_pkg.sv
+++ b/tb/rsmp_tb_pkg.sv
@@ -47,11 +47,12 @@ package rsmp_tb_pkg;
   localparam logic [31:0] GRID_STEP_RESET = 32'h00002000;
   localparam logic [31:0] LOOP_GAIN_RESET = 32'h000C0703;
   localparam logic [31:0] LOOP_GAIN_FIELDS = 32'h001F1F1F;
-  localparam logic [31:0] STATUS_FIELDS = 32'h00000307;
+  localparam logic [31:0] STATUS_FIELDS = 32'h0000030F;
 
   localparam logic [31:0] LANE_SKEW = 32'h001;
   localparam logic [31:0] STREAM_BREAK = 32'h002;
   localparam logic [31:0] OVERRUN = 32'h004;
+  localparam logic [31:0] MODE_HOP = 32'h008;
   localparam logic [31:0] LOCKED = 32'h100;
   localparam logic [31:0] STREAM_ACTIVE = 32'h200;
 
