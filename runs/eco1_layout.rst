ECO layout: eco1 and eco2 on the r29 and r46 bases
==================================================

Both functional ECOs are scripts on the routed database (``make eco-layout
ECO=eco1``, then ``ECO=eco2``). eco1 starts from the base final DEF of run
r29, eco2 from eco1's final DEF. Each run synthesizes the patched copy,
compares every register, macro pin and output of the new netlist with the
start by random simulation, copies the fan-in cones of what changed into the
start, sweeps the gates that lost their last load, legalizes only the new
cells, reroutes the touched nets, repairs timing on extracted parasitics and
writes DEF, GDS and ``eco_report.txt``. A run takes two and a half to three
minutes on four threads.

The runs below were first made on r29's base. They were made again on r46,
the kept base, which differs from r29 by one antenna buffer on an SRAM
address net that neither ECO touches. Both revisions gave the same patch,
the same cell and net counts and the same slack lines on r46 as on r29
(section "On the r46 base").

Cause and fix
-------------

- First eco1 run: the cone copied from synthesis took 184 cells and 16
  inverters for 20 bits of rounding in four lanes, plus 8 flops, and repair
  added 39 buffers, 247 cells against the goal of 150. Synthesis builds the
  carry-skip increment as 46 cells a lane and uses no half adder, because it
  counts area and a half adder is no smaller than an XOR and a NAND.

  A structural netlist of the patched RTL (Yosys, techmap without
  optimisation) now gives a second source for each register word's cone.
  Every word is built four ways: from synthesis as copied, mapped again for
  the fewest cells, or synthesized again for speed, and from the structure
  mapped again. Mapping uses a two-input graph, half adders for a sum and a
  carry of the same two signals, and cuts of up to five inputs against the
  library. Each way is checked against the copies by simulation. The fewest
  cells win among the ways within 6.5 ns by the cells' own delays, and the
  fastest wins where none fits. The rounding takes 29 cells a lane from the
  structure, as the RTL's groups of four bits do with half adders.

- The flops ``m_term[1:0]`` of every lane are new. The base layout had swept
  them, because nothing read them before the half-even decision, which reads
  ``m_term[2:0]``. Their next-state logic costs three cells a lane.

- The 20 sum outputs of each lane drive the knot word flops 100 to 200 um
  away. At the smallest drive, repair gave each of them a buffer (38 in
  all). New cells whose first placement spans more than 60 um now take the
  next drive, over 120 um the one after and over 400 um the largest, and a
  start cell of a small drive on a net that the patch changed does the same
  from 120 um on. eco1's repair then adds 2 buffers.

- eco2, first runs: the blanking flags' cone, copied from synthesis, holds a
  ripple of six full adders for the block compare. Setup missed by 3.35 ns
  at slow after repair on ``u_block_sched.blanked_blocks[3]``, and repair
  with ``-remap`` gained nothing (the four ends were set apart as far
  behind, RSZ-9934). The cone synthesized again for speed takes 78 cells
  against 63, and setup now closes after repair.

- eco2: sign-off's equivalence check failed on ``u_knot_select.in_flight[8:6]``.
  Their next state reads the new block flags only under a compare of wide
  words that the random values never met, so the patch had left them as
  they were. A sink whose cone reads a flop new to the revision now counts
  as changed. The same run failed the clock pin slew at tt (287 ps against
  150) on ``u_regs.status_mode_hop``, placed 400 um from its leaf buffer. A
  new flop is now placed beside the nearest flop of its leaf.

- eco2: repair added 66 buffers on the new nets, which cross from the
  tracker to the scheduler, selector and register port. With the start
  cells' larger drive it adds 30.

Report lines
------------

From the flow's slack lines (``build/ecoN/eco_layout.txt``)::

    eco1  start     slow setup   0.497 ns  tns    0.000 ns  hold   0.365 ns
    eco1  patch: 136 cells added, 46 removed, 84 pins rewired
    eco1  final     slow setup   0.313 ns  tns    0.000 ns  hold   0.368 ns
    eco2  patch: 119 cells added, 23 removed, 14 pins rewired
    eco2  patched   slow setup  -4.192 ns  tns   -7.694 ns  hold   0.214 ns
    eco2  repaired  slow setup   0.265 ns  tns    0.000 ns  hold   0.367 ns

From sign-off (``--only frozen,equiv,timing,routing,antenna,placement``),
the same lines for both revisions but the note::

    PASS  equiv        6 of 6 items passed
    OPEN  antenna      0 of 1 items passed
    PASS  slack        45 of 45 items passed
    PASS  frozen       5 of 5 items passed
            note: clock_tree: frozen.except allows 8 changes     (eco2: 5)
    PASS  clocks       22 of 22 items passed
    PASS  routing      5 of 5 items passed

The open antenna item is the base's SRAM address net ``net2024``, listed in
``signoff/pending`` since r29 and not touched by either ECO.

Figures
-------

Sign-off figures of the last runs; slack is the worse of both modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco1
     - eco2
   * - Cells added (goal 150)
     - 138
     - 149
   * - Cells removed
     - 46
     - 23
   * - Cells resized
     - 0
     - 62
   * - Cells moved (goal 1,000)
     - 0
     - 37
   * - Nets rerouted
     - 450
     - 613
   * - Setup at ss, tt, ff (ns)
     - +0.463, +2.600, +3.337
     - +0.442, +2.598, +3.336
   * - Hold at ss, tt, ff (ns)
     - +0.246, +0.149, +0.111
     - +0.248, +0.151, +0.107
   * - Sign-off groups passed (of 13; the open one is ``antenna``)
     - 12
     - 12
   * - Macros and grid against the start (``make eco-frozen``)
     - 11 macros in place, VDD and VSS wiring unchanged
     - the same
   * - Scan shift through 16 chains (``make eco-scan-flush``)
     - 16 passed, 8,998 flops
     - 16 passed, 9,003 flops
   * - Reset X check (``make eco-reset-xcheck``)
     - pass
     - pass
   * - Equivalence of the routed netlist with the patched RTL
       (``make eco-equivalence``)
     - equivalent, 74 s; the damaged copy caught
     - equivalent, 86 s; the damaged copy caught

On the r46 base
---------------

``make signoff`` on a clean clone of ``394b502`` ran both ECO layouts on
r46 and judged each by its whole sign-off under the release bars (record
*r46: whole sign-off under the release bars*, section "ECO revisions"). The
patch and slack lines equal those of the r29 base above. Sign-off's
``frozen`` figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - eco1
     - eco2
   * - Cells added (goal 150)
     - 138
     - 149
   * - Cells removed, resized
     - 46, 0
     - 23, 62
   * - Cells moved (goal 1,000)
     - 0
     - 37
   * - Nets rerouted
     - 450
     - 613
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS

What failed or was not run
--------------------------

- On the r29 base neither revision had a whole sign-off; on r46 both had
  (section "On the r46 base").
- eco2 adds 149 cells against the goal of 150. Its repair buffers (30) sit on
  nets that cross the die, and a rebuilt base can move them either way.
- Early eco1 runs from one patch gave 143 and 144 cells added, so the router
  did not give the same wires every time. The last two runs of each revision
  gave the same figures.
- Which sinks changed is decided by random simulation, with the rule that a
  cone reading a new flop has changed. A change that only wide compares of
  old signals reach would be missed there and left to the equivalence
  checks, as ``in_flight[8:6]`` was.
