ECO 5 revision, on the base: a pass still running at a stream's first sample counts toward no block of the new stream.
Apply with patch -p1 at the repository root, after the patches of the revisions before it.
Holds the hand-written changes alone (RTL, model, bench and case settings). The copy's tests/cases/
is written by its own model/gen_cases.py when make eco-source builds it, and is never in a patch.
It is rebuilt by eco/rebuild_patches.py, and only the hunks below are edited by hand.

diff --git a/model/gen_cases.py b/model/gen_cases.py
index 54a752a..e1c136b 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -298,6 +298,42 @@ def gains_case():
     return stimulus, [(model.ADDR_LOOP_GAIN, GAINS_LOOP_GAIN), (model.ADDR_GRID_STEP, GAINS_GRID_STEP)]
 
 
+# STREAM START WITH A PASS OUTSTANDING
+# Two streams of the gains signal, the second right after the hold-off. In restart a stall from
+# RESTART_LEAD samples before the first stream's last sample outlasts the hold-off, and out_ready comes
+# back while the first stream's last pass is still to run or running. The stalls are the lowest, middle
+# and highest of the window in which that pass is still outstanding at the second stream's first
+# sample, from a sweep of the stall on the RTL before the scheduler fix.
+RESTART_LENGTHS = (1500, 600)
+RESTART_LEAD = 230
+RESTART_STALLS = (("window_low", 1386), ("window_middle", 1467), ("window_high", 1548))
+
+# In dense the first stream's grid is finer than the selector can walk, so with out_ready high its
+# last pass is still outstanding when the second stream starts.
+DENSE_LENGTHS = (1396, 600)
+DENSE_GRID_STEP = 1140
+
+
+def two_streams(lengths, grid_step):
+    generator = signals.make_generator(606)
+    stimulus = Stimulus()
+    stimulus.power_on()
+    for number, count in enumerate(lengths):
+        aux = fringe_signal(count, generator, 0.095, 0.105)
+        lanes = lane_signals(count, generator)
+        stimulus.samples(aux, lanes)
+        stimulus.idle(GAP_IDLE if number == 0 else TAIL_IDLE)
+    return stimulus, [(model.ADDR_LOOP_GAIN, GAINS_LOOP_GAIN), (model.ADDR_GRID_STEP, grid_step)]
+
+
+def restart_case():
+    return two_streams(RESTART_LENGTHS, GAINS_GRID_STEP)
+
+
+def dense_case():
+    return two_streams(DENSE_LENGTHS, DENSE_GRID_STEP)
+
+
 CASES = {
     "workload": workload_case,
     "breaks": breaks_case,
@@ -307,6 +343,8 @@ CASES = {
     "saturate": saturate_case,
     "gains": gains_case,
     "adc_reset": adc_reset_case,
+    "restart": restart_case,
+    "dense": dense_case,
 }
 
 
@@ -344,6 +382,12 @@ def check_case(name, result):
         every = [value for stream in streams for point in stream.points for value in point["values"]]
         if max(every) >= 32767 or min(every) <= -32768:
             raise AssertionError("saturate: an output is clipped at the Q14.2 limit")
+    if name in ("restart", "dense"):
+        lengths = tuple(len(stream.aux) for stream in streams)
+        if lengths != (RESTART_LENGTHS if name == "restart" else DENSE_LENGTHS):
+            raise AssertionError(f"{name}: stream lengths {lengths}")
+        if not streams[1].points:
+            raise AssertionError(f"{name}: the second stream gives no point")
     if name == "short":
         lengths = tuple(len(stream.aux) for stream in streams)
         if lengths != SHORT_LENGTHS:
@@ -405,6 +449,12 @@ def write_case(directory, name, stimulus, cfg_writes, result):
     write_counted(Path(prefix + ".streams"), stream_words, 40)
     write_counted(Path(prefix + ".trace"), trace_words, 10)
 
+    if name == "restart":
+        write_lines(Path(prefix + ".stalls"), [
+            "# run lead_samples stall_cycles",
+            "# the stall starts lead_samples adc_clk cycles before the first stream's last sample",
+        ] + [f"{run_name} {RESTART_LEAD} {cycles}" for run_name, cycles in RESTART_STALLS])
+
 
 def describe(name, stimulus, cfg_writes, result):
     lengths = ", ".join(str(len(stream.aux)) for stream in result.streams)
diff --git a/rtl/rsmp_block_sched.sv b/rtl/rsmp_block_sched.sv
index 3995e29..c1357c8 100644
--- a/rtl/rsmp_block_sched.sv
+++ b/rtl/rsmp_block_sched.sv
@@ -232,7 +232,11 @@ module rsmp_block_sched #(
   end
 
   // COMPLETION
+  // A last pass held back by an output stall can still be running when the
+  // next stream's first sample arrives. Its last knot is then written in the
+  // new stream and must not count toward the new stream's blocks.
   logic [1:0] outstanding;      // passes started whose last knot is not yet written
+  logic [1:0] earlier_passes;   // of those, the passes of the stream before
   logic       final_started;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -243,6 +247,16 @@ module rsmp_block_sched #(
     end
   end
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      earlier_passes <= '0;
+    end else if (sample_first) begin
+      earlier_passes <= outstanding + {1'b0, start_any} - {1'b0, pass_written};
+    end else if (pass_written && earlier_passes != 2'd0) begin
+      earlier_passes <= earlier_passes - 2'd1;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       blocks_done <= '0;
@@ -260,7 +274,7 @@ module rsmp_block_sched #(
         final_block <= next_block;
         final_end <= written[7:0] - 8'd1;
       end
-      if (pass_written) begin
+      if (pass_written && earlier_passes == 2'd0) begin
         blocks_done <= blocks_done + 8'd1;
         if (final_started && blocks_done == final_block) begin
           final_done <= 1'b1;
diff --git b/tb/rsmp_sram_pkg.sv b/tb/rsmp_sram_pkg.sv
new file mode 100644
index 0000000..7a782e1
--- /dev/null
+++ b/tb/rsmp_sram_pkg.sv
@@ -0,0 +1,24 @@
+`timescale 1ns/1ps
+
+// Each macro's probe enrols, and reports every cycle in which port 0
+// writes the address that port 1 reads, for which the macro gives undefined read data.
+package rsmp_sram_pkg;
+
+  int    count;
+  int    collisions;
+  string first_collision;
+
+  function automatic void enrol();
+    count++;
+  endfunction
+
+  function automatic void note(input string path, input logic [8:0] address, input logic [31:0] data);
+    string text;
+    text = $sformatf("%0.3f ns: ERROR %s: address %0d written (%08h) and read in the same cycle", $realtime, path, address,
+                     data);
+    $display("%s", text);
+    if (collisions == 0) first_collision = $sformatf("%s, address %0d at %0.3f ns", path, address, $realtime);
+    collisions++;
+  endfunction
+
+endpackage
diff --git b/tb/rsmp_sram_probe.sv b/tb/rsmp_sram_probe.sv
new file mode 100644
index 0000000..6de55fb
--- /dev/null
+++ b/tb/rsmp_sram_probe.sv
@@ -0,0 +1,43 @@
+`timescale 1ns/1ps
+
+module rsmp_sram_probe #(
+  parameter int ADDRESS_BITS = 9
+) (
+  input logic                    clk,
+  input logic                    select_n,
+  input logic                    write_n,
+  input logic [ADDRESS_BITS-1:0] address,
+  input logic [31:0]             data,
+  input logic                    read_select_n,
+  input logic [ADDRESS_BITS-1:0] read_address
+);
+
+  initial rsmp_sram_pkg::enrol();
+
+  // Both ports take their inputs at the same rising edge, as the macro does.
+  always @(posedge clk) begin
+    if (select_n === 1'b0 && write_n === 1'b0 && read_select_n === 1'b0 && address === read_address)
+      rsmp_sram_pkg::note($sformatf("%m"), 9'(address), data);
+  end
+
+endmodule
+
+bind sky130_sram_2kbyte_1rw1r_32x512_8 rsmp_sram_probe #(.ADDRESS_BITS(9)) u_sram_probe (
+  .clk           (clk0),
+  .select_n      (csb0),
+  .write_n       (web0),
+  .address       (addr0),
+  .data          (din0),
+  .read_select_n (csb1),
+  .read_address  (addr1)
+);
+
+bind sky130_sram_1kbyte_1rw1r_32x256_8 rsmp_sram_probe #(.ADDRESS_BITS(8)) u_sram_probe (
+  .clk           (clk0),
+  .select_n      (csb0),
+  .write_n       (web0),
+  .address       (addr0),
+  .data          (din0),
+  .read_select_n (csb1),
+  .read_address  (addr1)
+);
diff --git b/tb/rsmp_sram_tb.sv b/tb/rsmp_sram_tb.sv
new file mode 100644
index 0000000..e830259
--- /dev/null
+++ b/tb/rsmp_sram_tb.sv
@@ -0,0 +1,35 @@
+`timescale 1ns/1ps
+
+module rsmp_sram_tb;
+
+  import rsmp_tb_pkg::*;
+
+  // SETTINGS
+  localparam int MACROS = 11;               // phase buffer, four lanes' solve and knot buffers, two FIFO macros
+
+  // BENCH WITH PROBES ON THE MACROS
+  rsmp_tb bench ();
+
+  int report_cycles;
+  int after_first;
+
+  // The probes enrol in their own initial blocks, so they are counted once time has moved.
+  initial begin
+    if (!$value$plusargs("sram_report_cycles=%d", report_cycles)) report_cycles = 0;
+    after_first = 0;
+    #(1.0);
+    if (rsmp_sram_pkg::count != MACROS)
+      fail($sformatf("%0d SRAM macro probes bound, expected %0d", rsmp_sram_pkg::count, MACROS));
+  end
+
+  // A run fails at the first same-cycle access unless +sram_report_cycles asks to see the next ones.
+  always @(posedge bench.driver.clk) begin
+    if (rsmp_sram_pkg::collisions > 0) begin
+      if (after_first >= report_cycles)
+        fail($sformatf("%0d same-cycle writes and reads of an SRAM address, the first in %s", rsmp_sram_pkg::collisions,
+                       rsmp_sram_pkg::first_collision));
+      after_first++;
+    end
+  end
+
+endmodule
diff --git a/tb/rsmp_tb.sv b/tb/rsmp_tb.sv
index 120b75a..39086f0 100644
--- a/tb/rsmp_tb.sv
+++ b/tb/rsmp_tb.sv
@@ -23,6 +23,10 @@ module rsmp_tb;
   localparam int END_STALL_LEAD = 230;      // adc_clk cycles from the stall to the last sample
   localparam int END_STALL_LENGTH = 560;    // clk cycles
 
+  // Stalls across the end of the first stream of restart that outlast the hold-off, with out_ready
+  // high again while that stream's last pass is still outstanding at the second stream's first sample.
+  localparam string RESTART_PLANS = "restart.stalls";
+
   // Two stalls in overload. The first costs blocks 8 and 9, the second blocks 41 and 42, so that two
   // abandoned blocks in a row differ only in bit 5 of their number.
   localparam int OVERLOAD_STALL_AT = 30;
@@ -31,7 +35,7 @@ module rsmp_tb;
 
   typedef enum int {CHECK_NONE, CHECK_EXACT, CHECK_ORDERED, CHECK_PREFIX} check_t;
   typedef enum int {READY_HIGH, READY_STALL, READY_RANDOM} ready_t;
-  typedef enum int {OVERRUN_NEVER, OVERRUN_ALWAYS, OVERRUN_MAYBE, OVERRUN_EACH} overrun_t;
+  typedef enum int {OVERRUN_NEVER, OVERRUN_ALWAYS, OVERRUN_MAYBE, OVERRUN_EACH, OVERRUN_REST} overrun_t;
   typedef enum int {DISRUPT_NONE, DISRUPT_CORE, DISRUPT_ADC, DISRUPT_CFG, DISRUPT_ALL, DISRUPT_FROZEN} disrupt_t;
 
   // DESIGN AND ITS INPUTS
@@ -54,6 +58,8 @@ module rsmp_tb;
   int cursor;
   bit diverged;
   bit lost_blocks [int];                    // stream * 65536 + block of every expected point not given
+  int exact_stream;                         // points of this stream on are compared exactly, where not 0
+  int exact_from;                           // its first point, or -1
   realtime strict_until;
   int quiet;
 
@@ -61,12 +67,14 @@ module rsmp_tb;
   int stall_at;
   int stall_line;                           // stall at this stimulus line instead, where not 0
   int stall_lead;
+  bit lead_first;                           // stall_lead counts back from the first stream's last sample
   int stall_length;
   int stall_left;
   bit stall_taken;
   int again_at;                             // a second stall after this many points, where not 0
   int again_length;
   bit again_taken;
+  int ready_again;                          // clk_count of the first edge with out_ready high after a stall
   int burst_left;
 
   disrupt_t disrupt_kind;
@@ -96,6 +104,7 @@ module rsmp_tb;
   int core_reset_edges;
 
   int clk_count;
+  int taken_edge [0:STIM_DEPTH];            // clk_count at the adc_clk edge that took each sample line
   int break_count;                          // clk_count at the adc_clk edge that ended a stream, or -1
   bit valids_before;
   int reset_offsets [$];
@@ -129,6 +138,7 @@ module rsmp_tb;
   // OUTPUT STREAM
   function automatic void take_point(input logic [63:0] data);
     int index;
+    int limit;
     case (check_mode)
       CHECK_NONE: begin
         fail($sformatf("case %s: point %016h given where none is expected", driver.case_name, data));
@@ -142,8 +152,15 @@ module rsmp_tb;
         cursor++;
       end
       CHECK_ORDERED: begin
+        if (exact_from >= 0 && cursor >= exact_from && cursor < driver.point_count && data !== driver.expected[cursor + 1])
+          fail($sformatf("case %s: mismatch at point %0d, expected %016h, got %016h", driver.case_name, cursor,
+                         driver.expected[cursor + 1], data));
+        limit = (exact_from >= 0 && cursor <= exact_from) ? exact_from + 1 : driver.point_count;
         index = cursor;
-        while (index < driver.point_count && driver.expected[index + 1] !== data) index++;
+        while (index < limit && driver.expected[index + 1] !== data) index++;
+        if (index >= limit && limit < driver.point_count)
+          fail($sformatf("case %s: mismatch at point %0d, the first of stream %0d, expected %016h, got %016h",
+                         driver.case_name, exact_from, exact_stream, driver.expected[exact_from + 1], data));
         if (index >= driver.point_count)
           fail($sformatf("case %s: point %0d (%016h) is not in the expected sequence after point %0d", driver.case_name,
                          received, data, cursor));
@@ -239,6 +256,7 @@ module rsmp_tb;
           stall_left = again_length - 1;
           driver.out_ready = 1'b0;
         end else begin
+          if (driver.out_ready === 1'b0) ready_again = clk_count + 1;
           driver.out_ready = 1'b1;
         end
       end
@@ -313,6 +331,7 @@ module rsmp_tb;
     @(posedge driver.adc_clk);
     if (offer_pending) begin
       last_offer_edge = $realtime;
+      taken_edge[stim_line - 1] = clk_count;
       offer_pending = 1'b0;
     end
     #(DRIVE_DELAY);
@@ -475,10 +494,15 @@ module rsmp_tb;
     stall_left = 0;
     stall_line = 0;
     again_taken = 1'b0;
+    ready_again = 0;
+    foreach (taken_edge[line]) taken_edge[line] = 0;
     lost_blocks.delete();
     if (stall_lead > 0)
       for (int line = 1; line <= driver.stim_count; line++)
         if (driver.is_sample(driver.stim[line])) stall_line = line - stall_lead;
+    if (stall_lead > 0 && lead_first)
+      stall_line = int'(driver.streams[1][159:128]) + int'(driver.streams[1][127:96]) - stall_lead;
+    exact_from = (exact_stream > 0) ? int'(driver.streams[exact_stream + 1][63:32]) : -1;
 
     // power-up: adc_rst_n low ahead of the case's own flagged cycles, rst_n and cfg_rst_n for the same time
     @(posedge driver.adc_clk);
@@ -530,7 +554,7 @@ module rsmp_tb;
       if (mode == CHECK_ORDERED) begin
         for (int lost = cursor; lost < driver.point_count; lost++) lost_blocks[driver.point_block(lost)] = 1'b1;
         $display("%0.3f ns: case %s: points lost in %0d blocks", $realtime, name, lost_blocks.num());
-        if (overruns < 32'(lost_blocks.num()))
+        if (overrun_rule != OVERRUN_REST && overruns < 32'(lost_blocks.num()))
           fail($sformatf("case %s: OVERRUN_COUNT %0d, but points were lost in %0d blocks", name, overruns, lost_blocks.num()));
         if (overrun_rule == OVERRUN_EACH && overruns != 32'(lost_blocks.num()))
           fail($sformatf("case %s: OVERRUN_COUNT %0d, expected one for each of the %0d blocks that lost points", name,
@@ -925,6 +949,81 @@ module rsmp_tb;
     end
   endtask
 
+  // STREAM START WITH A PASS OUTSTANDING
+  // Every point of the second stream must match the model, so only the first stream may lose points.
+  task automatic check_second_stream(input string run);
+    int second_line;
+    foreach (lost_blocks[block])
+      if (block >= 65536) fail($sformatf("%s: the second stream lost points in block %0d", run, block % 65536));
+    if (exact_from < 0 || cursor <= exact_from)
+      fail($sformatf("%s: the second stream gave no point", run));
+    second_line = int'(driver.streams[2][159:128]) + 1;
+    $display("%0.3f ns: %s: second stream's first sample at clk cycle %0d, %0d points of its %0d matched exactly", $realtime,
+             run, taken_edge[second_line], cursor - exact_from, driver.point_count - exact_from);
+  endtask
+
+  task automatic test_restart();
+    string path;
+    string line;
+    string first;
+    string run;
+    int file;
+    int number;
+    int fields;
+    int lead;
+    int cycles;
+    int second_line;
+    int runs;
+    logic [31:0] overruns;
+
+    path = {CASE_FOLDER, RESTART_PLANS};
+    file = $fopen(path, "r");
+    if (file == 0) fail($sformatf("cannot read %s, which holds the stalls of the restart runs", path));
+    number = 0;
+    runs = 0;
+    while ($fgets(line, file) > 0) begin
+      number++;
+      if ($sscanf(line, "%s", first) < 1) continue;
+      if (first.substr(0, 0) == "#" || (first.len() > 1 && first.substr(0, 1) == "//")) continue;
+      fields = $sscanf(line, "%s %d %d", run, lead, cycles);
+      if (fields != 3 || lead < 1 || cycles < 1) fail($sformatf("%s line %0d: bad run \"%s\"", RESTART_PLANS, number, line));
+
+      ready_mode = READY_STALL;
+      stall_lead = lead;
+      stall_length = cycles;
+      lead_first = 1'b1;
+      exact_stream = 1;
+      run_case("restart", 1'b1, CHECK_ORDERED, OVERRUN_REST);
+      stall_lead = 0;
+      lead_first = 1'b0;
+      exact_stream = 0;
+
+      // out_ready must come back before the second stream, or the run misses the window
+      second_line = int'(driver.streams[2][159:128]) + 1;
+      $display("%0.3f ns: restart %s: stall of %0d cycles from %0d adc_clk cycles before the first stream's last sample, %s",
+               $realtime, run, cycles, lead, $sformatf("out_ready high again %0d cycles before the second stream's first sample",
+                                                       taken_edge[second_line] - ready_again));
+      if (ready_again == 0 || taken_edge[second_line] == 0 || ready_again >= taken_edge[second_line])
+        fail($sformatf("restart %s: out_ready is not high again before the second stream's first sample", run));
+      check_second_stream({"restart ", run});
+      driver.read_register(ADDR_OVERRUN_COUNT, overruns);
+      if (overruns !== 32'h1)
+        fail($sformatf("restart %s: OVERRUN_COUNT %0d, expected 1 for the rest of the first stream", run, overruns));
+      runs++;
+    end
+    $fclose(file);
+    if (runs == 0) fail($sformatf("%s holds no run", RESTART_PLANS));
+    ready_mode = READY_HIGH;
+  endtask
+
+  task automatic test_dense();
+    ready_mode = READY_HIGH;
+    exact_stream = 1;
+    run_case("dense", 1'b1, CHECK_ORDERED, OVERRUN_REST);
+    exact_stream = 0;
+    check_second_stream("dense");
+  endtask
+
   // MAIN
   initial begin
     if (!$value$plusargs("seed=%d", seed)) seed = 0;
@@ -939,6 +1038,9 @@ module rsmp_tb;
     stall_taken = 1'b0;
     stall_left = 0;
     stall_lead = 0;
+    lead_first = 1'b0;
+    exact_stream = 0;
+    exact_from = -1;
     stall_line = 0;
     again_at = 0;
     again_taken = 1'b0;
@@ -979,10 +1081,16 @@ module rsmp_tb;
         run_case(test, 1'b1, CHECK_EXACT, OVERRUN_NEVER);
         test_adc_reset();
       end
-      "short", "wrap", "gains", "saturate": begin
+      "short", "wrap", "saturate": begin
+        run_case(test, 1'b1, CHECK_EXACT, OVERRUN_NEVER);
+      end
+      "gains": begin
         run_case(test, 1'b1, CHECK_EXACT, OVERRUN_NEVER);
+        test_dense();
       end
       "stall_short": test_stall(1'b0);
+      "restart": test_restart();
+      "dense": test_dense();
       "stall_long": test_stall(1'b1);
       "backpressure": begin
         ready_mode = READY_RANDOM;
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
