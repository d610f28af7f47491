r14: local reset release and compact recursions
===============================================

Cause
-----

At r13 the worst placed paths were recovery checks at the tracker, the
selector and the forward solvers: the core's one reset synchronizer drove
about 8,000 flops, and repair built buffer chains of up to 6 mm (10.8 ns).
The forward and backward recursions were fenced into regions 750 um wide and
50 to 130 um deep, so the one-cycle loops spread over up to 1.8 mm.

Fix
---

- A release flop in each large unit (tracker, scheduler, selector, output
  FIFO, each lane, and one for the rest) takes the synchronized reset and
  drives only its own unit. All are released by the same edge, one cycle
  after the synchronizer, so every core flop leaves reset together. The
  bench passes all runs unchanged.
- Each recursion is fenced into a region 300 um wide: back-substitution
  centred on the middle gap, forward elimination at the west end of its
  channel.

.. list-table::
   :header-rows: 1

   * - Figure
     - r13
     - r14
   * - Placed WNS / TNS (ss, scan flops, 5% OCV, 0.30 ns)
     - -2.60 / -241.76 ns
     - -0.39 / -5.09 ns
   * - Failing endpoints at placement
     - 42
     - 15
   * - Global-route overflow
     - 2,748
     - 765
   * - WNS after the tree and repair
     - +0.24 ns
     - +0.35 ns

Placed timing is now within the goal of -0.48 ns (5% of the period). The
worst paths left at placement (ps)::

    register                                   slack   logic  buffer  wire
    g_lane[3].u_lane.u_fwd_solver.z_term      -386.0  7186.1     0.0  1257.0
    g_lane[0].u_lane.u_fwd_solver.z_term      -360.9  5469.7  2312.6   713.6
    g_lane[1].u_lane.u_fwd_solver.z_term      -328.3  6761.0   650.2  1087.5
    g_lane[2].u_lane.u_fwd_solver.z_term      -259.1  7397.6     0.0   906.2
    g_lane[3].u_lane.u_evaluator.curve_part   -203.6  6550.8  1350.7   483.0
    u_knot_select.reserved                    -179.9  5986.0  1317.0   855.0
    g_lane[0].u_lane.u_bwd_solver.m_term      -132.0  6789.5   550.1   862.2

The forward recursion still has about 7.2 ns of cells, as the specification's
budget foresaw; the clock-tree repair closes it.

A trial of the same placement through detailed routing, with the flow's
repair after global routing switched on, routed with no violations. The
repair that failed in r06 (GRT-0232) now adds 1,283 buffers and 380 hold
buffers and routes.

The tree in r14 was built with timing and clocked lane 3's evaluator up to
2 ns after the free-running registers. A tree built without timing on the
same placement had 0.78 ns of spread and closed setup at +0.25 ns after
repair, so the flow now builds it so.
