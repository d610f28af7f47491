Wimereux-RSMP testbench
=======================

The testbench ``rsmp_tb`` drives ``rsmp`` through its ports alone and checks
what the ports show against the reference model's cases and against the
rules of *Wimereux-RSMP interface*. It is self-checking: a run ends with
``BENCH PASS``, or with ``BENCH FAIL`` after the first error. Sign-off builds
it in Verilator and runs it on the RTL and on both netlists.

Structure
---------

Every bench of the design shares one package and one driver, so the port
list, the clocks, the register handshake, the stimulus player and the case
reader exist once.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/rsmp_tb_pkg.sv``
     - sizes, clock periods, the minimum reset, the stimulus word layout,
       the register map, and the ``fail`` and ``pass`` reports
   * - ``tb/rsmp_tb_clock.sv``
     - one clock generator, started with its period and first edge
   * - ``tb/rsmp_tb_driver.sv``
     - the port signals, the design as ``dut``, the three clocks, the
       resets, the ADC lanes and stimulus player, register access and the
       case files
   * - ``tb/rsmp_tb.sv``
     - the main bench and its twelve runs
   * - ``tb/rsmp_gating_tb.sv``, ``tb/rsmp_gating_pkg.sv``,
       ``tb/rsmp_gating_probe.sv``
     - the white-box bench of the release flops and clock gates, with the
       probes that it binds to them
   * - ``tb/rsmp_reset_tb.sv``
     - the bench of the four-state reset check
   * - ``tb/scan/rsmp_scan_tb.sv``
     - the bench of the scan shift check, on the routed netlist

The driver plays a case's stimulus one word per ``adc_clk`` cycle, 2 ns after
the edge that opens the cycle. A word flagged as ADC reset has
``adc_rst_n`` low at its edge. The reset falls 10 ns after the edge before
the first flagged word (2 ns where that word is marked early) and rises 5 ns
after the last flagged edge, so 26 flagged words make the minimum reset of
320 ns.

A run starts from whatever state the simulator gives (one run asks for a
random one). Every reset gets a real falling edge at 0.2 ns. The simulator
clears an asynchronous reset only at its edge or at a clock edge, and a
release flop that starts low gives its unit no edge, so the clock gates are
held open (``scan_en`` high) for the first four ``clk`` edges of that reset.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``+test=workload``
     - ``workload`` in full, and the figures ``lane_msps`` and
       ``points_per_cycle``
   * - ``+test=breaks``
     - ``breaks`` (the four stream ends), then ``adc_reset``: an ADC reset
       after each of eight stream ends, placed in every core cycle of the
       break word's pointer transfer
   * - ``+test=short``
     - streams of 1 to 700 samples
   * - ``+test=wrap``
     - backward tags, the tag wrap and non-increasing intervals
   * - ``+test=gains``
     - ``LOOP_GAIN`` and ``GRID_STEP`` written before the stream
   * - ``+test=saturate``
     - the largest outputs, full-scale steps and the overshoot of a 20 MHz
       full-scale tone
   * - ``+test=stall_short``
     - ``workload`` with a stall of 240 cycles after 1,500 points, then
       ``gains`` with a stall of 560 cycles from 230 ``adc_clk`` cycles
       before its last sample; nothing may be lost in either
   * - ``+test=stall_long``
     - ``workload`` with a stall of 270 cycles: lost blocks, the points as
       an ordered subsequence, ``OVERRUN`` and ``OVERRUN_COUNT``. Then
       ``overload`` with stalls of 2,500 cycles after 30 and 1,150 points,
       which abandon blocks 8 and 9, and then 41 and 42
   * - ``+test=backpressure``
     - ``breaks`` and ``workload`` with ``out_ready`` in random bursts
   * - ``+test=registers``
     - reset values, read and write patterns, read-only and unmapped
       addresses, the sticky bits and their clearing, the hold-off
   * - ``+test=resets``
     - the power-up order, each reset in every ``cfg_clk`` cycle of a
       register transfer, resets in traffic, and resets with ``clk``
       stopped in scan mode
   * - ``+test=resets +seed=7``, random start
     - the same from a random start state, at other clock phases

In every run the bench checks that ``out_valid`` and ``out_data`` change
only at ``clk`` edges and hold while ``out_ready`` is low, that
``out_valid`` is low in reset, that ``cfg_ack`` and ``cfg_rdata`` keep the
handshake, and that every point matches the model's case exactly (as an
ordered subsequence where a stall loses blocks, and up to the reset where a
reset in traffic cuts a stream short). After each case ``STATUS``,
``OVERRUN_COUNT`` and ``POINT_COUNT`` must hold the model's values, or after
a stall that loses blocks or a reset the values that these imply. Where
points are lost, the bench finds the block of each missing point from the
case's trace (the interval over 224, the last pass's block beyond its
start), and ``OVERRUN_COUNT`` must be at least the number of blocks that
lost points. In ``overload`` every abandon cuts a block short, so the count
must be exactly that number.

The stall across a stream end holds the selector in the block before last
while the last normal pass ends. The last pass must then wait until the
selector leaves that block's half.

At the workload's density the walk never catches up after an abandon: it
resumes at the start of block k+1 as pass k+2 starts, and pass k+3 starts
before it has walked the 224 intervals of that block. The 270-cycle stall
of ``stall_long`` therefore abandons every block from 6 to 31 and costs
each of them its last points. On the coarse grid of ``overload`` the walk
catches up after two blocks, so each of its two stalls costs two blocks and
nothing in between is lost. The ADC resets of ``adc_reset`` fall 2
to 47.5 ns after the edge with valids low, never more than 8 ns apart, and
the run checks that resets fall 1, 2, 3 and 4 ``clk`` edges after a stream
end.

Mutation check
--------------

Sign-off draws 30 mutants over all modules and 20 more in control logic.
At a release only the main bench counts. We measured with sign-off's
``design``, ``bench`` and ``mutants`` checks, whose note gives the count of
the main bench alone. The release option itself refuses a partial run.

.. list-table::
   :header-rows: 1

   * - Commit
     - All, main bench
     - All, with the white-box bench
     - Control, main bench
     - Control, with the white-box bench
   * - ``2007679`` (before)
     - 25 of 30
     - 28 of 30
     - 16 of 20
     - 16 of 20
   * - ``4a5155a`` (after)
     - 25 of 30
     - 28 of 30
     - 17 of 20
     - 17 of 20
   * - ``eb163f3`` (with the review's tests)
     - 25 of 30
     - 28 of 30
     - 17 of 20
     - 17 of 20
   * - ``447bf5f`` (``overload`` in ``stall_long``)
     - 26 of 30
     - 29 of 30
     - 17 of 20
     - 17 of 20

The bars are 26 of 30 and 14 of 20. The stall across a stream end catches
control mutant 91, which stops the selector from counting its own walk as a
use of a knot-buffer half.

The two stalls of ``overload`` catch mutant 23, bit 5 of the selector's slot
block stuck at 1. Besides the read-port test, which cannot fire (below),
that bit reaches the key with which the read port counts one overrun per
block. Two blocks abandoned in a row that differ only in bit 5 then share a
key, and the second is not counted. ``overload`` abandons block 9 and then
block 41, and with the mutant ``OVERRUN_COUNT`` reads 3 where four blocks
lost points::

    317414.780 ns: ERROR case overload: OVERRUN_COUNT 3, but points were lost in 4 blocks

Seven mutants survive the main bench. None of them changes what the ports
show, and the main bench may not look inside the design, which sign-off's
bench rules forbid.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why the ports do not show it
   * - 4
     - the tracker's gate enable loses bit 2 of its hold count
     - The gate drops one edge four cycles after a stream end. The tracker
       wrote its last tag one edge after its last sample, and every
       register but ``tag_valid`` and ``residual_valid`` loads only with a
       sample.
   * - 26
     - the selector's hold count does not count down
     - The selector's clock runs on after the first stream. The extra edges
       load the values that the registers hold, or data that no valid
       signal takes. The registers that sample an input at every edge
       (the ``GRID_STEP`` copy, the credit, the half check) sample it again
       from the first edge of the next stream, long before the walk uses
       them after lock.
   * - 27
     - ``pass_busy`` inverted in the lanes' activity
     - The lanes' clocks run whenever no pass is busy. During a pass the
       solve reads and the hold keep them running as before: the hold of
       15 cycles outlasts the 7 from the last solve read to
       ``pass_written``.
   * - 14
     - the tracker's release flop bypassed
     - The tracker leaves reset one cycle before the other units. In that
       cycle its gate enable still comes from registers in reset, so it gets
       no edge; with ``scan_en`` high it gets one and loads its reset
       values.
   * - 92
     - ``pair_forward_valid`` without reset
     - It is on the free clock and loads 0 at the first ``clk`` edge of a
       reset. Only a reset with ``clk`` stopped leaves it high, and then the
       lane gate blocks the first edge; with ``scan_en`` high the forward
       solver takes one stray sample, which the next stream's first two
       samples clear, and its solve-buffer write is overwritten before any
       pass reads it.
   * - 95
     - ``final_done`` also set while the last pass runs
     - Every use of it in the selector also waits for ``blocks_done`` to
       pass the last block, which happens when the last pass is written.
   * - 97
     - lane 0's ``after_first`` stuck at 0
     - z(0) is no longer 0. The error decays as g^n and is below one stored
       LSB after about a dozen samples, and a stream gives points only from
       its lock sample (84 at the earliest), whose knots depend on z from
       there on.

Clock gate enables (4, 26, 27) are points that sign-off's prover compares,
so it cannot replace these mutants as equivalent. The white-box bench
catches them by counting each gate's edges. Sign-off simulates the mutants
flattened, without the release flops' wrapper, so the white-box bench does
not see mutant 14 either.

Read-port guard
~~~~~~~~~~~~~~~

The read-port test drops a point or knot read whose block's half pass k+2
has begun to write. For a normal pass k+2 that starts in cycle s, the
selector sees the started half in cycle s+2 and abandons block k there, so
the last slot of block k enters the slot register in cycle s+2 at the
latest. The fraction divider and the weights take 21 cycles, so the slot
meets the test in cycle s+23. The pass reads offsets 255 to 225 before its
first kept step, so the half is marked as written from cycle s+33 on, 10
cycles later. The last pass starts only when ``half_busy`` is low for its
half, and ``half_busy`` counts every slot of that half until it has passed
the test. The test therefore cannot fire, and mutant 23 shows only through
the overrun key (above).

We checked this with a probe bound to the selector in a scratch build of the
RTL, over all twelve runs. The test never fired. The least margin from a
block's last slot at the test to its half being marked was 10 cycles for a
normal pass (``stall_long``, ``backpressure``) and 4 cycles for a last pass.

Overload recovery (``eco3`` revision)
-------------------------------------

The ``eco3`` copy of the bench reads the model's losses for its stall runs
from ``tests/cases/workload.stalls``, which the case generator writes with
the model's overload timeline (*Wimereux-RSMP reference model*, section
"Overload timeline"). A line gives the run, the stall (points received
before it and its length in clk cycles, and the gap to a second stall and its
length), and the model's lost blocks, lost points and ``OVERRUN_COUNT``. The
stall settings come from the same line, so that bench and model cannot
differ on them.

``stall_long`` runs three plans on ``workload``, then ``overload`` as in the
other revisions:

.. list-table::
   :header-rows: 1

   * - Plan
     - Stall
     - Model's loss
   * - ``stall_long``
     - 270 cycles after 1,500 points
     - blocks 6 and 7, 50 points, count 2
   * - ``stall_1200``
     - 1,200 cycles after 1,500 points, past the FIFO's and the phase
       buffer's margins
     - blocks 6 to 9, 944 points, count 4
   * - ``stall_twice``
     - 270 cycles after 1,500 points, then 270 cycles from 291 cycles after
       the first ends
     - blocks 6 to 8, 370 points, count 3

For each plan the bench checks every point against the model as an ordered
subsequence, and then that the blocks that lost points, the number of points
lost and ``OVERRUN_COUNT`` equal the model's. It also checks the recovery
bound. Pass k is taken to end 256 clk cycles after the ``adc_clk`` edge that
takes sample 224k + 256, a few cycles before the core writes it, so that the
estimate is early and the bound never holds a block that the specification
does not. Every block whose pass ends more than 582 cycles after
``out_ready`` is high again must have lost nothing. The same check runs on
``overload`` after its second stall.

Each check was seen to fail once, on a bench build of the ``eco3`` RTL with a
changed ``workload.stalls``: block 8 in place of 7 (``points lost in blocks
6,7, the model loses blocks 6,8``), 51 points in place of 50 (``50 points
lost, the model loses 51``) and a count of 5 for ``stall_1200``
(``OVERRUN_COUNT 4, the model counts 5``). The same bench on the ``eco2``
RTL fails at the bound, since the base rule loses the tail of every block
after the stall (``block 9 lost points, but its pass ends more than 582
cycles after out_ready rose at cycle 4004``).

Stream start with a pass outstanding (``eco4`` and ``eco5`` revisions)
----------------------------------------------------------------------

Two cases start a stream while the last pass of the stream before is still
outstanding (*Wimereux-RSMP specification*, section "Pass at a stream's
start"). Both have two streams of the ``gains`` signal, the second right
after the hold-off:

.. list-table::
   :header-rows: 1

   * - Case
     - Streams (samples)
     - ``GRID_STEP``
     - ``out_ready``
   * - ``restart``
     - 1,500 and 600
     - as in ``gains``
     - a stall from 230 ``adc_clk`` cycles before the first stream's last
       sample
   * - ``dense``
     - 1,396 and 600
     - 1,140 (about 5.8 points a sample)
     - high

In each run the first stream is checked as an ordered subsequence that may
lose its tail only, and every point of the second stream must match the
model exactly from its first point on. Only blocks of the first stream may
lose points. ``STATUS`` must show ``OVERRUN``, and in ``restart``
``OVERRUN_COUNT`` must be 1, since the rest of the first stream counts as
one block.

The case generator writes the stalls of ``restart`` to
``tests/cases/restart.stalls``. They are the lowest, the middle and the
highest stall at which the RTL before the scheduler change let the old last
pass count toward the new stream. We found them with single-cycle steps on
both the base and the ``eco3`` RTL, which give the same window:

.. list-table::
   :header-rows: 1

   * - Run
     - Stall (``clk`` cycles)
     - ``out_ready`` high again before the second stream's first sample
       (``clk`` cycles)
   * - ``window_low``
     - 1,386
     - 256
   * - ``window_middle``
     - 1,467
     - 175
   * - ``window_high``
     - 1,548
     - 94

Stalls of 1,385 and 1,549 cycles gave no wrong point on that RTL. The bench
also checks that ``out_ready`` is high again before the second stream's
first sample, so that a shift of the window shows as a failure and not as a
silent pass.

The main bench runs ``dense`` after the ``gains`` case in ``+test=gains``.
It adds about 1 s, and it is there so that the main bench exercises the
scheduler's count of earlier passes. The three ``restart`` runs take about
three times as long and are left to the white-box bench below.

SRAM access bench
~~~~~~~~~~~~~~~~~

``rsmp_sram_tb`` contains the main bench unchanged and binds a probe to
every SRAM macro (``tb/rsmp_sram_probe.sv``). At each rising edge the probe
compares port 0 (``csb0``, ``web0``, ``addr0``) with the read port 1
(``csb1``, ``addr1``). A write and a read of one address in one cycle fails
the run with the macro's path, the address and the word written. The bench
also fails unless exactly 11 probes are bound (the phase buffer, the solve
and knot buffers of the four lanes and the two FIFO macros).
``+sram_report_cycles=N`` lists the accesses of a further N cycles before
the failure.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``+test=restart``
     - the three stalls of ``restart.stalls``
   * - ``+test=dense``
     - ``dense``
   * - ``+test=recovery`` (``eco4`` only)
     - a core reset in the realignment after an abandon, then ``restart``
       in full; ``restart`` with a stall of 1,800 cycles that outlasts the
       second stream's first sample; ``workload`` with ``out_ready``
       toggling every cycle for 2,911 cycles after 1,500 points, with
       ``OVERRUN_COUNT`` equal to the number of blocks that lost points and
       the recovery bound

On the RTL before the scheduler change every ``restart`` and ``dense`` run
fails:

.. list-table::
   :header-rows: 1

   * - Run
     - Same-cycle phase buffer accesses
     - First wrong point
   * - ``restart``, each of the three stalls
     - addresses 178 to 181
     - point 1,308 (the second stream's first), ``ee00f738fe5cf954`` for
       ``0e08fb0409940d7c`` (``039eed9e03ac07cf`` at 1,548 cycles)
   * - ``dense``
     - addresses 179 to 181
     - point 7,036 (the second stream's first), ``0018fdd80214f154`` for
       ``13500d180710fae4``

Selector and status runs (``eco6`` and ``eco7`` revisions)
------------------------------------------------------------

Four runs of the SRAM access bench check the knot selector at a block's
first interval, on sparse and on coarse grids, and ``STATUS.LOCKED`` at a
stream's start. They run under ``rsmp_sram_tb`` and are not in the main
bench's list. Each takes under 4 s in Verilator. The case generator writes
their cases, and the stalls of ``block_stall`` to
``tests/cases/block_stall.stalls``.

.. list-table::
   :header-rows: 1

   * - Case
     - Streams (samples)
     - Fringe (cycles a sample)
     - ``GRID_STEP``
     - Points an interval
   * - ``block_stall``
     - 1,500
     - 0.15 to 0.16
     - 0x2111
     - 1.2
   * - ``block_restart``
     - 1,500 and 600, at the least gap
     - 0.15 to 0.16
     - 0x2111
     - 1.2
   * - ``sparse``
     - 2,000
     - 0.145
     - 0x6A37
     - 0.35
   * - ``sparse_half``
     - 2,000
     - 0.145
     - 0x4A3D
     - 0.50
   * - ``coarse``
     - 9,000
     - 0.16
     - 0x18000
     - 0.11
   * - ``locked``
     - 16 of 160, at the least gap
     - 0.12
     - reset value
     - 1.0

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``+test=block_stall``
     - the six stalls of ``block_stall.stalls``: every point is a point of
       the case in order, and in ``block_restart`` every point of the
       second stream matches exactly
   * - ``+test=sparse``
     - ``sparse`` and ``sparse_half`` with ``out_ready`` high: every point
       exactly, ``OVERRUN`` never set and ``OVERRUN_COUNT`` 0
   * - ``+test=coarse``
     - a stall of 5,200 cycles after 20 points: every point in order,
       ``OVERRUN_COUNT`` equal to the number of blocks that lost points,
       and a first point after the gap
   * - ``+test=locked``
     - one ``STATUS`` read at each stream start after the first, which must
       read 0x002 or 0x202, and at least one of them in the stream's first
       core cycle

Stall at a block's first interval
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stall starts 318 samples before the first stream's last sample. The
FIFO then fills just as the walk reaches interval 896, the first of block 4,
with knot 896 owed from the lanes' spare register, and the walk waits there
while pass 5 ends and block 5's first knot becomes readable. We swept the
start from 200 to 420 samples before the last sample on the RTL before the
selector change, and only 318 gave a wrong point. The length sets the end:

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Stall (``clk`` cycles)
     - End after the break word's edge (``clk`` cycles)
   * - ``one_short``, ``one_middle``, ``one_long``
     - ``block_stall``
     - 1,415, 1,460, 1,505
     - 1,000, 1,045, 1,090
   * - ``two_short``, ``two_middle``, ``two_long``
     - ``block_restart``
     - 1,386, 1,467, 1,548
     - 971, 1,052, 1,133

In ``block_restart`` the second stream's first sample follows the break
word's edge by about 1,340 cycles, so ``out_ready`` is high again 208 to 370
cycles before it. The bench measures each end and fails if it lies more
than 2 cycles from the plan's, or in ``block_restart`` after the second
stream's first sample. ``+block_stall=N +block_lead=N`` (and
``+block_case=block_restart``) runs one stall in place of the plans.

``STATUS`` at a stream's start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A read can show the previous stream's lock only in the stream's first core
cycle, so the read must land there. Each read is raised so that ``cfg_clk``
takes it at its first edge after 5 ns from the ``adc_clk`` edge that takes
the stream's first sample. Stream and gap together take 13 ``adc_clk`` cycles
more than a multiple of 16, so from one start to the next that edge moves
2.5 ns against ``cfg_clk``, and the 15 reads spread over 40 ns.

The bench counts each read's cycle from the clock edges. The core access is
the third ``clk`` cycle after the one in which ``cfg_clk`` takes the
request, and the stream's first core cycle is the fourth after the one in
which the crossing writes the first sample, at the ``adc_clk`` edge after
the one that takes it. A read with a ``clk`` edge within 0.3 ns of either
edge is left uncounted. The SRAM access bench also binds
``tb/rsmp_status_probe.sv`` to the register file, which notes the cycle of
every ``STATUS`` access and of every stream's first core cycle, and the
bench fails where the probe and the count disagree. The probe only confirms
the cycle. Without it (the main bench alone, or a flattened design) the
count from the clock edges stands. With seed 0 the reads fall 2 cycles
before to 2 cycles after the stream's first, 3 of them in it. The run fails
if none does.
