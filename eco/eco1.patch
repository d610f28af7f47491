diff -ruN a/rtl/rsmp_bwd_solver.sv b/rtl/rsmp_bwd_solver.sv
--- a/rtl/rsmp_bwd_solver.sv
+++ b/rtl/rsmp_bwd_solver.sv
@@ -86,15 +86,52 @@
 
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
 
