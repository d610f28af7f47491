r02 to r04: floorplan and placement
===================================

Outline
-------

The floorplan script sizes the core from r01's standard-cell area and the
macros at a starting utilization of 58%: (0.450 + 2.942) / 0.58 = 5.85 mm2.
At 1.3:1 that core is too narrow for two 683 um macro columns with their
keep-outs, so the script widens it at the same area.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 2166.14 x 2700.96 um, 5.851 mm2, 1.25:1
   * - Die
     - 2205.70 x 2739.04 um, 6.042 mm2 (limit 7 mm2)
   * - Starting utilization
     - 58.0%
   * - Placed utilization (scan, taps, repair)
     - 60.5%

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS
     - TNS
     - Overflow
   * - r02
     - first placement of the whole RTL (earlier drafts of the RTL and
       floorplan)
     - -0.28
     - -0.93
     - not routed
   * - r03
     - fenced lane channels and unit regions
     - -2.13
     - -447.79
     - 302,136
   * - r04
     - scan stitch sort fixed, chains stitched again after the last global
       placement
     - -6.14
     - -893.10
     - 21,484

All slacks are at ss with ideal clocks, estimated wires, scan flops, 5% OCV
and 0.30 ns uncertainty, before timing repair, which the flow runs after the
clock tree.

r03 to r04. The first stitch ordered flops by x across rows, so the chains
zig-zagged over the die. Sorting by row and restitching after the final
global placement cut the chain wire from 4.0 m to 0.2 m and the total wire
from 11.6 m to 6.07 m. Overflow fell from 302,136 to 21,484, but global
routing still stopped (GRT-0116) at the top of the east strip, the middle
channel and the west strip.

r04 worst paths at placement, by cause:

- ``u_regs.gain_frequency`` to ``u_tracker.frequency``: -6.14 ns, 4.8 ns of
  logic and 8.1 ns of buffers over 4.8 mm. Every gain bit fans out from the
  register file into the tracker's shifters. ``gain_phase`` and ``gain_chirp``
  are at about -2 ns.
- Evaluator products in all four lanes: -2.0 to -2.7 ns. Each multiply is fed
  in the same cycle by a broadcast weight register shared by two lanes.
- Solve-buffer read capture in lane 2: -2.49 ns, mostly buffering on the
  macro's ``dout``. 178 of the 361 slew misses left after the tree are on SRAM
  ``dout`` nets.
- Tracker CORDIC stages: -2.23 ns with 6.4 ns of logic.

After the clock tree and repair the estimate closes (setup +0.18 ns, TNS 0,
hold +0.03 ns, 418 hold buffers), but with 1.09 ns of skew on ``clk`` (latency
3.51 to 4.60 ns), so that figure is not a result.

r02 met the 5% target (-0.48 ns) with earlier drafts of the RTL and
floorplan. Its layout was not kept, only its report was read, and it was
not routed, so the cause of the later loss is not separated: the fences
(r03) moved the register file away from the tracker, which r04's worst path
shows.

Next
----

- RTL: a registered copy of the loop gains beside the tracker, and a per-lane
  weight register ahead of each evaluator multiply. Both add one cycle where
  the specification allows it.
- Floorplan: regions for the register file next to the tracker, and a
  channel density check at the east strip's top, where global routing
  overflowed.
- Clock tree: bound the skew before repair.

Not run: clock tree with a skew bound, detailed routing, parasitic
extraction, any whole sign-off run.
