r06: wider strips and gaps (trial, not adopted)
===============================================

A floorplan trial on r05's RTL, with only the floorplan script's constants
changed. It is not adopted, because the wider strips turn the core to about
0.95:1, against the specification's outline of about 1.3:1. The outline is
not frozen, so the next floorplan has to find the same routing room in a
portrait core.

Cause
-----

In r05, 85% of the global-route overflow was vertical (met2 alone 13,569),
in the west and east strips (65 and 135 um wide, fenced at 0.60 density,
1,000 to 1,960 um tall). The strips were sized for cell area only, but the
selector, output FIFO, tracker and ADC crossing in them talk to lanes along
the whole height, and the strips and the 60 um gaps between macro columns are
the only north-south passages through the four macro bands. In lane 1's
middle gap, 731 nets had route guides; the solve buffer's ``addr1``/``csb1``
and the mirrored knot buffer's ``addr0``/``csb0``/``web0``/``clk0`` both face it,
and repair buffers filled it. Only 176 nets cross the band, so through-traffic
is small: the gap was too narrow for its own pins and buffers.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Constant in the floorplan script
     - r05
     - r06
   * - strip density (sizes the west and east strips)
     - 0.60
     - 0.30
   * - gap between the macro columns
     - 60 um
     - 120 um
   * - gap between the phase buffer and each FIFO
     - 60 um
     - 120 um

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - Die
     - 2205.7 x 2739.0 um
     - 2525.9 x 2393.6 um (6.046 mm2)
   * - WNS / TNS at placement
     - -2.54 / -250.80 ns
     - -1.28 / -158.67 ns
   * - ``clk`` skew, latency (no bound)
     - 1.44 ns, 3.27 to 4.70 ns
     - 0.84 ns, 3.15 to 3.99 ns
   * - WNS / TNS after the tree and repair
     - -0.16 / -1.46 ns
     - +0.17 / 0 ns
   * - Hold after the tree
     - -0.02 ns
     - +0.15 ns (467 buffers)
   * - Global route overflow
     - 19,760 (stopped)
     - 552
   * - Tightest spot
     - 359% at (1656, 1863)
     - 106% at (165, 552)

Remaining hotspots in r06: the mouth of lane 2's middle gap (about 210),
the east strip (46), between the phase buffer and FIFO 0 (58), the bottom of
the west strip (30).

Also found
----------

- Every ``-max_skew`` bound (0.35, 0.5, with and without useful skew) made the
  tree worse (1.32 ns against 0.84 ns unbounded): the tree reports the bound
  as met and spends the rest. The spread is structural: clock gates at 1.6 to
  2.4 ns of latency, early SRAM clock pins, and paths that differ by up to 17
  cells.
- The flow's repair after global routing added 4,236 buffers and the reroute
  failed (GRT-0232, 62,238 overflow). The r06 global routes ran with that
  repair skipped, so ``make route`` as configured is not checked.
- A start utilization of 0.55 gave 4,246 overflow and 2.88 ns of skew; strip
  density 0.25 with 150 um gaps shrank the lane channels to 128 um and gave
  6,858.
- Placement still has recovery misses on ``RESET_B`` of tracker and ADC
  crossing flops (down to -0.27 ns) and slew misses on lane 1's knot
  ``din0`` nets.

Not run: detailed routing, extraction, the layout check and sign-off on this
floorplan.
