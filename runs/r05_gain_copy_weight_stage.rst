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

Report excerpts
---------------

Reproduced from a clean checkout of commit ``74a8871`` with ``make ci`` and
``make timing``. Placement timing at ss (slacks and delays in ps)::

    tns max -250.80
    wns max -2.54
    worst slack min 0.12

    register                          slack   setup  launch   logic  buffer
    g_lane[2].u_lane.solve_word     -2542.2   261.0   492.9     0.0  5627.2
    u_tracker.angle_step            -2395.0   495.5   758.8  7084.2  1673.8
    u_tracker.y_stage2              -1869.1   503.5   765.4  7199.0   356.7
    u_tracker.x_stage2              -1460.3   469.4   765.4  6908.5   356.7
    g_lane[3].u_lane.u_evaluator.curve
                                    -1439.0   497.6   608.9  7080.9  1269.4
    g_lane[2].u_lane.u_evaluator.product2
                                    -1416.9   475.5   640.8  7420.9   812.8

Early sign-off run on the placed DEF::

    PASS  lock         2 of 2 items passed
    PASS  constrained  19 of 19 items passed
            note: timed by set_max_delay alone, with no port budget: adc_rst_n, cfg_rst_n, rst_n
    PASS  sdc          22 of 22 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  placement    2 of 2 items passed
    figures: timed_endpoints=37279 exceptions=24 excepted_endpoints=2812 max_delays_ns=65.62
    SIGNOFF PARTIAL rsmp-base (not signed off): 5 passed
