r57: eco6's SRAM clock pins
===========================

``make signoff`` of commit ``5a8d158`` failed ``eco6``'s part: sign-off
passed, but the project's target check read a ``clk`` spread of 0.348 ns
at ss against the 0.30 ns of the core's path budget. This record gives the
cause, the routed step that mends it, and the ``make signoff`` and CI runs
of the result. The machine was new, so both layouts were built again first
(``make ECO=eco6 eco-layout``, then ``ECO=eco7``, about 4 minutes each).

Cause
-----

The rebuilt ``eco6`` layout gave the same figures as r56. Its registers'
clock pins spread 4.030 to 4.205 ns at ss (the target check's view:
extracted wires of the flow, no derates), but its SRAM clock pins ran from
3.956 to 4.304 ns. Each SRAM clock pin hangs on a leaf buffer of its own,
and ``repair_clock_tree``, which evens out the routed tree, judges register
clock pins only. Five pins lay outside the registers' range by more than
the spread allows:

.. list-table::
   :header-rows: 1

   * - SRAM clock pin
     - Before
     - After
     - Buffer resized
   * - ``g_lane[0].u_lane.u_knot_buffer.u_macro/clk1``
     - 3.981 ns
     - 4.018 ns
     - ``clkbuf_leaf_107_clk``, ``buf_2`` to ``clkbuf_4``
   * - ``g_lane[2].u_lane.u_knot_buffer.u_macro/clk1``
     - 3.956 ns
     - 4.003 ns
     - ``clkbuf_leaf_80_clk``, ``buf_2`` to ``clkbuf_8``
   * - ``g_lane[2].u_lane.u_knot_buffer.u_macro/clk0``
     - 4.272 ns
     - 4.152 ns
     - ``clkbuf_16_14__f_clk``, ``clkbuf_1`` to ``clkbuf_2``
   * - ``g_lane[2].u_lane.u_solve_buffer.u_macro/clk1``
     - 4.284 ns
     - 4.152 ns
     - the same buffer, which drives both leaves
   * - ``u_out_fifo.g_macro[1].u_sram.u_macro/clk1``
     - 4.304 ns
     - 4.218 ns
     - ``clkbuf_17_4__f_clk``, ``buf_1`` to ``clkbuf_2``

The late pins sat behind ``clkbuf_1`` and ``buf_1`` stages of the tree,
which took 0.15 to 0.39 ns each; the early ones behind leaves of 26 and 29
um of wire. A trial in a timing session on the final database
(``replace_cell`` on each buffer between a pin and the tree, on the
extracted wires) showed that resizing those buffers moves the pins by up to
0.19 ns earlier and 0.09 ns later.

Change
------

``flow/macro_clock_pins.tcl`` runs in the routed repair hook after
``repair_clock_tree`` and before ``repair_routed_timing``, where
``ROUTED_CLOCK_SKEW`` is set (``eco6`` and ``eco7``). On the extracted
wires it takes the registers' range of each clock, widens it at each end by
half of what the registers leave of the spread, and resizes, one at a time,
the buffers whose whole fan-out ends at SRAM clock pins, choosing at each
step the size that brings the pins nearest to that window without raising
an SRAM clock pin's slew past the larger of its own and the registers'
worst. A pin that stays early gets a buffer of its own (not needed on
``eco6``, so that branch has not run). The changed nets are routed again and
extracted, and the next round repeats the measure.

A first version of the step bounded each pin's slew by the registers'
worst alone, which twelve SRAM clock pins already passed, so it could not
tell a resize that made a pin's slew worse; it resized six buffers (the
leaves ``clkbuf_leaf_64_clk`` and ``clkbuf_leaf_65_clk`` to ``buf_4`` as
well) for the same 0.215 ns, and was replaced before any sign-off run.
On ``eco6`` the final version's first round resized the four buffers above, and the second
found every SRAM clock pin within the window (4.199 to 4.449 ns with the
constraints' derates) and ended. On ``eco7`` the first round found every pin
within its window (3.209 to 3.459 ns) and changed nothing: its DEF is
byte-identical to the one built in this record before the change (6
threads) and to the clean clone's below (8 threads).
The base does not set ``ROUTED_CLOCK_SKEW`` and does not run the step.

``signoff run -D variant=eco6 --only slack,electrical`` on the new layout
gave setup +0.330 ns and hold +0.118 ns, the figures of r56, and passed the
electrical check. ``make eco-views ECO=eco6`` and ``eco-views-copy`` wrote
the new views (the ``clk`` tree path arcs change; the LEF does not), and
``make eco-record ECO=eco6`` the new figures: cell area 607,972 um2 (+14),
power 218.3 mW.

Sign-off
--------

``make signoff`` ran on a clean clone of commit ``ee1b960`` beside the
project's folder, with ``build`` a link to an empty folder. It laid out both
revisions (DEFs byte-identical to those of the project's checkout) and ran
the two sign-offs with 5 threads each beside the own checks::

    === eco6: PASS in 1592 s, sign-off exit 0, own checks exit 0
    === eco7: PASS in 1714 s, sign-off exit 0, own checks exit 0
    signoff: 2 passed, 0 failed

``eco6``::

    PASS  slack        45 of 45 items passed, 519 s
    PASS  clocks       22 of 22 items passed, 707 s
    PASS  ir           2 of 2 items passed, 892 s
    PASS  lvs          11 of 11 items passed, 1056 s
    PASS  drc          3 of 3 items passed, 1266 s
    PASS  mutants      2 of 2 items passed, 1313 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rsmp-eco6: 31 passed; not applicable: frozen, levels, faults

``eco7`` gave ``SIGNOFF PASS rsmp-eco7: 31 passed`` in the same way. The
own checks' target lines::

    eco6: PASS clk skew 0.215 ns at slow, the spread of latency over its clock pins (worst setup pair 1.496 ns, clock gate enables included); limit 0.30 ns, the skew in the core's path budget
    eco7: PASS clk skew 0.168 ns at slow, the spread of latency over its clock pins (worst setup pair 1.655 ns, clock gate enables included); limit 0.30 ns, the skew in the core's path budget

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eco6``
     - ``eco7``
   * - ``clk`` spread at ss, target check (limit 0.30 ns)
     - 0.215 ns (4.003 to 4.218 ns)
     - 0.168 ns (3.100 to 3.268 ns)
   * - Setup at ss, hold at ff
     - +0.330 ns, +0.118 ns
     - +0.298 ns, +0.077 ns
   * - Port skew of ``clk`` at ss, clock-pin slew at tt
     - 0.049 ns, 126 ps
     - 0.135 ns, 123 ps
   * - IR drop VDD and VSS, power at the workload
     - 0.65% and 0.69%, 218.3 mW
     - 0.65% and 0.69%, 216.1 mW
   * - Mutants, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - Lines, branches
     - 98.8%, 98.1%
     - 98.8%, 98.6%
   * - Equivalence: synthesized, layout, damaged copy
     - proved, proved, caught
     - proved, proved, INCONCLUSIVE

``eco7``'s damaged copy ended INCONCLUSIVE, as in r56; the checks count
that as the copy's failure, which they need.

The flow's global routing, which comes before the step, left the overflow of
r56 (509 tracks on ``eco6``, 250 on ``eco7``), and detailed routing cleared
it. The picture (``r57_layout.png``) is ``eco6``'s final layout.

CI
--

``.ci/run`` on a clean clone of commit ``c904cf2`` with an empty build
folder and an empty HOME, started beside the two sign-offs, passed all 10
steps (flow 279 s, routed checks 278 s, equivalence 201 s, function 186 s,
the two revisions' function checks with coverage 192 s). A second run, on a
clean clone of ``a04ef5c`` after the sign-off (whose only change to a build
file is the comments of the ECO layout settings), passed all 10 steps too
(flow 218 s, routed checks 226 s, equivalence 196 s). The commits after it
change only records.

Not done
--------

- The step balances SRAM clock pins against registers of the same clock
  only. It was run on ``eco6`` and ``eco7``; the base and the ECO
  revisions on top of it do not set ``ROUTED_CLOCK_SKEW``.
- The step reports a pin that stays outside its window but does not stop
  the flow; the target check on the final layout judges the spread, and it
  failed ``eco6`` at 0.348 ns before the step.
