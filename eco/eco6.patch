ECO 6 revision, on top of ECO 4: the selector's spare knot, empty intervals, realignment step and LOCKED at a stream's start.
Apply with patch -p1 at the repository root, after the patches of the revisions before it.
Holds the hand-written changes alone (RTL, model, bench and case settings). The copy's tests/cases/
is written by its own model/gen_cases.py when make eco-source builds it, and is never in a patch.
It is rebuilt by eco/rebuild_patches.py, and only the hunks below are edited by hand.

diff --git a/model/gen_cases.py b/model/gen_cases.py
index 6899be6..3cca215 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -511,6 +511,123 @@ def dense_case():
     return two_streams(DENSE_LENGTHS, DENSE_GRID_STEP)
 
 
+# STALL AT A BLOCK'S FIRST INTERVAL
+# A clean fringe on a grid of about 1.2 points an interval. A stall across the stream's end that starts
+# 318 samples before its last fills the FIFO just as the walk reaches interval 896, the first of block 4,
+# with knot 896 owed from the lanes' spare register. The walk waits there while pass 5 ends and block 5's
+# first knot becomes readable. A sweep of the start from 200 to 420 samples before the last, on the RTL
+# before the selector change, found no other start that gives a wrong point. The stall's length sets its
+# end, 970 to 1,130 clk cycles after the break word's edge. block_restart adds a second stream at the least
+# gap, whose first sample comes about 1,340 cycles after that edge.
+BLOCK_STALL_LENGTHS = (1500,)
+BLOCK_RESTART_LENGTHS = (1500, 600)
+BLOCK_STALL_FRINGE = (0.15, 0.16)
+BLOCK_STALL_DENSITY = 1.2        # grid points an interval
+BLOCK_STALL_INTERVAL = 896
+BLOCK_STALL_LEAD = 318
+BLOCK_STALLS = (
+    ("one_short", "block_stall", 1415),
+    ("one_middle", "block_stall", 1460),
+    ("one_long", "block_stall", 1505),
+    ("two_short", "block_restart", 1386),
+    ("two_middle", "block_restart", 1467),
+    ("two_long", "block_restart", 1548),
+)
+
+
+def block_stall_grid_step():
+    return round(sum(BLOCK_STALL_FRINGE) / 2 / BLOCK_STALL_DENSITY * 65536)
+
+
+def block_streams(lengths):
+    generator = signals.make_generator(909)
+    stimulus = Stimulus()
+    stimulus.power_on()
+    for number, count in enumerate(lengths):
+        aux = fringe_signal(count, generator, *BLOCK_STALL_FRINGE)
+        lanes = lane_signals(count, generator)
+        stimulus.samples(aux, lanes)
+        stimulus.idle(GAP_IDLE if number < len(lengths) - 1 else TAIL_IDLE)
+    return stimulus, [(model.ADDR_GRID_STEP, block_stall_grid_step())]
+
+
+def block_stall_case():
+    return block_streams(BLOCK_STALL_LENGTHS)
+
+
+def block_restart_case():
+    return block_streams(BLOCK_RESTART_LENGTHS)
+
+
+def block_stall_end(stall):
+    """clk cycles from the break word's edge to the first edge with out_ready high again, as the bench counts them."""
+    return round(stall - (BLOCK_STALL_LEAD + 1) * CORE_CYCLES_PER_SAMPLE)
+
+
+# SPARSE GRIDS
+# A constant fringe on grids of about 0.35 and 0.5 points an interval, with out_ready high. Here an interval
+# with a point is often followed by an empty one and then by one with a point again, and the walk must
+# step over the empty interval without losing a cycle.
+SPARSE_LENGTH = 2000
+SPARSE_FRINGE = 0.145
+SPARSE_GRID_STEPS = {"sparse": 0x6A37, "sparse_half": 0x4A3D}
+SPARSE_DENSITIES = {"sparse": (0.33, 0.37), "sparse_half": (0.48, 0.52)}
+
+
+def sparse_case(name):
+    generator = signals.make_generator(1111)
+    stimulus = Stimulus()
+    stimulus.power_on()
+    stimulus.samples(fringe_signal(SPARSE_LENGTH, generator, SPARSE_FRINGE), lane_signals(SPARSE_LENGTH, generator))
+    stimulus.idle(TAIL_IDLE)
+    return stimulus, [(model.ADDR_GRID_STEP, SPARSE_GRID_STEPS[name])]
+
+
+# COARSE STEP
+# A grid of 1.5 cycles, whose step shifted by 15 in the realignment after an abandon is 0xC0000000. The
+# sum of the grid phase and that shifted step must not wrap, or the grid moves back by 2^30.
+COARSE_LENGTH = 9000
+COARSE_FRINGE = 0.16
+COARSE_GRID_STEP = 0x18000
+
+
+def coarse_case():
+    generator = signals.make_generator(1212)
+    stimulus = Stimulus()
+    stimulus.power_on()
+    stimulus.samples(fringe_signal(COARSE_LENGTH, generator, COARSE_FRINGE), lane_signals(COARSE_LENGTH, generator))
+    stimulus.idle(TAIL_IDLE)
+    return stimulus, [(model.ADDR_GRID_STEP, COARSE_GRID_STEP)]
+
+
+# LOCK AT A STREAM'S START
+# Short streams that each lock, at the least gap. Each stream and its gap take 13 adc_clk cycles more than
+# a multiple of 16, so that from one stream start to the next the adc_clk edge moves 2.5 ns later against
+# cfg_clk, and the 16 starts take every phase that the two clocks allow.
+LOCKED_STREAMS = 16
+LOCKED_LENGTH = 160
+LOCKED_FRINGE = 0.12
+LOCKED_PERIOD_STEP = 13
+
+
+def locked_gap():
+    gap = GAP_IDLE
+    while (LOCKED_LENGTH + gap) % 16 != LOCKED_PERIOD_STEP:
+        gap += 1
+    return gap
+
+
+def locked_case():
+    generator = signals.make_generator(1313)
+    stimulus = Stimulus()
+    stimulus.power_on()
+    for number in range(LOCKED_STREAMS):
+        aux = fringe_signal(LOCKED_LENGTH, generator, LOCKED_FRINGE)
+        stimulus.samples(aux, lane_signals(LOCKED_LENGTH, generator))
+        stimulus.idle(locked_gap() if number < LOCKED_STREAMS - 1 else TAIL_IDLE)
+    return stimulus, []
+
+
 CASES = {
     "workload": workload_case,
     "breaks": breaks_case,
@@ -525,6 +642,12 @@ CASES = {
     "hops_under": hops_under_case,
     "restart": restart_case,
     "dense": dense_case,
+    "block_stall": block_stall_case,
+    "block_restart": block_restart_case,
+    "sparse": lambda: sparse_case("sparse"),
+    "sparse_half": lambda: sparse_case("sparse_half"),
+    "coarse": coarse_case,
+    "locked": locked_case,
 }
 
 
@@ -631,6 +754,36 @@ def check_case(name, result):
             raise AssertionError(f"{name}: stream lengths {lengths}")
         if not streams[1].points:
             raise AssertionError(f"{name}: the second stream gives no point")
+    if name in ("block_stall", "block_restart"):
+        lengths = tuple(len(stream.aux) for stream in streams)
+        if lengths != (BLOCK_STALL_LENGTHS if name == "block_stall" else BLOCK_RESTART_LENGTHS):
+            raise AssertionError(f"{name}: stream lengths {lengths}")
+        first = streams[0]
+        if model.normal_pass_count(len(first.aux)) != 6:
+            raise AssertionError(f"{name}: {model.normal_pass_count(len(first.aux))} normal passes, expected 6")
+        if not any(point["index"] == BLOCK_STALL_INTERVAL for point in first.points):
+            raise AssertionError(f"{name}: interval {BLOCK_STALL_INTERVAL} gives no point")
+        density = len(first.points) / (len(first.aux) - 1 - first.tracker.lock_sample)
+        if not 1.15 <= density <= 1.25:
+            raise AssertionError(f"{name}: {density:.3f} points an interval")
+        if name == "block_restart" and not streams[1].points:
+            raise AssertionError("block_restart: the second stream gives no point")
+    if name in SPARSE_GRID_STEPS:
+        stream = streams[0]
+        density = len(stream.points) / (len(stream.aux) - 1 - stream.tracker.lock_sample)
+        low, high = SPARSE_DENSITIES[name]
+        if not low <= density <= high:
+            raise AssertionError(f"{name}: {density:.3f} points an interval, expected {low} to {high}")
+    if name == "coarse":
+        if COARSE_GRID_STEP << 15 < 1 << 31 or len(streams[0].points) < 300:
+            raise AssertionError(f"coarse: the shifted step does not wrap, or {len(streams[0].points)} points")
+    if name == "locked":
+        for number, stream in enumerate(streams):
+            lock = stream.tracker.lock_sample
+            if lock is None or lock > LOCKED_LENGTH - 20:
+                raise AssertionError(f"locked: stream {number} locks at sample {lock}")
+        if len(streams) != LOCKED_STREAMS:
+            raise AssertionError(f"locked: {len(streams)} streams")
     if name == "short":
         lengths = tuple(len(stream.aux) for stream in streams)
         if lengths != SHORT_LENGTHS:
@@ -707,6 +860,14 @@ def write_case(directory, name, stimulus, cfg_writes, result):
             "# the stall starts lead_samples adc_clk cycles before the first stream's last sample",
         ] + [f"{run_name} {RESTART_LEAD} {cycles}" for run_name, cycles in RESTART_STALLS])
 
+    if name == "block_stall":
+        write_lines(Path(prefix + ".stalls"), [
+            "# run case lead_samples stall_cycles end_cycles",
+            "# the stall starts lead_samples adc_clk cycles before the first stream's last sample and ends",
+            "# end_cycles clk cycles after the adc_clk edge that writes that stream's break word",
+        ] + [f"{run_name} {case} {BLOCK_STALL_LEAD} {cycles} {block_stall_end(cycles)}"
+             for run_name, case, cycles in BLOCK_STALLS])
+
     if name == "workload":
         lines = ["# run first_at_points first_cycles second_gap_cycles second_cycles lost_blocks lost_points "
                  "overrun_count",
diff --git a/model/overload.py b/model/overload.py
index efb92b6..8156c05 100644
--- a/model/overload.py
+++ b/model/overload.py
@@ -404,8 +404,8 @@ class Timeline:
         emit_read = emit and pair in (PAIR_LEFT, PAIR_SPARE)
         walking = walk_state == RUN and not abandon and not finish
         read_left = walking and pair == PAIR_NONE and walk_complete
-        read_spare = (walking and not self.spare_ready and not walk_final and next_complete and not read_left
-                      and not emit_read)
+        read_spare = walking and not self.spare_ready and pair == PAIR_BOTH and not walk_final and next_complete
+        read_skip = advance and not emit and pair == PAIR_LEFT and not cross_block and walk_complete
         pop_head = head_valid and (walk_state == START or fill or advance)
         flush = abandon
         issue = (self.read_state == READ_RUN and not read_beyond and self.tag_distance < DISTANCE_LIMIT
@@ -492,7 +492,7 @@ class Timeline:
         # SLOT REGISTER
         slot_block = abandon_block if abandon else (self.start_block if head_lost else walk_block)
         self.slot = None
-        if abandon or head_lost or read_left or read_spare or emit:
+        if abandon or head_lost or read_left or read_spare or read_skip or emit:
             number = None
             if emit:
                 index = model.BLOCK * walk_block + walk_offset
@@ -503,7 +503,7 @@ class Timeline:
             knot_block = None
             if read_spare:
                 knot_block = walk_block + 1
-            elif read_left or emit_read:
+            elif read_left or emit_read or read_skip:
                 knot_block = walk_block
             self.slots.append((cycle + 1 + PORT_DELAY, slot_block, number, knot_block, abandon or head_lost))
             self.slot = slot_block
@@ -593,8 +593,9 @@ class Timeline:
                 self.align_shift = step << 15
             else:
                 trial = (grid + (self.align_shift & MASK32)) & MASK32
+                fits = self.align_shift < 1 << 31
                 self.align_shift >>= 1
-                if negative(trial - self.phase_left):
+                if negative(trial - self.phase_left) and fits:
                     self.grid = trial
             if count == 17 and not negative(grid + step - self.phase_left):
                 self.grid = (grid + step) & MASK32
@@ -653,6 +654,8 @@ class Timeline:
                 pair_after_emit = PAIR_BOTH
             elif read_left:
                 pair_after_emit = PAIR_LEFT
+            elif read_skip:
+                pair_after_emit = PAIR_BOTH
             else:
                 pair_after_emit = pair
             if advance:
diff --git a/rtl/rsmp.sv b/rtl/rsmp.sv
index 9b3b209..407e778 100644
--- a/rtl/rsmp.sv
+++ b/rtl/rsmp.sv
@@ -221,7 +221,7 @@ module rsmp #(
     .set_overrun      (set_overrun),
     .set_mode_hop     (set_mode_hop),
     .point_written    (point_written),
-    .locked           (tracker_locked && stream_active),
+    .locked           (tracker_locked && stream_active && !tracker_first),
     .stream_active    (stream_active)
   );
 
diff --git a/rtl/rsmp_knot_select.sv b/rtl/rsmp_knot_select.sv
index e245935..aa5a831 100644
--- a/rtl/rsmp_knot_select.sv
+++ b/rtl/rsmp_knot_select.sv
@@ -387,6 +387,7 @@ module rsmp_knot_select (
   logic        emit_read;
   logic        read_left;
   logic        read_spare;
+  logic        read_skip;
   logic        spare_ready;
   logic        advance;
   logic        fill;
@@ -451,8 +452,14 @@ module rsmp_knot_select (
   assign blanked = blanked_blocks[walk_block[1:0]];
   assign read_left = walk_state == WALK_RUN && !stream_start && !abandon && !finish
                   && pair == PAIR_NONE && walk_complete;
+  // The spare read takes a slot in which the lanes hold both knots of the interval, so it never meets
+  // a knot read of the walk's own and never overwrites a spare knot that the walk still owes.
   assign read_spare = walk_state == WALK_RUN && !stream_start && !abandon && !finish
-                   && !spare_ready && !walk_final && next_complete && !read_left && !emit_read;
+                   && !spare_ready && pair == PAIR_BOTH && !walk_final && next_complete;
+
+  // An empty interval passed with knot i+1 as the pair's right knot shifts knot i+2 in, so that
+  // the next interval can emit at once.
+  assign read_skip = advance && !emit && pair == PAIR_LEFT && !cross_block && walk_complete;
 
   assign pop = (walk_state == WALK_START && head_valid && !stream_start)
             || ((fill || advance) && head_valid);
@@ -463,6 +470,8 @@ module rsmp_knot_select (
       pair_after_emit = PAIR_BOTH;
     end else if (read_left) begin
       pair_after_emit = PAIR_LEFT;
+    end else if (read_skip) begin
+      pair_after_emit = PAIR_BOTH;
     end else begin
       pair_after_emit = pair;
     end
@@ -475,12 +484,14 @@ module rsmp_knot_select (
 
   // WALK STATE
   logic [31:0] align_trial;
+  logic        align_fits;       // the shifted step is below 2^31
   logic [31:0] align_test;
   logic [31:0] grid_to_left;
   logic [31:0] close_sum;
   logic [31:0] close_test;
 
   assign align_trial = grid + align_shift[31:0];
+  assign align_fits = align_shift[46:31] == '0;
   assign align_test = align_trial - phase_left;
   assign grid_to_left = grid - phase_left;
   assign close_sum = grid + walk_step;
@@ -594,7 +605,7 @@ module rsmp_knot_select (
         align_shift <= {walk_step, 15'd0};
       end else begin
         align_shift <= align_shift >> 1;
-        if (align_test[31]) begin
+        if (align_test[31] && align_fits) begin
           grid <= align_trial;
         end
       end
@@ -682,7 +693,7 @@ module rsmp_knot_select (
   assign head_lost = walk_state == WALK_START && head_valid && resume && start_offset != '0;
   assign held_slot_block = abandon ? abandon_block : walk_block;
   assign abandon_half = walk_state == WALK_RUN && half_taken && half_taken_block == walk_block;
-  assign held_slot_valid = stream_start || abandon || read_left || read_spare || emit;
+  assign held_slot_valid = stream_start || abandon || read_left || read_spare || read_skip || emit;
   assign held_slot_marker = abandon || (stream_start && old_stream_open);
 
   rsmp_walk_resume u_walk_resume (
@@ -721,7 +732,7 @@ module rsmp_knot_select (
     end else begin
       slot_valid <= next_slot_valid;
       slot_point <= emit && !blanked;
-      slot_read <= read_left || read_spare || emit_read;
+      slot_read <= read_left || read_spare || emit_read || read_skip;
       slot_marker <= next_slot_marker;
       slot_boundary <= stream_start;
     end
diff --git b/tb/rsmp_status_probe.sv b/tb/rsmp_status_probe.sv
new file mode 100644
index 0000000..ebcd080
--- /dev/null
+++ b/tb/rsmp_status_probe.sv
@@ -0,0 +1,33 @@
+`timescale 1ns/1ps
+
+module rsmp_status_probe (
+  input logic       clk,
+  input logic       access,
+  input logic       write,
+  input logic [7:0] address,
+  input logic       stream_active
+);
+
+  int  cycle = 0;
+  bit  active_before = 1'b0;
+
+  initial rsmp_tb_pkg::status_probes++;
+
+  // Cycle k starts at the k-th rising edge. The probe samples in the middle of the cycle.
+  always @(posedge clk) cycle++;
+
+  always @(negedge clk) begin
+    if (stream_active === 1'b1 && !active_before) rsmp_tb_pkg::stream_start_cycles.push_back(cycle);
+    if (access === 1'b1 && write === 1'b0 && address === 8'h01) rsmp_tb_pkg::status_read_cycles.push_back(cycle);
+    active_before = stream_active === 1'b1;
+  end
+
+endmodule
+
+bind rsmp_regs rsmp_status_probe u_status_probe (
+  .clk           (clk),
+  .access        (access),
+  .write         (held_write),
+  .address       (held_address),
+  .stream_active (stream_active)
+);
diff --git a/tb/rsmp_tb.sv b/tb/rsmp_tb.sv
index 02d62dc..e578b40 100644
--- a/tb/rsmp_tb.sv
+++ b/tb/rsmp_tb.sv
@@ -44,6 +44,31 @@ module rsmp_tb;
   // a core reset while the walk realigns after an abandon, with the model's cycles
   localparam string REALIGN_PLAN = "workload.realign";
 
+  // Stalls across the end of a stream that hold the walk at the first interval of a block, from the plans
+  // of block_stall. A stall must end within this many clk cycles of its planned end.
+  localparam string BLOCK_PLANS = "block_stall.stalls";
+  localparam int BLOCK_END_SLACK = 2;
+
+  // coarse: a stall after the first points that abandons blocks of a grid of 1.5 cycles
+  localparam int COARSE_STALL_AT = 20;
+  localparam int COARSE_STALL = 5200;
+
+  // STATUS reads at the stream starts of locked. Each read request is raised so that cfg_clk takes it at
+  // its first edge after STATUS_READ_AT ns from the adc_clk edge that takes the stream's first sample. From
+  // one start to the next that adc_clk edge moves 2.5 ns against cfg_clk, so the edges that take the
+  // requests spread over 40 ns and the core accesses over about four clk cycles around the stream's first.
+  localparam real STATUS_READ_AT = 5.0;
+  localparam int STATUS_READ_LEAD = 8;      // adc_clk cycles before the first sample at which a read is placed
+  localparam int LOCK_SAMPLES = 84;         // the fewest samples of a stream that lock needs
+
+  // A read's core access is the third clk cycle after the one in which cfg_clk takes its request, and a
+  // stream's first core cycle is the fourth after the one in which the crossing writes the first sample,
+  // at the adc_clk edge after the one that takes it. A clk edge closer than STATUS_CLEARANCE ns to either
+  // of these edges leaves the cycle open.
+  localparam int STATUS_READ_CYCLES = 3;
+  localparam int STATUS_START_CYCLES = 4;
+  localparam real STATUS_CLEARANCE = 0.3;
+
   // Two stalls in overload. The first costs blocks 8 and 9, the second blocks 41 and 42, so that two
   // abandoned blocks in a row differ only in bit 5 of their number.
   localparam int OVERLOAD_STALL_AT = 30;
@@ -77,6 +102,7 @@ module rsmp_tb;
   bit lost_blocks [int];                    // stream * 65536 + block of every expected point not given
   int exact_stream;                         // points of this stream on are compared exactly, where not 0
   int exact_from;                           // its first point, or -1
+  int first_after_gap;                      // the first point given after lost points, or -1
   realtime strict_until;
   int quiet;
 
@@ -126,6 +152,7 @@ module rsmp_tb;
   int clk_count;
   int taken_edge [0:STIM_DEPTH];            // clk_count at the adc_clk edge that took each sample line
   int break_count;                          // clk_count at the adc_clk edge that ended a stream, or -1
+  int end_edges [$];                        // clk_count at the adc_clk edge that ended each stream of the case
   bit valids_before;
   int reset_offsets [$];
 
@@ -182,9 +209,10 @@ module rsmp_tb;
           fail($sformatf("case %s: mismatch at point %0d, the first of stream %0d, expected %016h, got %016h",
                          driver.case_name, exact_from, exact_stream, driver.expected[exact_from + 1], data));
         if (index >= driver.point_count)
-          fail($sformatf("case %s: point %0d (%016h) is not in the expected sequence after point %0d", driver.case_name,
-                         received, data, cursor));
+          fail($sformatf("case %s: point %0d (%016h) is not in the expected sequence from point %0d (%016h) on", driver.case_name,
+                         received, data, cursor, driver.expected[cursor + 1]));
         for (int lost = cursor; lost < index; lost++) lost_blocks[driver.point_block(lost)] = 1'b1;
+        if (index > cursor && first_after_gap < 0) first_after_gap = index;
         cursor = index + 1;
       end
       CHECK_PREFIX: begin
@@ -250,6 +278,7 @@ module rsmp_tb;
     high = driver.adc_aux_valid === 1'b1 && (&driver.adc_meas_valid) === 1'b1;
     if (driver.adc_rst_n === 1'b1 && valids_before && driver.adc_aux_valid === 1'b0 && driver.adc_meas_valid === '0)
       break_count = clk_count;
+      end_edges.push_back(clk_count);
     if (high) break_count = -1;
     valids_before = high && driver.adc_rst_n === 1'b1;
   end
@@ -558,6 +587,7 @@ module rsmp_tb;
     check_mode = mode;
     received = 0;
     cursor = 0;
+    first_after_gap = -1;
     diverged = 1'b0;
     strict_until = 0;
     configured = 1'b0;
@@ -572,6 +602,7 @@ module rsmp_tb;
     again_taken = 1'b0;
     ready_again = 0;
     stall_ends.delete();
+    end_edges.delete();
     foreach (taken_edge[line]) taken_edge[line] = 0;
     lost_blocks.delete();
     if (stall_lead > 0)
@@ -1367,6 +1398,245 @@ module rsmp_tb;
     ready_mode = READY_HIGH;
   endtask
 
+  // STALL AT A BLOCK'S FIRST INTERVAL
+  // Each plan stalls out_ready across the end of the first stream of its case, so that the walk waits at
+  // the first interval of a block while a later pass ends. Every point given must be one of the case in
+  // order, and in block_restart every point of the second stream must match exactly.
+  task automatic run_block_plan(input string run, input string name, input int lead, input int cycles, input int end_at);
+    int second_line;
+    int last_line;
+    int break_edge;
+    int ended;
+
+    ready_mode = READY_STALL;
+    stall_lead = lead;
+    stall_length = cycles;
+    lead_first = 1'b1;
+    exact_stream = (name == "block_restart") ? 1 : 0;
+    run_case(name, 1'b1, CHECK_ORDERED, exact_stream > 0 ? OVERRUN_REST : OVERRUN_MAYBE);
+    stall_lead = 0;
+    lead_first = 1'b0;
+
+    last_line = int'(driver.streams[1][159:128]) + int'(driver.streams[1][127:96]);
+    break_edge = -1;
+    foreach (end_edges[index])
+      if (break_edge < 0 && taken_edge[last_line] > 0 && end_edges[index] > taken_edge[last_line]) break_edge = end_edges[index];
+    if (break_edge < 0 || ready_again == 0) fail($sformatf("%s: the stall did not span the first stream's end", run));
+    ended = ready_again - break_edge;
+    $display("%0.3f ns: %s: stall of %0d cycles from %0d adc_clk cycles before the last sample of %s, out_ready high again %0d cycles after the break word's edge, %0d of %0d points",
+             $realtime, run, cycles, lead, name, ended, received, driver.point_count);
+    if (ended <= 0) fail($sformatf("%s: out_ready was high again before the first stream ended", run));
+    if (end_at >= 0 && (ended < end_at - BLOCK_END_SLACK || ended > end_at + BLOCK_END_SLACK))
+      fail($sformatf("%s: the stall ends %0d cycles after the break word's edge, the plan asks for %0d", run, ended, end_at));
+    if (exact_stream > 0) begin
+      second_line = int'(driver.streams[2][159:128]) + 1;
+      if (taken_edge[second_line] == 0 || ready_again >= taken_edge[second_line])
+        fail($sformatf("%s: out_ready is not high again before the second stream's first sample", run));
+      $display("%0.3f ns: %s: out_ready high again %0d cycles before the second stream's first sample", $realtime, run,
+               taken_edge[second_line] - ready_again);
+      check_second_stream(run);
+    end
+    exact_stream = 0;
+    ready_mode = READY_HIGH;
+  endtask
+
+  task automatic test_block_stall();
+    string path;
+    string line;
+    string first;
+    string run;
+    string name;
+    int file;
+    int number;
+    int fields;
+    int lead;
+    int cycles;
+    int end_at;
+    int runs;
+
+    // +block_stall=N with +block_lead=N (and +block_case=NAME) runs that stall alone
+    if ($value$plusargs("block_stall=%d", cycles)) begin
+      if (!$value$plusargs("block_lead=%d", lead)) fail("+block_stall needs +block_lead");
+      if (!$value$plusargs("block_case=%s", name)) name = "block_stall";
+      run_block_plan("plusargs", name, lead, cycles, -1);
+      return;
+    end
+
+    path = {CASE_FOLDER, BLOCK_PLANS};
+    file = $fopen(path, "r");
+    if (file == 0) fail($sformatf("cannot read %s, which holds the stalls of the block_stall runs", path));
+    number = 0;
+    runs = 0;
+    while ($fgets(line, file) > 0) begin
+      number++;
+      if ($sscanf(line, "%s", first) < 1) continue;
+      if (first.substr(0, 0) == "#" || (first.len() > 1 && first.substr(0, 1) == "//")) continue;
+      fields = $sscanf(line, "%s %s %d %d %d", run, name, lead, cycles, end_at);
+      if (fields != 5 || lead < 1 || cycles < 1 || end_at < 1 || (name != "block_stall" && name != "block_restart"))
+        fail($sformatf("%s line %0d: bad run \"%s\"", BLOCK_PLANS, number, line));
+      run_block_plan(run, name, lead, cycles, end_at);
+      runs++;
+    end
+    $fclose(file);
+    if (runs == 0) fail($sformatf("%s holds no run", BLOCK_PLANS));
+  endtask
+
+  // SPARSE GRIDS
+  // With out_ready high every point must come out, whatever share of the intervals holds none.
+  task automatic test_sparse();
+    ready_mode = READY_HIGH;
+    run_case("sparse", 1'b1, CHECK_EXACT, OVERRUN_NEVER);
+    run_case("sparse_half", 1'b1, CHECK_EXACT, OVERRUN_NEVER);
+  endtask
+
+  // COARSE STEP
+  // The walk realigns after each abandon. The first point after the gap must be a point of the case, as
+  // must every later one.
+  task automatic test_coarse();
+    ready_mode = READY_STALL;
+    stall_at = COARSE_STALL_AT;
+    if (!$value$plusargs("coarse_stall=%d", stall_length)) stall_length = COARSE_STALL;
+    run_case("coarse", 1'b1, CHECK_ORDERED, OVERRUN_EACH);
+    if (first_after_gap < 0) fail("case coarse: no point was given after the points lost to the stall");
+    $display("%0.3f ns: case coarse: stall of %0d cycles after %0d points, %0d blocks lost points, first point after the gap %0d (%016h, interval %0d)",
+             $realtime, stall_length, COARSE_STALL_AT, lost_blocks.num(), first_after_gap,
+             driver.expected[first_after_gap + 1], int'(driver.trace[first_after_gap + 1][31:16]));
+    ready_mode = READY_HIGH;
+  endtask
+
+  // STATUS AT A STREAM'S START
+  // One STATUS read is placed at the start of each stream of locked but the first, each of which follows a
+  // stream that locked. Until the stream's first core cycle the read gives STREAM_BREAK alone, and from
+  // then on STREAM_ACTIVE as well, but not LOCKED, which needs at least 84 samples. The read whose core
+  // access falls in the stream's first core cycle is the one that matters. Its cycle is counted from the
+  // clk edges between the adc_clk and cfg_clk edges, and where the SRAM access bench has bound its probe to
+  // the register file, the probe's cycles must agree.
+  int         status_offset [0:STREAM_DEPTH];  // core cycles from the stream's first to the read's access
+  bit         status_counted [0:STREAM_DEPTH]; // the offset is known
+  int         status_taken [0:STREAM_DEPTH];   // samples of the stream taken by the acknowledge
+  logic [31:0] status_value [0:STREAM_DEPTH];
+
+  // whether a time lies clear of every clk edge, for a clock that runs without a stop
+  function automatic bit clk_clear(input realtime at);
+    real phase;
+    phase = at - clk_edge_time;
+    return phase >= STATUS_CLEARANCE && driver.clk_period - phase >= STATUS_CLEARANCE;
+  endfunction
+
+  task automatic status_sweep();
+    int first_line;
+    int picked_count;
+    int start_count;
+    bit picked_clear;
+    bit start_clear;
+    realtime first_taken;
+    realtime request_wait;
+    logic [31:0] data;
+
+    wait (configured && stim_line > 0);
+    for (int stream = 1; stream < int'(driver.streams[0]); stream++) begin
+      first_line = int'(driver.streams[stream + 1][159:128]) + 1;
+      if (stim_line >= first_line - STATUS_READ_LEAD)
+        fail($sformatf("case %s: the read of stream %0d is not placed before its first sample", driver.case_name, stream));
+      wait (stim_line == first_line - STATUS_READ_LEAD);
+
+      // The line before the first sample is played after this edge, and the sample is taken one edge later.
+      // The request is raised after the cfg_clk edge before the one that is to take it.
+      @(posedge driver.adc_clk);
+      first_taken = $realtime + real'(STATUS_READ_LEAD + 1) * ADC_PERIOD;
+      request_wait = first_taken + STATUS_READ_AT - CFG_PERIOD - $realtime;
+      fork
+        begin
+          #(request_wait);
+          @(posedge driver.cfg_clk);
+          #(DRIVE_DELAY);
+          driver.access_now(1'b0, ADDR_STATUS, 32'h0, data);
+        end
+        begin
+          #(request_wait);
+          repeat (2) @(posedge driver.cfg_clk);
+          picked_count = clk_count;
+          picked_clear = clk_clear($realtime);
+        end
+        begin
+          repeat (STATUS_READ_LEAD + 2) @(posedge driver.adc_clk);
+          start_count = clk_count;
+          start_clear = clk_clear($realtime);
+        end
+      join
+      if (taken_edge[first_line] == 0)
+        fail($sformatf("case %s: the first sample of stream %0d was not taken", driver.case_name, stream));
+
+      status_offset[stream] = (picked_count + STATUS_READ_CYCLES) - (start_count + STATUS_START_CYCLES);
+      status_counted[stream] = picked_clear && start_clear;
+      status_taken[stream] = (driver.ack_time < first_taken) ? 0 : int'((driver.ack_time - first_taken) / ADC_PERIOD) + 1;
+      status_value[stream] = data;
+      if (status_taken[stream] >= LOCK_SAMPLES)
+        fail($sformatf("case %s: the read of stream %0d was acknowledged after %0d samples", driver.case_name, stream,
+                       status_taken[stream]));
+    end
+  endtask
+
+  task automatic test_locked();
+    string offsets;
+    int streams;
+    int target;
+    int wrong;
+    int first_wrong;
+    int offset;
+    int distance;
+
+    foreach (status_counted[stream]) status_counted[stream] = 1'b0;
+    status_read_cycles.delete();
+    stream_start_cycles.delete();
+    ready_mode = READY_HIGH;
+    fork
+      run_case("locked", 1'b1, CHECK_EXACT, OVERRUN_NEVER);
+      status_sweep();
+    join
+    streams = int'(driver.streams[0]);
+    if (status_probes > 0 && stream_start_cycles.size() != streams)
+      fail($sformatf("case locked: the probe saw %0d stream starts of %0d", stream_start_cycles.size(), streams));
+
+    // The probe notes every STATUS read, and only those of the sweep lie near a stream's start.
+    target = 0;
+    wrong = 0;
+    first_wrong = 0;
+    offsets = "";
+    for (int stream = 1; stream < streams; stream++) begin
+      if (status_probes > 0) begin
+        offset = 0;
+        distance = -1;
+        foreach (status_read_cycles[read]) begin
+          if (status_read_cycles[read] - stream_start_cycles[stream] >= -20 && status_read_cycles[read] - stream_start_cycles[stream] <= 20) begin
+            offset = status_read_cycles[read] - stream_start_cycles[stream];
+            distance = 0;
+          end
+        end
+        if (distance < 0) fail($sformatf("case locked: the probe saw no STATUS read near the start of stream %0d", stream));
+        if (status_counted[stream] && offset != status_offset[stream])
+          fail($sformatf("case locked: stream %0d: the probe puts the read %0d cycles from the stream's first, the clock edges %0d",
+                         stream, offset, status_offset[stream]));
+        status_offset[stream] = offset;
+        status_counted[stream] = 1'b1;
+      end
+      if (status_counted[stream] && status_offset[stream] == 0) target++;
+      offsets = {offsets, $sformatf(" %0s%0d:%03h", status_counted[stream] ? "" : "~", status_offset[stream], status_value[stream][9:0])};
+      if (status_value[stream] !== STREAM_BREAK && status_value[stream] !== (STREAM_ACTIVE | STREAM_BREAK)) begin
+        wrong++;
+        if (first_wrong == 0) first_wrong = stream;
+      end
+    end
+    $display("%0.3f ns: case locked: STATUS reads at the stream starts (core cycle from the stream's first:value)%s", $realtime, offsets);
+    $display("%0.3f ns: case locked: %0d of %0d reads in the stream's first core cycle, %0s", $realtime, target, streams - 1,
+             status_probes > 0 ? "as the probe on the register file confirms" : "by the clock edges alone");
+    if (wrong > 0)
+      fail($sformatf("case locked: STATUS reads %08h at the start of stream %0d, %0d cycles from its first, with %0d samples taken; expected %08h (%0d wrong reads)",
+                     status_value[first_wrong], first_wrong, status_offset[first_wrong], status_taken[first_wrong],
+                     STREAM_ACTIVE | STREAM_BREAK, wrong));
+    if (target == 0) fail("case locked: no STATUS read fell in a stream's first core cycle");
+  endtask
+
   // MAIN
   initial begin
     if (!$value$plusargs("seed=%d", seed)) seed = 0;
@@ -1444,6 +1714,10 @@ module rsmp_tb;
       "restart": test_restart();
       "dense": test_dense();
       "recovery": test_recovery();
+      "block_stall": test_block_stall();
+      "sparse": test_sparse();
+      "coarse": test_coarse();
+      "locked": test_locked();
       "stall_long": test_stall(1'b1);
       "backpressure": begin
         ready_mode = READY_RANDOM;
diff --git a/tb/rsmp_tb_pkg.sv b/tb/rsmp_tb_pkg.sv
index 2585247..b32fccc 100644
--- a/tb/rsmp_tb_pkg.sv
+++ b/tb/rsmp_tb_pkg.sv
@@ -56,6 +56,13 @@ package rsmp_tb_pkg;
   localparam logic [31:0] LOCKED = 32'h100;
   localparam logic [31:0] STREAM_ACTIVE = 32'h200;
 
+  // STATUS PROBE
+  // The SRAM access bench binds a probe to the register file, which notes the clk cycle of every STATUS
+  // read's core access and the first core cycle of every stream, counted from the first clk edge.
+  int status_probes = 0;
+  int status_read_cycles [$];
+  int stream_start_cycles [$];
+
   // REPORTING
   // The simulator ends the run only at the end of the time step, so the process that failed may still
   // reach the end of its test, which then must not claim a pass.
