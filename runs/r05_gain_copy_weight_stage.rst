r05: gain copy and per-lane weight stage
========================================

Two RTL changes aimed at r04's two worst causes, with the floorplan and
flow unchanged. The old RTL was run through the same flow beside it and gave
r04's figures exactly, so the columns compare.

- The loop gains crossed about 4.8 mm from the register file into the
  tracker's shifters in one cycle. A copy of the three gain fields now sits
  beside the tracker on the free-running clock. The gains are written only
  between streams, so the extra cycle changes no result.
- Each evaluator multiply took its weights straight from a register shared by
  a lane pair. A per-lane weight register now comes first, and the knot pair
  is delayed one cycle to stay aligned. The knot read itself is not moved,
  so the overrun tests are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - WNS / TNS at placement
     - -6.14 / -893.10 ns
     - -2.54 / -250.80 ns
   * - Hold at placement
     - +0.11 ns
     - +0.12 ns
   * - Cells / registers
     - 49,668 / 8,121
     - 48,965 / 8,568
   * - Placed utilization
     - 61.0%
     - 60.9%
   * - Global route overflow
     - 21,484
     - 19,760
   * - ``clk`` skew after the tree (no bound)
     - 1.09 ns
     - 1.44 ns

Worst paths left at placement:

- lane 2 solve-buffer read capture (``solve_word``): -2.54 ns, 5.6 ns of it
  buffering on the macro's ``dout``;
- tracker CORDIC stages (``angle_step``, ``y_stage2``, ``x_stage2``): -2.40 ns
  with about 7.1 ns of logic;
- evaluator multiply ``lane_weight2`` to ``product2``: -1.42 ns, 7.4 ns of
  logic with the two registers up to 890 um apart inside the lane fence; the
  adder stages ``curve`` and ``acc`` at -1.4 ns;
- back-substitution ``m_term``: -0.96 ns.

The gain wire now has +5.73 ns, and the broadcast into ``lane_weight`` at
least +3.55 ns.

Global routing still stops (GRT-0116). The tightest spot is near
(1656, 1863) um at 359%: 522 nets must cross the channel between lane 1's
solve and knot buffers, which has 382 tracks.

The bench passes every run on this RTL and matches the model on every case.
The longest stall without loss is now 249 cycles (was 250), inside the 240
and 270 that the overload runs use.

Not run: a skew bound on the tree, detailed routing, extraction, sign-off.
