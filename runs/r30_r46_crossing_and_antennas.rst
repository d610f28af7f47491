r30 to r46: the first channel's crossing and the SRAM input antennas
=====================================================================

These runs take the two layout misses that r29 left: 221 tracks of global
route overflow and one antenna failure at sign-off. Each run is a build from
the floorplan to global and detailed routing on eight threads (about four
minutes), judged at global route, except r32 and r33, which ran on four
threads and so are not comparable with the rest. The RTL is f70c770
throughout.

Overflow at the first channel's crossing
----------------------------------------

r29 reached detailed routing with 221 tracks over on 181 gcell edges, 170 of
them at (850 to 950, 2050 to 2220) um, where the channel between lanes 0 and
1 crosses the middle gap. Nearly all were horizontal, on met1 (127) and met3
(57). The same crossing in the channel between lanes 2 and 3, which holds the
same units, had none.

::

    [INFO GRT-9010] 210 gcell edges exceed the adjusted capacity by 221 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (855.6, 2056.2) (883.2, 2083.8) um: 100% of what detailed routing can fill

The wires through the window were counted by the units that their chains of
repair buffers join. Lane 0's evaluator (3,800 um) and lane 1's
back-substitution (1,600 um) matched their twins at the lower crossing
(4,300 and 1,300 um). What only the upper crossing carried was the register
file: 2,500 um of its own nets and 1,100 um from it to the selector. The
register file was left free of any region. Its port sat on the north edge
above the middle gap, so the placer pulled it down between the port and the
slab, into the first channel and onto the crossing.

- r30 and r31: the lane evaluators were first held east of the middle gap
  (r30, 199 tracks) and east of the knot buffer's edge (r31, 164). The hot
  spot followed the evaluator's west end, and in r31 the evaluator was
  packed to 67%.
- r32 and r33: back-substitution strips at 45% in place of 60% gave 444 and
  368 tracks on four threads, with the crossing still the worst place.
- r34: the register file in the slab with the selector, and the scheduler
  with the tracker (370). The crossing now carried the port's own wires,
  which climbed the middle gap to the slab.
- r35 and r36: the register file in a strip at the slab's east end (330) and
  in its north-east corner (564). The crossing was clean, but the register
  file made a hot spot of its own where the port's wires ran east along the
  middle channel to reach it.
- r37: the register file in the north channel under its port (133). Its
  outputs crossed the first channel at the middle gap again.
- r38: the register file in the free part of the east column between the
  phase buffer and the upper FIFO, and the configuration port moved on the
  north edge from 45% to 73.6% of the width, above the east gap. Port wires
  and register outputs then climb the east gap, and the crossing is clean
  (80 tracks).
- r39: r38 with the evaluators spread over the whole channel again (191).
- r40: r38 with each evaluator as wide as its area needs at the channel
  density after growth (60%), measured west from the knot buffer's east end
  (51 tracks), the best of these runs.
- r41: r40 with the middle channel's back-substitution as deep as in the
  other channels, which gives lane 1's evaluator 11 um more (59).

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow (tracks)
     - Edges
     - Worst place
   * - r29
     - 221
     - 210
     - first channel at the middle gap
   * - r30
     - 199
     - 189
     - same, at the evaluator's west end
   * - r31
     - 164
     - 160
     - evaluator's west end, 950 to 1000 um
   * - r34
     - 370
     - 327
     - first channel at the middle gap
   * - r35
     - 330
     - 286
     - slab's east end and the east gap
   * - r36
     - 564
     - 471
     - register file in the slab's corner
   * - r37
     - 133
     - 130
     - first channel at the middle gap
   * - r38
     - 80
     - 79
     - under lane 1's knot buffer
   * - r40
     - 51
     - 51
     - under lane 1's knot buffer, at its read port

``r29_congestion.png`` and ``r40_congestion.png`` show the overflowing gcell
edges of the last global route over the macros, orange for horizontal and
purple for vertical. Both were drawn by ``scripts/congestion_picture.py``
(``make congestion-picture``) from that run's congestion report.

What is left in r40 lies at the pins of the knot buffers' read ports and at
the corners of the first channel, up to five tracks an edge, all of them with
free tracks in detailed routing, which ended with no violation. The placed
timing of r40 (``make timing``) is -0.10 ns worst and -0.66 ns total at ss,
against -0.22 and -0.78 ns in r29, and 0.06 ns of hold.

The overflow is not zero. r40 is the best of these runs, and the remaining
tracks are spread over the SRAM pin edges rather than at one cause. r40 was
not kept, for the clock spread below.

SRAM input antennas
-------------------

Sign-off's antenna check failed net2024, from a repair buffer into lane 2's
knot buffer pin ``addr1[1]`` and an inverter, while the router's check passed
it. Both read one met4 piece of the net, 174.8 um long, which joins the net's
met3 trunk at one end and the inverter's branch at the other, and whose
side area is 281 um2. OpenROAD's check counts it once for each gate:

::

    Pin: g_lane\[2\].u_lane.u_knot_buffer.u_macro/addr1[1]
      Layer: met4  Partial area ratio: 4688.67  Required ratio: 400.00 (Side area) (VIOLATED)
    Pin: rebuffer9818/A
      Layer: met4  Partial area ratio:  505.80  Required ratio: 3134.60 (Side area)

For the inverter it divides by the gate area of both pins (0.556 um2) and
allows for the driver's diffusion. For the SRAM pin it divides by that pin's
0.06 um2 alone and allows no diffusion, although the same met3 and met2 join
the driver to both. Of the 623 SRAM input pins, 215 sit on nets that also
feed a cell. On a net into SRAM pins alone the check allows for the diffusion
(a required ratio of 2,778 to 4,026).

The flow now judges every net into an SRAM input by OpenROAD's own check after
detailed routing (``flow/macro_antennas.tcl``): the routed layout is written
as DEF, OpenROAD checks it, and each SRAM pin that fails gets a buffer of its
own beside the pin, so that the pin's net is a short stub. The changed nets
are routed again and the check is repeated, at most three times; a cell pin
that fails, or an SRAM pin still failing, stops the flow.

On r29's routed database the stage found net2024, placed ``buf_2`` 6.9 um
from its legal site at the pin, and the check after one round found no
violation. On r40 the check found none, so nothing was added.

Sign-off on r40
---------------

``signoff run signoff/rsmp.toml --only slack,electrical,antenna,routing,placement``
on r40 (commit 1cd3ecb's layout files):

::

    PASS  placement    4 of 4 items passed, 87 s
    FAIL  antenna      1 of 2 items passed, 177 s
            fail pending/nets: nothing fails under the pending row rsmp:antenna:nets: remove the row
    PASS  electrical   19 of 19 items passed, 180 s
    PASS  slack        45 of 45 items passed, 181 s
    PASS  routing      5 of 5 items passed, 521 s
    figures: ... setup_slack_ns=0.22128 hold_slack_ns=0.12904

The only antenna failure is the pending row itself, which was removed. Setup
slack fell from 0.551 ns (r29) to 0.221 ns, on the tracker's first CORDIC
stage (``y_stage0`` to ``x_stage1``). At placement r40's worst paths are the
selector's weights (``u_weights.t3``) and the register file's point count, at
-0.10 ns, and repair after the tree closes them. The tracker's stage was not
compared path by path with r29.

The project's target check on r40 then failed on the clock tree::

    FAIL clk skew 0.321 ns at slow, the spread of latency over its clock pins
         (worst setup pair 1.493 ns, clock gate enables included); limit 0.30 ns

r29 had 0.286 ns. The earliest pins of r40 sit near the ``clk`` pin at the
south edge (lane 3's and lane 2's forward elimination), the latest in the
compacted evaluators of lanes 0 and 1 (4.00 to 4.05 ns). The tree builder
estimated its own spread at 105 ps. The placement estimate of the tree gave
0.15 ns, and extraction moved the pins by 0 to -0.34 ns, most near the root.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree settings, on r40's placement
     - clk spread at ss (flops and SRAM pins)
   * - r40
     - as before
     - 0.321 ns
   * - r42
     - ``-balance_levels``
     - 0.321 ns (the tree builder reports that it changes nothing)
   * - r43
     - the router's skew limit of 0.25 ns
     - 0.325 ns, the same tree
   * - r44
     - sink clusters of 24 within 60 um
     - 0.49 ns
   * - r45
     - estimates from the kit's max extraction rules before the tree
     - 0.314 ns (0.295 ns over the flops alone), insertion 0.7 ns shorter

None met 0.30 ns with the SRAM clock pins, whose earliest two (lane 2) sit
20 ps before the earliest flop in r45. r46 is r29's floorplan rebuilt with
the antenna stage, which is the layout that is kept. The crossing's overflow
stays open with r40's fix known, and the clock spread of that floorplan is
the next thing to close.

Sign-off on r46
---------------

``signoff run signoff/rsmp.toml --record --only bench,size,placement,slack,power,routing,constrained,exceptions,parasitics``
on r46 (commit 702467a):

::

    PASS  bench        17 of 17 items passed, 68 s
    PASS  placement    4 of 4 items passed, 112 s
    PASS  slack        45 of 45 items passed, 237 s
    PASS  power        5 of 5 items passed, 412 s
    PASS  routing      5 of 5 items passed, 596 s
    figures: ... power_mw=220.01 period_ns=9.62 setup_slack_ns=0.55118 hold_slack_ns=0.11068

The whole release run of r46 was started and stopped before it reported, so
DRC, LVS, IR drop, clocks, antenna and equivalence were not judged by
sign-off on r46. The project's early, scan flush and target checks passed on
r46 (clk spread 0.286 ns at ss).
