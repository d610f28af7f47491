Wimereux-RSMP design review
===========================

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second set of cases
came later from another reading of the plan. Every finding below was shown
with a failing case. The fix is in *Wimereux-RSMP specification*, and the last
column names the test or run that covers it. Whether that test or run has been
made, and its result, is kept in the README's lists of closed and open items
and in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A landscape core of 2.97 x 2.29 mm stacks four bands of 416.54 um
       macros with five channels of about 125 um. The lane logic (about
       0.9 mm2 after scan, taps, tree and repair) fills them to 89 to 93%,
       against about 68% that routes on met1 to met4.
     - serious
     - Portrait first floorplan, about 2.29 x 2.97 mm with channels of about
       260 um. The floorplan script sizes each channel from its units'
       synthesized area to end below 60% density.
     - Floorplan script's channel density report at placement; global route
       with no overflow
   * - R2
     - The self-loop budget of 8.1 ns ignores scan-flop clock to Q and setup,
       OCV and uncertainty (about 7.5 ns is left), while seven CSD digits make
       an 8-operand tree and prefix adder of about 7.1 ns.
     - serious
     - Budgets restated (7.5 ns self-loop, 7.2 ns general, 6.5 ns design
       target). Each loop is a hand-written carry-save tree and prefix adder,
       placed as one cluster. A miss is reported with its path, and no
       look-ahead form is taken without a change to the specification.
     - Placed and routed timing of both recursions at ss in every lane; the
       model's digit study
   * - R3
     - ``lane_msps`` over a 1,024-cycle window sees 788 or 789 ADC edges and
       reads 79.99 or 80.09 on a lossless run.
     - serious
     - The figure is taken over whole ADC periods, so a lossless run reads
       exactly 80.
     - Workload run's ``FIGURE lane_msps``
   * - R4
     - Tracker latency left out the filter's group delay, and a 4-cycle
       CORDIC resolves only about 8 rotations at ss. Tags written at the
       newest sample's index are late by the group delay.
     - serious
     - Three-tap quadrature filter (one sample of group delay), full-circle
       CORDIC of 14 steps over five sample stages, residual against the
       prediction of the same sample, and a loop advanced once per sample
       with a delay of five samples. Tags are written at their own sample's
       index when the sample is taken.
     - Latency assertion in the tracker (at most 10 core cycles); model's
       tag-accuracy study over a chirped sweep
   * - R5
     - SRAM pins lie on every edge (addr1[8:7] on the 512x32's south edge,
       csb1 on the 256x32's east edge), so a macro flush with the core edge
       has pins reachable only through the die margin.
     - serious
     - No macro within 40 um of the core edge. Read-address registers sit at
       the corners that hold those pins.
     - Layout check in CI (keep-outs, orientation); routing with no open at
       macro pins
   * - R6
     - A gap in the sample stream is joined up silently, so a 4-sample gap
       slips every later tag by a whole fringe cycle, and the unsolved
       samples are solved together with the next sweep.
     - serious
     - Every missing sample time ends the stream with a last
       back-substitution from M' = 0, a sticky ``STREAM_BREAK`` and a restart.
     - Bench case ``breaks`` (valid-low gap, unequal valids, end of sweep,
       ADC reset), checked against the model
   * - R7
     - Resets asserted asynchronously into running domains can leave a
       register half written, make one lane miss a sample, or drop
       ``cfg_ack`` between ``cfg_clk`` edges.
     - serious
     - A reset is asynchronous only in its own domain. The far side of each
       crossing is cleared at its own clock edge through a reset
       synchronizer, and every reset is held at least 320 ns.
     - Bench reset runs (each reset alone, in mid-traffic, at the minimum
       length, in every cycle of a register transfer); crossings check
   * - R8
     - ECO 2 relied on block numbers that the base netlist would not keep, so
       it would have added 36 to 56 tag flops.
     - serious
     - Marked points are dropped at the selector's emit, where the walked
       block number is live. The residual's sample index is compared with
       the scheduler's block start.
     - ECO 2 run: cells added and moved
   * - R9
     - ECO 1 as a 20-bit ripple incrementer takes 10.7 to 12.5 ns at ss.
     - minor
     - Carry-skip increment in groups of four or five bits, about 30 cells a
       lane.
     - ECO 1 run: timing and cells added
   * - R10
     - The knot buffer's margin is 67 cycles, not 78.
     - minor
     - Margin restated. The overrun test is built on the margin found on the
       RTL.
     - Bench overload runs just under and just over the margin
   * - R11
     - 2.97 x 2.29 mm holds 1.00 mm2 of cells at 58%, not 1.05.
     - minor
     - Budget stated as 1.00 mm2 of synthesized cell area.
     - First synthesis; floorplan script's utilization report
   * - R12
     - A general path budget of 8.1 ns misleads other paths by about 1 ns.
     - minor
     - Restated with R2.
     - Placed timing report
   * - R13
     - The cell-count ceiling of 176,000 is twice the planned 88,000.
     - none
     - The ceiling guards against gross error, at twice the size. The planned
       88,000 was an estimate and is corrected: synthesis at ``LANES`` = 4
       gives about 44,800 cells, so the ceiling is locked at 90,000, twice
       that count. The design is neither padded nor cut to the estimate.
     - Synthesis count, 44,806 for the frozen RTL (run r29)

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - A stream of 256 samples ends. The last pass reads the solve buffer
       downward while the restarted counter writes the next stream upward
       from address 0, and they meet near address 110, so about half of the
       old block's points are wrong. The knot and phase buffers have the
       same conflict.
     - serious
     - Every break starts a hold-off of 1,024 ADC cycles on ``adc_clk`` in
       which samples are dropped. The old stream finishes in about 920 core
       cycles with ``out_ready`` high. Under a long output stall the old
       stream's rest is abandoned as an overrun when the new stream starts,
       so no wrong point is output.
     - Bench case ``breaks`` (a one-cycle gap followed by samples that the
       hold-off drops)
   * - S2
     - The overrun test at the selector comes before the evaluators read the
       knots. A stall that lets the selector emit a block's last interval at
       cycle 607 leaves the knot read at 619, after pass k+2 overwrote it at
       613, and a wrong point is output with no flag.
     - serious
     - The selector abandons a block when pass k+2 starts, about 38 cycles
       before that pass first writes the block's half, and its points reach
       the read port within 23 cycles. The test is repeated at the read port
       for every point as a guard, and a point that fails it is dropped in
       every lane.
     - Bench overload run just over the margin (every output point must be in
       the model's sequence, in order)
   * - S3
     - After an overrun the next grid point lies before the block where the
       selector resumes, so about 158 points come out with a negative
       fraction, or 158 cycles are lost skipping them one by one and the
       selector keeps overrunning.
     - serious
     - On resuming, the grid phase moves forward in power-of-two multiples of
       ``GRID_STEP`` onto the first grid point at or after the block's first
       phase, without emitting. The stream start rule is the lock sample's
       phase.
     - Bench overload run just over the margin (ordered-subsequence check)
   * - S4
     - A restarted tracker at zero frequency cannot acquire a 10 MHz fringe
       through a delay of several samples, and no status bit shows it.
     - serious
     - The loop is seeded from full-circle CORDIC angles (phase, and
       frequency from eight differences) before it closes. No point is
       emitted before lock, and ``STATUS.LOCKED`` shows it.
     - Model pull-in study at 5 to 30 MHz; every bench case that streams
   * - S5
     - An ADC reset comes with the FIFO empty, just after a stream has ended.
       A write pointer cleared asynchronously by that reset differs from the
       read pointer, so the core reads stale words as new samples before the
       far-side clear reaches the read side, and a stream of old samples
       overwrites the buffers that the ended stream still reads.
     - serious
     - An ADC reset clears only the write side's state and starts a
       hold-off. The FIFO's pointers and contents are cleared by the core
       reset alone, so every word written before the reset still reaches the
       core, followed by the reset's own break word.
     - Bench case ``adc_reset`` in the ``breaks`` run: eight streams, each
       ended by valids low and followed by an ADC reset that falls 2 to
       47.5 ns later, so that the resets land in every core cycle of the
       break word's pointer transfer (the run checks that resets fall 1, 2,
       3 and 4 clk edges after a stream end). Every point is compared with
       the model, and ``STATUS`` must show ``STREAM_BREAK`` alone
   * - S6
     - A 20 MHz full-scale tone sampled off its peaks overshoots between two
       equal full-scale codes to about 2,815 codes, beyond the 12-bit range,
       and an output held to the ADC's range clips it.
     - serious
     - The output is Q14.2, saturated to 16 bits, so it spans four times the
       ADC's range and the overshoot (11,259 in Q14.2) is kept exactly. The
       largest output that 12-bit samples can reach is 12,688, so the
       saturation is never reached.
     - Bench case ``saturate``: its second stream is the tone on every lane.
       The case generator checks that the model's points peak at the
       overshoot and that none is clipped, and the bench compares every
       point

Review of the ECO 3 resume rule
-------------------------------

The new resume rule of *Wimereux-RSMP specification*, section "ECO 3
revision", was reviewed before the RTL was settled, from the specification
and the change alone, by working concrete stalls through it with a cycle
model built from the specification's own figures. The rule was then changed
for V4 and the text for the rest. Cases that the review confirmed are listed
too, with the run that covers them.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - Stalls of 250 and 270 cycles at the workload's grid, at 56 start
       points in a block: two blocks lose points (54 to 57 points), the
       count rises by 2, and every damaged block's pass ends within 256
       cycles of ``out_ready`` returning.
     - confirmed
     -
     - ``stall_long`` (the 270-cycle stall, exact lost blocks and points
       against the model)
   * - V2
     - A stall of 300 to 1,200 cycles whose output returns 40 to 75 cycles
       after an abandon: the resume point was taken at the abandon, its lag
       has grown past what can be finished, and the walk loses one more
       block (three blocks at 300 cycles, up to six at 1,200).
     - fault
     - Not changed. The walk cannot know when output returns, and the bound
       of 582 cycles holds. Taking the resume point again at the first
       credit needs a flop and a second compare. The specification states
       the limit and its figures.
     - ``stall_recover`` (1,200-cycle stall: every block after the bound
       exact, count equal to the blocks that lost points); the extra block
       is listed open
   * - V3
     - A second stall soon after an overrun: the FIFO stays nearly full for
       thousands of cycles, so a second stall of 60 cycles one block period
       later costs another block.
     - ambiguity
     - The survivable stall of 243 to 257 cycles is stated from an empty
       FIFO (*Overload* and *ECO 3 revision*).
     - ``stall_recover`` (two 270-cycle stalls one block period apart)
   * - V4
     - A phase-buffer stop at offsets 168 to 180 resumes at offset 1 to 13
       of the next block, whose start lies at a lag of 453 to 465 and
       could be walked whole, and counts that block.
     - fault
     - Fixed: the trail rule applies only where its resume point is at
       offset 16 or more, else the walk resumes at the next block's start.
     - ``stall_long`` (``overload`` case's second abandons fall in this
       window and must cost no more block)
   * - V5
     - On a coarse grid (0.5 points an interval) the resume at offset 30
       gives up points that the base's block-start resume keeps (21 against
       7 points for the same 700-cycle stall).
     - fault
     - Not changed: the rule is for the workload's density, where the base
       never recovers. The cost is stated in the specification.
     - No run; listed open
   * - V6
     - On a very sparse grid a cut part of a block may hold no point, and
       ``OVERRUN_COUNT`` still counts the block.
     - fault
     - Not changed (it would need the realignment split at the block's first
       phase). The specification states where the count is exact.
     - No run; listed open
   * - V7
     - The base's realignment of G wraps once ``GRID_STEP`` << 15 reaches
       2^31, so a step of one cycle or more that is not a power of two
       realigns off the grid.
     - fault
     - Inherited from the base, whose rule ``eco3`` and ``eco4`` keep; the
       workload's step is far below it. Fixed in ``eco6`` and ``eco7``: a
       shifted step of 2^31 or more is not tried (*ECO 6 and ECO 7
       revisions*).
     - ``coarse`` in the SRAM access bench of ``eco6`` and ``eco7``
   * - V8
     - The resume count could read as firing at every stream start, whose
       walk starts at the lock sample's offset.
     - ambiguity
     - Stated: only a resume of the trail rule counts, never the start at
       the lock sample.
     - Every unstalled run checks ``OVERRUN_COUNT`` of 0
   * - V9
     - "Not counted again" needs a memory of the counted block, and the
       count's time was given two ways.
     - ambiguity
     - Stated: the selector's existing key of the last counted block, one
       time (the marker slot at the resume), and markers need no credit.
     - ``stall_long`` and ``stall_recover`` (exact count)
   * - V10
     - Blocks blanked by ECO 2 and "loses points".
     - ambiguity
     - Stated: the count does not depend on blanking, as in ``eco2``.
     - No run
   * - V11
     - A stall across a stream end that holds the walk in block K-2.
     - confirmed
     -
     - ``stall_short`` (560-cycle stall across a stream end, nothing lost)
   * - V12
     - The last pass and the read port at a stream end.
     - ambiguity
     - Base behaviour: the last pass waits for ``half_busy``, which counts
       every slot up to the read-port test (*Wimereux-RSMP testbench*,
       section "Read-port guard").
     - ``stall_short``
   * - V13
     - A new stream's first sample while the old stream is still walked:
       the resume rule seemed to apply and would point into the new stream.
     - fault (text)
     - Stated: a stream start ends the old stream as in the base, without
       a resume, and counts its rest as one block.
     - ``eco4``'s SRAM access bench, ``+test=recovery``: a stall of 1,800
       cycles past the second stream's first sample, ``OVERRUN_COUNT`` 1
       (no run on ``eco3`` itself)
   * - V14
     - A core reset during the realignment after an abandon.
     - confirmed
     -
     - ``eco4``'s SRAM access bench, ``+test=recovery``: a core reset in
       the model's realignment window, then a case compared in full
   * - V15
     - ``out_ready`` toggling every cycle for ten block periods: every
       block loses points, each is counted once, and nothing is lost after.
     - confirmed
     -
     - ``eco4``'s SRAM access bench, ``+test=recovery``: 2,911 cycles of
       half rate, blocks 7 to 16 lost and counted 10
   * - V16
     - The resume offset is 29 or 30 depending on how samples fall against
       the core clock.
     - ambiguity
     - Stated. The bench runs at one clock phase, so the model's expected
       loss is for that phase.
     - ``stall_long``
   * - V17
     - A phase that falls back by a grid step within the skipped intervals
       would realign G below the unstalled grid.
     - ambiguity
     - Stated as a limit, shared with the base at a block's start.
     - No run
   * - V18
     - The table of losses against stall length was missing.
     - fault (text)
     - Filled in from the model's study.
     - Model study (*Wimereux-RSMP reference model*)
   * - V19
     - The Overload section's margins (60 samples, 67 cycles) differ from
       the ECO 3 table's (49 samples to the stop, 34 cycles to the abandon).
     - ambiguity
     - The ECO 3 section gives the figures that set the survivable stall;
       the cell count of the ECO is given from its layout.
     - Text
   * - V20
     - The old stream's last back-substitution pass is still running when
       the next stream's first sample arrives. This happens when output
       returns 94 to 256 cycles before that sample after a stall that held
       the walk in the block before last (first stream of 1,500 samples,
       stalls of 1,386 to 1,548 cycles), and with ``out_ready`` high on a
       grid that overloads the selector (1,396 samples, ``GRID_STEP`` of
       1,125 to 1,155). The pass's last knot write then counts as the new
       stream's block 0, so the selector walks block 0 before its pass has
       run, reads stale knots and reads phase tags before they are written
       (one address is written and read in the same cycle). Every later
       point of the new stream is wrong: 1,015 of 2,105 points in the
       trial run. Base, ``eco2`` and ``eco3`` do the same, and ``eco1``
       keeps the base's scheduler and selector.
     - serious
     - Fixed in ``eco4`` and ``eco5``, and so in ``eco6`` and ``eco7``: a
       pass still outstanding at a new stream's first sample counts toward
       no block of the new stream (two flops, *Pass at a stream's start*).
       Base, ``eco1``, ``eco2`` and ``eco3`` keep the fault (record *r54:
       release 1.1*, section "Cause of review item V20"), and are no longer
       offered for integration.
     - ``restart`` (stalls of 1,386, 1,467 and 1,548 cycles) and ``dense``
       in the SRAM access bench of ``eco4`` and ``eco5``, and ``dense`` in
       their main bench. All fail on the released scheduler and pass with
       the fix (record *r55: ECO 4 and ECO 5*)

Review of the stream-start change
---------------------------------

The change of *Wimereux-RSMP specification*, sections "Pass at a stream's
start", "Buffer reads and writes" and "ECO 4 and ECO 5 revisions", was
reviewed before the RTL was settled, from the specification and the changed
block scheduler alone. The cases were run cycle by cycle on the scheduler
with a stand-in for the selector, before and after the change: the old last
knot written one cycle before, in and after the cycle of the first sample;
the old last pass ready to start in those cycles; a core reset at three
points of the outstanding pass; new streams of 1, 2, 3, 100 and 300
samples; two streams back to back; and 34 old stream lengths on the dense
grid. None showed a fault in the scheduler. The change reviewed still gated
the last pass's start with the first sample. The gate was then taken out,
since the count of earlier passes already covers a pass that starts in that
cycle and the gate made the ECO rebuild the whole pass engine (176 cells
against 39). W6 covers that step.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - W1
     - The text limited a same-cycle write and read of the solve buffer to
       the old pass's lowest addresses. The pass's addresses wrap at 512, so
       it can happen at any step: address 81 at offset 145 of 253 for a
       stream of 702 samples.
     - minor
     - Text: any step can meet a new write, and the read feeds only knots
       of the abandoned stream.
     - Text
   * - W2
     - The first condition read as a stream that ends 100 to 260 cycles
       before the next first sample, which the hold-off rules out. The
       window belongs to the end of the stall, and its width is the last
       pass's length plus about 7 cycles.
     - minor
     - Text gives the window as L + 7 cycles with the test case's figures.
     - ``restart`` at the window's edges and middle
   * - W3
     - "A pass takes a knot buffer half only once the selector has left it"
       holds only for the last pass. A normal pass never looks at
       ``half_busy``.
     - minor
     - Text: a normal pass k+2 writes about 38 cycles after the abandon of
       block k.
     - Text
   * - W4
     - "With no pass outstanding the revisions give the points of their
       start" fails where the last pass becomes ready in the cycle of the
       first sample. The base starts it and counts its knot in the new
       stream.
     - minor
     - Text names that cycle too.
     - Text
   * - W5
     - In the base, a new stream without a normal pass never sets
       ``final_done`` once the old knot has been counted, so it gives no
       point, rather than coming out early.
     - minor
     - Text in "Pass at a stream's start".
     - Text
   * - W6
     - Without the gate, a last pass ready in the cycle of the first sample
       starts, is counted in ``earlier_passes``, leaves ``half_written`` at
       its old block until the new stream first writes that half, and
       delays a short new stream's last pass by up to one pass.
     - minor
     - Specification states it. No point changes, because the new stream
       reads a half only after its own pass has written it.
     - ``restart`` with a stall of 1,548 cycles, in which the last pass
       starts in the first sample's cycle

Selector and status faults
--------------------------

The base and ``eco4`` were simulated against the specification's bit-exact
arithmetic with every point compared, on cases chosen at the selector's
edges: stalls that end at a block's first interval, sparse grids, coarse
steps after an overrun, and ``STATUS`` reads at a stream's first sample. The
rows below are the faults found, besides V7 and V20 above. Every revision up
to ``eco5`` has them, and ``eco6`` and ``eco7`` fix them.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V21
     - A stall holds the walk at a block's first interval, whose left knot
       waits in the lanes' spare register, while the next block's pass ends.
       The spare read then loads the next block's first knot over it, and
       the interval's first point is no point of the stream (one stream of
       1,500 samples at 0.15 to 0.16 cycles a sample, about 1.2 points an
       interval, stalls of 1,415 to 1,505 cycles ending 1,000 to 1,090
       cycles after the break word's edge; record *r56: eco6 and eco7*).
     - serious
     - The spare register is not loaded while the walk owes its knot.
     - ``block_stall`` in the SRAM access bench of ``eco6`` and ``eco7``
   * - V22
     - On a grid of 0.35 to 0.65 points an interval with ``out_ready`` high,
       each empty interval after one with a point costs a second cycle, so a
       block's walk takes longer than the 291 cycles between passes and
       block ends are lost (points 282 to 294 of the 0.35 case on ``eco4``;
       record *r56: eco6 and eco7*).
     - serious
     - An empty interval walked with the next knot already in the pair
       reads the knot after it in the same cycle. The spare read moves to
       slots in which the pair holds both knots (V21).
     - ``sparse`` in the SRAM access bench of ``eco6`` and ``eco7``
   * - V23
     - A ``STATUS`` read whose core access falls in the cycle after a new
       stream's first sample word reaches the core shows the previous
       stream's ``LOCKED`` (0x302 for 0x202).
     - minor
     - ``LOCKED`` is gated off in that cycle.
     - ``locked`` in the SRAM access bench of ``eco6`` and ``eco7``
