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
