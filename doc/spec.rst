Wimereux-RSMP specification
===========================

Wimereux-RSMP is the reference tracker and cubic-spline resampler of an OFDR
shape-sensing interrogator. It takes one auxiliary-interferometer lane and
``LANES`` measurement lanes of 12-bit ADC samples at 80 MS/s, tracks the
unwrapped phase of the auxiliary fringe, and resamples every measurement lane
onto a uniform grid of that phase with a natural cubic spline. The output is a
stream of points, one 16-bit value per lane, to the chip's framing block.

The block is one flat level, ``rsmp``, in sky130hd. The core clock runs at
104 MHz (9.62 ns) at ss, 1.60 V, 100 C. ``LANES`` is 4.

This document is the plan of record. The ports and registers, as seen from
outside, are in the interface description (*Wimereux-RSMP interface*). The
findings of the plan's review and the tests that cover them are in *Wimereux-RSMP
design review*.

Overview
--------

.. code-block:: text

   adc_* --> ADC crossing --> sample counter --+--> tracker ------> phase buffer --> knot selector
                                                |                                     |  (index, t)
                                                +--> forward elim --> solve buffer     v
                                                     (per lane)          |        fraction divider
                                                                         v             |
                                                     back-substitution --+             v
                                                         |                         weights (w0..w3)
                                                         v                             |
                                                     knot buffer -----------> evaluator (per lane)
                                                                                        |
                                                                   output FIFO --> out_* stream

Every unit runs on ``clk`` except the write side of the ADC crossing
(``adc_clk``) and the request side of the register port (``cfg_clk``). All
lanes run in lockstep from one scheduler, and all numbers below apply to every
lane alike.

Number formats
--------------

Fixed-point values are written Qi.f: two's complement with i integer bits
(sign included) and f fraction bits, unless called unsigned. A right shift of
a signed value (``>>>``) is arithmetic, so it rounds toward minus infinity.
Every format below is exact: the reference model and the RTL must agree bit
for bit.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Bits
   * - ADC sample y, x
     - Q12.0
     - 12
   * - forward term z, in the loop
     - Q15.9
     - 24
   * - forward term z, stored
     - Q15.5
     - 20
   * - back-substitution term M' (M/6), in the loop
     - Q14.10
     - 24
   * - M', stored
     - Q14.6
     - 20
   * - tag phase
     - Q16.16 cycles
     - 32
   * - loop phase P
     - Q16.40 cycles
     - 56
   * - loop frequency F and chirp rate C
     - Q2.40 cycles per sample (per sample squared)
     - 42
   * - CORDIC angle, residual r
     - unsigned, and Q0.16 signed, cycles
     - 16
   * - grid phase, GRID_STEP
     - Q16.16 cycles, unsigned step
     - 32
   * - interpolation fraction t
     - unsigned 0.16
     - 16
   * - weights w0 to w3
     - Q2.16
     - 18
   * - output value
     - Q14.2, saturated
     - 16

A buffer word holds the sample in bits 31:20 and the 20-bit term in bits 19:0.

Streams and sample numbering
----------------------------

The knots of the spline must be uniform in time, so the block works on
streams. A stream is an unbroken run of ADC sample times in which all
``1 + LANES`` valids were high. Its samples are numbered n = 0, 1, ... N-1 in
the core. A stream ends at:

- an ADC cycle with every valid low,
- an ADC cycle whose valids differ (that cycle's samples are dropped and the
  sticky ``LANE_SKEW`` bit is set),
- an ADC reset or a core reset.

At the end of a stream the sticky ``STREAM_BREAK`` bit is set (a core reset
clears it instead), the solvers finish the stream as described under
*Back-substitution*, and the selector finishes its points. Nothing is joined
across a gap.

Hold-off after a break
~~~~~~~~~~~~~~~~~~~~~~

A new stream starts at address 0 of every buffer, so it would overwrite the
old stream's samples, knots and phases while they are still being read. After
every break the ADC crossing therefore drops every sample for a hold-off of
1,024 ADC cycles (12.8 us, 1,331 core cycles), and it starts in hold-off when
it leaves reset (after the break word of that reset). The hold-off is counted on ``adc_clk``, so which samples are
dropped does not depend on the core's timing.

With ``out_ready`` high the old stream finishes well inside the hold-off: in
the worst case a normal pass has just started (256 cycles), the last pass
follows (up to 255), and the selector walks the rest of two blocks and the last
one at close to one point a cycle, about 920 core cycles in all. If output
stalls keep the old stream running when the new stream's first sample
arrives, the rest of the old stream is abandoned as an overrun (see
*Overload*).

Sample counter
~~~~~~~~~~~~~~

One counter in the scheduler numbers the samples of a stream. A sample's
buffer address is n mod 512 in the solve and phase buffers. Block k holds
samples 224k to 224k+224; the last sample of a block is also the first of the
next.

ADC crossing
------------

One asynchronous FIFO, eight words deep with Gray-coded pointers, carries each
ADC cycle's samples as one word (the auxiliary sample, all measurement samples
and a two-bit kind). The write side, on ``adc_clk``, handles every ADC edge in
this order:

1. after a reset, a break word is written at the first edge out of reset;
2. during hold-off, nothing is written and no flag is raised;
3. all valids high: a sample word is written, and a stream is running;
4. valids unequal: the samples are dropped, a break word with the skew flag is
   written, and a hold-off starts;
5. all valids low while a stream is running: a break word is written, and a
   hold-off starts;
6. otherwise nothing is written.

An ADC reset clears the write side's state and starts a hold-off, but leaves
the FIFO's pointers and contents alone, so every word written before the reset
still reaches the core, followed by the break word of step 1. The ADC reset
therefore ends a running stream exactly after its last sample, whatever the
phase of the two clocks. The pointers are cleared only by the core reset.

The core ends a running stream at a break word and sets ``STREAM_BREAK``. A
skew flag sets ``LANE_SKEW``, even with no stream running. A break word with
no stream running has no other effect.

The hold-off is the 1,024 edges after the edge that wrote the break word, so
after a break at edge b the first sample of a new stream can come at edge
b+1025. After a reset, with u the first edge at which ``adc_rst_n`` is high
and the core has left reset, edges u and u+1 are still in reset (the
synchronizers), edge u+2 writes the break word, edges u+3 to u+1026 are the
hold-off, and the first sample can come at edge u+1027. Unequal valids during
a hold-off raise no flag.

The core reads one word a cycle whenever the FIFO is not empty. At 80 MS/s and
104 MHz a sample reaches the core every 1.3 cycles on average, and two samples
are never more than two core cycles apart within a stream. The core never
stalls the FIFO.

Forward elimination
-------------------

With h = 1 and M' = M/6 the natural spline's equations are
M'(i-1) + 4 M'(i) + M'(i+1) = d(i), with d(i) = y(i+1) - 2 y(i) + y(i-1). The
matrix factors in steady state with g = 2 - sqrt(3), which gives the forward
recursion

    z(n) = d(n) - g z(n-1)

and the backward recursion of the next section.

The constant multiply is a sum of seven signed powers of two (canonical signed
digits):

    g ~ 2^-2 + 2^-6 + 2^-9 + 2^-11 - 2^-13 + 2^-18 + 2^-20

and in both recursions g*v means
``(v>>>2) + (v>>>6) + (v>>>9) + (v>>>11) - (v>>>13) + (v>>>18) + (v>>>20)``,
each term shifted on its own, then summed exactly. The model's digit study
(*Reference model*) shows the stored-term error for three to nine digits.

In the forward solver z is Q15.9, so with D(n) = d(n) * 2^9:

    z(0) = 0
    z(n) = D(n) - g*z(n-1)          for n >= 1

z(n) needs y(n+1), so it is formed when sample n+1 arrives. The solver then
writes ``{y(n), z(n)[23:4]}`` to the solve buffer at address n mod 512. The
last sample of a stream, N-1, has no successor: at the break it is written
with a stored z of 0.

The recursion is one step a sample and one cycle long: the eight operands
(D and seven shifted terms) go through a carry-save tree and one
parallel-prefix adder into the z register, which feeds itself.

Back-substitution
-----------------

The backward recursion is M'(i) = g (z(i) - M'(i+1)). The product a(i) = g*z(i)
is formed ahead of the loop from the stored z, extended to ten fraction bits
(``zx = zs << 5``, 25 bits), and truncated to 24 bits, which cannot overflow.
The loop is then

    M'(i) = a(i) - g*M'(i+1)                 (Q14.10)

one step a cycle, with the same seven-digit multiply and one subtract.

Normal passes
~~~~~~~~~~~~~

Pass k starts once forward elimination has written sample 224k+255 (the
write of the last sample at a break counts), and the previous pass has ended.
So pass k runs exactly when N-1 >= 224k+255. It starts from M'(224k+256) = 0 and runs 256 steps,
from i = 224k+255 down to 224k, one a cycle, in every lane at once. The first
31 results (the overlap) are discarded. The start error decays as g^31 (about
2e-18), so the knots 224k+224 down to 224k are final. They are written to the
knot buffer, in the half k mod 2, at address 256 (k mod 2) + (i - 224k), as
``{y(i), M'(i)[23:4]}``. The stored term is M' truncated toward minus
infinity (the rounding that ECO 1 changes).

Passes are 224 samples apart, 291 cycles at 80 MS/s, and take 256 cycles, so
they never overlap in a stream.

Last pass
~~~~~~~~~

At the end of a stream of N samples, let K be the number of normal passes that
have started. The last pass covers the knots 224K to N-1 (at most 255 of
them): it starts from M'(N-1) = 0, writes that knot, and runs down to 224K,
writing every result, in the half K mod 2 as above. It starts once the running
pass, if any, has ended, and once the selector no longer reads the knot
buffer half that it will write. The last pass can follow pass K-1 closely,
while the selector still walks block K-2 in the same half, so this wait moves
only its start and not its result. A stream of fewer than two samples has no interval,
and no pass is run for it.

Pass at a stream's start
~~~~~~~~~~~~~~~~~~~~~~~~

A pass of the old stream can still be running when the next stream's first
sample arrives. With ``out_ready`` high and a grid that the selector keeps up
with this never happens, because the old stream is finished about 920 cycles
after the break, well inside the hold-off of 1,331 cycles. It happens when the
selector stays in block K-2 so long that the last pass, which waits for the
selector to leave its half, starts less than one pass length before the first
sample. Two conditions lead there:

- a stall of ``out_ready`` across the end of a stream, which ends so that
  the walk leaves block K-2 less than L + 7 core cycles before the next
  stream's first sample, where L is the number of knots of the last pass
  (in the test case of 1,500 and 600 samples, L is 156 and a stall of 1,386
  to 1,548 cycles ends 256 to 94 cycles before that sample);
- a grid that the selector cannot keep up with, such as ``GRID_STEP`` 1,125
  to 1,155 after a stream of 1,396 samples at the workload's sweep (about 5.8
  points a sample), with ``out_ready`` high and the next stream right after
  the hold-off.

In the ``eco4`` and ``eco5`` revisions such a pass belongs to the old stream:

- it runs to its end and writes its knots into its own half, which the new
  stream's passes rewrite before the new stream reads them;
- its last knot counts toward no block of the new stream, also where the
  pass starts in the cycle of the first sample;
- a last pass that has not started by then is dropped, as in every revision;
- the rest of the old stream is abandoned as one overrun (*Overload*).

So the new stream gives exactly the points of a stream that starts with no
pass outstanding. A running old pass can only delay the new stream's first
pass, and never changes a point. In the base, ``eco1``, ``eco2`` and ``eco3``
revisions the last knot of such a pass counts as block 0 of the new stream.
The selector then walks block 0 before the new stream's pass 0 has written
it, with stale knots and phases that are not yet written, and the whole new
stream can be wrong (review item V20). A new stream without a normal pass
instead never finds its last block complete, and gives no point.

Buffer reads and writes
~~~~~~~~~~~~~~~~~~~~~~~

No address of the phase or knot buffers is written and read in the same
cycle, because the macros give undefined read data for such a read. The
selector reads the phases of a block only once its pass has ended and
abandons a block four samples before its phases are rewritten. The last pass
takes a knot buffer half only once the selector has left it, and a normal
pass k+2 first writes its half about 38 cycles after the selector has
abandoned block k. The solve buffer can see such a read only in the case
above, where a step of the old stream's last pass reads an address that the
new stream writes in the same cycle. Since the pass's addresses wrap at 512,
this can happen at any step. That read feeds only knots of the abandoned
stream, which the new stream rewrites before it reads them. The
base, ``eco1``, ``eco2`` and ``eco3`` revisions break the rule in the case
above, since their selector reads the new stream's phases as they are
written.

Reference tracker
-----------------

The tracker forms each sample's unwrapped reference phase, its tag. Every
register of the tracker's loop advances once per auxiliary sample, so the
loop is defined in samples and its arithmetic does not depend on when the
samples reach the core.

Quadrature filter
~~~~~~~~~~~~~~~~~

A three-tap linear-phase filter gives, for m >= 1,

    I(m) = 2 x(m)        Q(m) = x(m-1) - x(m+1)

Its group delay is one sample. For a fringe at f cycles per sample the ratio
of the Q to the I amplitude is sin(2 pi f), 0.71 at 10 MHz; the resulting
angle ripple is at twice the fringe frequency and is filtered by the loop.

Angle
~~~~~

A vectoring CORDIC gives the full-circle angle a(m) of (I, Q) as an unsigned
16-bit fraction of a cycle. In 18-bit signed arithmetic, with X = I << 2 and
Y = Q << 2:

- if X < 0: X = -X, Y = -Y, A = 32768; else A = 0;
- for j = 0 to 13: if Y >= 0: X, Y, A = X + (Y>>>j), Y - (X>>>j), A + T(j);
  else X, Y, A = X - (Y>>>j), Y + (X>>>j), A - T(j);
- a(m) = A mod 2^16.

T(j) = round(atan(2^-j) / 2 pi * 2^16):

    8192 4836 2555 1297 651 326 163 81 41 20 10 5 3 1

Residual and loop
~~~~~~~~~~~~~~~~~

The loop state for sample n is S(n) = (P(n), F(n), C(n)). The tag of sample n
is ``P(n)[55:24]``, written to the phase buffer at address n mod 512. The
residual of sample m is

    r(m) = a(m) - P(m)[39:24]          (mod 2^16, read as Q0.16 signed)

It reaches the loop five samples later. With e(n) = r(n-5) while the loop is
closed, and 0 otherwise, E = sign-extended e shifted left by 24 (Q2.40), and
KP, KF, KC from ``LOOP_GAIN``:

    P(n+1) = P(n) + F(n) + (E >>> KP)        (mod 2^56)
    F(n+1) = F(n) + C(n) + (E >>> KF)        (mod 2^42)
    C(n+1) = C(n) + (E >>> KC)               (mod 2^42)

The residual pipeline is: the input register (sample m+1 arrives) with the
filter, pre-rotation and CORDIC step 0, then steps 1 to 3, 4 to 6, 7 to 9 and
10 to 13, and the state update. Four full-width steps do not fit a cycle at
ss, so the first stage takes one. Each stage takes one sample, so each has at
least one core cycle.

Within a stage only X and Y run in series. A stage keeps its decisions as
bits, and the angle accumulator adds their arctangents in the next stage, so
the last stage adds those of steps 7 to 13. The prediction P(m)[39:24] is
subtracted at the start of the angle accumulator, so the last stage leaves
r(m) directly. The second step of each stage is formed for both directions
from the stage's inputs and picked by the sign of the first step's Y. The
last stage forms only the signs of Y that its four decisions need.

The plan limits the latency from an auxiliary sample leaving the crossing to
the state update that uses its residual to 10 core cycles. That span is six
sample intervals. At 80 MS/s and 104 MHz six intervals take 7 or 8 cycles,
and an assertion in the tracker checks the limit at every update.

Acquisition and lock
~~~~~~~~~~~~~~~~~~~~

A restarted loop cannot pull in a fringe of several MHz through its delay, so
each stream seeds the loop from full-circle angles first:

1. S(0) = 0 and the loop is open.
2. With a(1) to a(9) known (a(9) arrives in the update that forms S(15)):
   W = the sum over j = 1..8 of wrap(a(j+1) - a(j)), each difference read as
   Q0.16 signed and the sum in 20 bits. Then F(15) = W * 2^21 (exactly,
   without wrapping),
   C(15) = 0, and P(15) = (-16 << 40) + (a(9) << 24) + 6 F(15), replacing the
   update of that step. The phase origin is arbitrary. Starting 16 cycles
   below zero makes every increasing stream's tags pass through the 32-bit
   wrap soon after lock, where the tests see it.
3. The loop closes at n = 20: e(n) = r(n-5) from then on, so that every
   residual used was measured against a seeded prediction.
4. Lock is declared when 64 consecutive residuals, from r(15) on, all have
   magnitude below 4096 (1/16 cycle). If r(m) completes that run, the lock
   sample s0 is m + 6, the first sample whose state is formed after it.
   ``STATUS.LOCKED`` is then high until the stream ends.

The angle a(m) exists for m = 1 to N-2. A residual of magnitude 4,096 or
more (-4,096 included) restarts the count. A stream shorter than 16 samples is
never seeded, and a lock sample beyond N-2 gives no point. The selector emits
no point of a stream before s0, and a stream that never locks gives no points.

With the three-tap filter the angle ripple grows at low fringe frequencies,
and the model's study shows lock from about 6 to 34 MHz at 80 MS/s. Below
that, the ripple exceeds the lock limit and the stream gives no points, with
``LOCKED`` low. Once locked, the base revision keeps ``LOCKED`` high to the
end of the stream, even if a fast mode hop throws the loop off. Detecting that
is the purpose of ECO 2.

Knot selector
-------------

The selector walks the phase buffer of completed blocks, holding the phases
of the current interval's two ends. Its grid phase G starts at the stream's
lock sample: G = phase(s0), and the walk starts at interval s0. Every phase
comparison is a signed difference modulo 2^32, so the phase may wrap.

For interval i (samples i and i+1), with D = phase(i+1) - phase(i):

- if D <= 0 the interval holds no point and is stepped over;
- otherwise, while G - phase(i+1) < 0, a point is emitted with index i and
  numerator G - phase(i), and G = G + GRID_STEP;
- then the walk moves to interval i+1.

The walk keeps G - phase(i) >= 0, so every numerator lies in [0, D). A block
k is walked (intervals 224k to 224k+223) once its pass has ended. The last
block, K, covers the intervals 224K to N-2 (at most 254) and is served by the
last pass's knots, so interval i belongs to block min(i div 224, K). A
``GRID_STEP`` of 0 emits no point. In one cycle the selector can both
step to the next interval and emit a point.

Fraction
~~~~~~~~

``rsmp_frac_div`` forms t = floor(numerator * 2^16 / D), which is below 2^16.
It is pipelined and takes one point a cycle.

Weights
~~~~~~~

``rsmp_weights`` forms, with u = 2^16 - t and every product truncated:

    w1 = t                 w0 = u
    t2 = (t t) >> 16       t3 = (t2 t) >> 16      w3 = t3 - t
    u2 = (u u) >> 16       u3 = (u2 u) >> 16      w2 = u3 - u

Index, weights and valid are broadcast to all lanes.

Evaluator
---------

Each lane's evaluator reads its knot buffer at the walk's address and keeps
knots i and i+1 in a pair register. For a point in interval i, with y and the
stored term Ms (Q14.6) of both knots:

    acc = (w0 y(i) + w1 y(i+1)) << 6 + w2 Ms(i) + w3 Ms(i+1)
    out = saturate16((acc + 2^19) >>> 20)

so the output is Q14.2, in quarters of an ADC step. The 64-bit point carries
lane 0 in bits 15:0, lane 1 in bits 31:16, and so on.

Output
------

``rsmp_out_fifo`` holds 256 points in the two 256x32 macros (lanes 0 and 1 in
one, lanes 2 and 3 in the other), with a small flop prefetch, so that
``out_valid`` can stay high every cycle. ``out_valid`` depends on no input in
the same cycle. The selector emits a point only when the FIFO has room for it
and for every point already in the pipeline behind the selector, so the FIFO
never overflows.

Overload
--------

Samples are never held back, because the ADC cannot stall. When output stalls
last longer than the FIFO and the buffers' margins, the selector falls behind
the writers. A block's data is then lost at one of two places:

- the phase buffer entry of sample j is rewritten when sample j+512 arrives;
- the knot buffer half of block k is rewritten by pass k+2, whose first write
  (knot 224k+224) comes 31 cycles after that pass starts.

The selector abandons the rest of block k when the next phase it needs lies
within four samples of being rewritten, or when pass k+2 has started. The
knot buffer is tested again at the evaluators' read port for every point,
because a point reaches the evaluators 23 cycles after the selector emits it:
a point whose block's half pass k+2 has begun to write by then is dropped in
every lane. Pass k+2 first writes that half about 38 cycles after it starts
(seven cycles of pipeline and the 31 overlap steps), so while the selector
abandons at the start of the pass the second test is a guard that does not
fire. Each abandoned block increments ``OVERRUN_COUNT`` and sets
the sticky ``OVERRUN`` bit.

The selector then resumes at the next block whose pass has ended and whose
phases are intact, at its first sample s. A lock sample beyond offset 223 of
the last block starts the walk at that offset of the last block. It moves G forward onto the first
grid point at or after phase(s) without emitting: if G - phase(s) < 0, then
for j = 15 down to 0, G = G + (GRID_STEP << j) wherever that sum stays below
phase(s), and finally G = G + GRID_STEP (the pass of sixteen steps repeats
while G + GRID_STEP is still below phase(s)). The grid is not moved, so every
point output after an overrun is one that the unstalled stream would also
have output.

This resume rule is that of the base, ``eco1`` and ``eco2``. The ``eco3``
revision resumes where it can keep pace with the writers again (*ECO 3
revision*).

With ``out_ready`` high and the workload's grid (0.98 points a cycle), the
margins are: the phase buffer 60 samples at the start of a block, and the knot
buffer about 67 cycles at a block's last interval. On the RTL the workload
runs without loss through a stall of ``out_ready`` of 243 to 257 cycles,
depending on where in the stream the stall falls.

Pipeline from the selector's emit: fraction divider 17 cycles, weights 4,
read-port test and knot read 2, lane-pair broadcast register 1, evaluator
pair and weights 3, evaluator 4, output FIFO write 1. The selector emits only
while the FIFO's free slots exceed the points in flight.

Registers
---------

The register file lives in the core domain. A four-phase request and
acknowledge carries each access from the ``cfg_clk`` side to the core and the
acknowledge and read data back. The map, the access rules and the ordering of
requests against the core's own use are in the interface description.

Resets
------

Each of ``rst_n``, ``adc_rst_n`` and ``cfg_rst_n`` is asserted asynchronously
in its own domain and released through a two-stage reset synchronizer on that
domain's clock. To clear the far side of a crossing, a reset also passes
through a reset synchronizer on the far clock and clears that side at its own
clock edge:

.. list-table::
   :header-rows: 1

   * - Reset
     - Own domain
     - Far side, cleared synchronously
   * - ``rst_n``
     - the core: every unit, register file, output FIFO
     - ``adc_clk``: the ADC crossing's write side (samples dropped);
       ``cfg_clk``: the register port's request side
   * - ``adc_rst_n``
     - the ADC crossing's write side
     - none (the FIFO's words still reach the core, and the reset's break
       word ends the stream)
   * - ``cfg_rst_n``
     - the register port's request side
     - ``clk``: the register port's core side (an access under way is
       dropped without effect unless its write has been made)

The core's synchronized reset does not drive the core's flops itself. It
clears a release flop (``rsmp_reset_leaf``) in each large unit: the tracker
(``u_tracker_reset``), the scheduler (``u_block_sched_reset``), the knot
selector (``u_knot_select_reset``), the output FIFO (``u_out_fifo_reset``),
each lane (``g_lane[i].u_reset_leaf``) and one for the rest (``u_top_reset``).
Each release flop drives only its own unit, so the recovery paths stay inside
a unit. All
of them are released by the same edge, one core cycle after the
synchronizer's, so every core flop leaves reset three edges after ``rst_n``
rises.

Every reset must be held low for at least 320 ns, eight ``cfg_clk`` periods.
That covers the two-stage synchronizers of the slowest far clock and every
handshake that the reset clears. In ``scan_mode`` the reset synchronizers and
the release flops are bypassed from the pins.

Scan and clock gating
---------------------

Every flop is on one of 16 scan chains: one for the ``cfg_clk`` domain, one
for ``adc_clk``, and fourteen balanced core chains, so no chain crosses a
clock domain and no lockup latch is needed. No chain ends on a synchronizer's
first stage. Flops are replaced by scan flops after the floorplan and stitched
by location after the first global placement. ``scan_out`` is tied low in the
RTL, and the stitching drives each ``scan_out[k]`` from the last flop of chain
k, in function as well.

Clock gates (``rsmp_clock_gate`` on ``sky130_fd_sc_hd__sdlclkp``) are placed
per unit: each lane's solvers and evaluator, the tracker, the selector with
its divider and weights, and the output FIFO's read capture and prefetch
queue. The test enable is ``scan_en``, so the gates are transparent during
shift. Each enable is the unit's activity, held for a fixed number of core
cycles after the last cycle of it. Once that hold has run out, the unit's
clock stops until its activity starts again:

.. list-table::
   :header-rows: 1

   * - Gate
     - Activity
     - Hold
   * - tracker (``u_tracker_gate``)
     - a stream running, or a sample word from the crossing
     - 7 cycles, for the last tags after a stream end
   * - selector (``u_select_gate``)
     - a stream running; the selector busy with a block
     - 7 cycles after the stream; none after the selector is no longer busy
   * - each lane (``u_clock_gate`` in ``rsmp_lane``)
     - a stream, a sample or stream end, a pass under way or written, a
       solve or knot read, a point
     - 15 cycles, for the evaluator and forward write tails
   * - output queue (``u_queue_gate`` in ``rsmp_out_fifo``)
     - a read in flight, or a point in the queue
     - none

The output FIFO's macros, pointers and counters stay on the free clock.

Reference model
---------------

The reference model in ``model/`` implements this document bit for bit in
Python. It generates the bench's stimulus and expected points into
``tests/cases/`` and reports the stored-term error against the number of CSD
digits and the tag accuracy over a chirped sweep.

Clocks and timing budgets
-------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 9.62 ns
     - every unit, the register file, the SRAM clock pins
   * - ``adc_clk``
     - 12.5 ns
     - the ADC crossing's write side
   * - ``cfg_clk``
     - 40 ns
     - the register port's request side

The three clocks are asynchronous to each other. ``adc_clk`` may stop only
while no stream runs, and not before the edge after the one that ends a
stream, which writes the break word into the crossing. A stop in the hold-off
lengthens it. ``cfg_clk`` may stop only while no access is under way. In the
``shift`` mode every clock runs at 40 ns with ``scan_mode`` and ``scan_en``
at 1. Setup uncertainty is 0.30 ns and hold uncertainty 50 ps, with 5%
derates on cells and nets and 10% on the SRAMs, whose views are typical only.

At ss a scan flop has a clock-to-Q of about 0.9 ns and a setup of about
0.5 ns. With 5% OCV, the 0.30 ns uncertainty and about 0.3 ns of skew, a
register-to-register path has about 7.2 ns for logic and wire. A self-loop
has no skew and gets about 7.5 ns. Every other path is designed to 6.5 ns.
The one-cycle recursions are about 7.1 ns of cells, so each is placed as one
compact cluster.

SRAM read data appears after the falling edge and is captured at the next
rising edge by a flop with nothing in between, so the macro's own timing sets
that path. Every figure on an SRAM path is an estimate, because the macros
have a typical view only.

Crossings are bounded with ``set_max_delay -ignore_clock_latency`` and have
no hold check. Every exception carries its reason in the constraints.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Budget
     - Counted from
   * - ``adc_*`` data and valids
     - func
     - 5.6 ns in (min 0)
     - ``adc_clk`` at the pin
   * - ``out_ready``
     - func
     - 4.8 ns in
     - mean ``clk`` arrival
   * - ``out_valid``, ``out_data``
     - func
     - 4.3 ns out
     - mean ``clk`` arrival
   * - ``cfg_*``
     - func
     - 16 ns each way
     - mean ``cfg_clk`` arrival
   * - every port
     - shift
     - 16 ns each way
     - mean arrival of its clock

The ADC clock travels with its data, so the block's own ADC clock latency is
paid for by hold buffers at the capture flops. The chip balances its core and
configuration trees against the block's, so those budgets count from the mean
arrival. Every port is driven by ``sky130_fd_sc_hd__buf_4`` and loaded with
10 fF.

Floorplan
---------

The outline is fixed at RTL freeze from a starting utilization of 58%: the
synthesized standard-cell area (before scan, taps and repair) plus the eleven
macros over the core area, at about 1.3:1 and within 7 mm2 with the die
margin.

The macros take 2.94 mm2 (nine 683.1 x 416.54 um and two 479.78 x 397.5 um).
The plan assumed 1.00 mm2 of synthesized cells, which would give a core of
(2.94 + 1.00) / 0.58 = 6.80 mm2. The frozen RTL synthesizes to 44,806 cells
and 0.4581 mm2, so the outline is smaller:

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - Core area
     - (0.4581 + 2.9423) mm2 / 0.58
     - 5.861 mm2
   * - Core
     - width sqrt(5.861 / 1.25), on the 0.46 um site; height the rest, on
       the 2.72 um row
     - 2165.68 x 2706.40 um (1.25:1)
   * - Die margin
     - the largest whole number of sites and rows up to 20 um
     - 19.78 um in x, 19.04 um in y
   * - Die
     - core and margins
     - 2205.24 x 2744.48 um, 6.052 mm2 (limit 7 mm2)

An aspect of 1.25 rather than 1.3 leaves the two lane columns, the east
column and the two gaps 131 um each, which routing needs; at 1.3 the gaps
would be 100 um. The outline is fixed in the floorplan script from RTL freeze
on, so that the ECO netlists keep it.

- Four lane bands are stacked north to south. Each has its solve buffer at
  the west keep-out and its knot buffer to the east, mirrored (MX), so that
  back-substitution sits in the channel north of the band and forward
  elimination and the evaluator in the channel south of it.
- The units that talk to every lane (ADC crossing and tracker at the west
  end, knot selector and weights east of them) sit in a slab across the
  middle channel, between lanes 1 and 2, so that no broadcast travels more
  than two bands. The slab is sized from their synthesized area at 60%.
- An east column holds the phase buffer (R90) beside the slab, its top edge
  level with the slab's, and the two output FIFOs (R270), each with its write
  pins facing the channel of the lane pair that writes it and its read pins
  facing the east edge. An 80 um strip east of the column holds the read
  capture, the prefetch queue and the ``out_*`` port registers.
- Each recursion (forward and backward) is fenced into a region 300 um wide,
  so that its one-cycle loop stays compact. Back-substitution is centred on
  the middle gap, forward elimination is at the west end of its channel, and
  the evaluator takes the rest of the channel.
- The middle gap and the east gap are each about 130 um wide and carry the
  wires between the slab and the lanes. Soft blockages keep cells out of
  them beside the bands and out of the channel mouths.
- Macros are at least 60 um apart and at least 40 um from the core edge,
  because every edge of a macro carries pins.

The plan's first arrangement, with west and east strips beside the lane
columns, needs a core over 2.4 mm wide to route at this cell count, which a
1.3:1 outline at 58% does not give. The slab takes that traffic off the
strips, and the turned FIFOs narrow the east column by 82 um.

Pins: ``adc_*`` on the west edge beside the slab, ``out_*`` on the east edge
beside the phase buffer, ``cfg_*`` (centred at 45% of the width, above the
middle gap) and ``scan_*`` on the north edge, ``clk`` and ``rst_n`` at the
south centre, each bus in bit order.

Power and layers
----------------

Signals route on met1 to met4. The grid is met1 rails, met4 vertical straps
and met5 horizontal straps. The met5 straps are the chip's straps crossing
the block and are the block's power pins. The SRAM rings join them through a
macro grid. For the drop analysis the chip feeds every met5 strap at both
ends (west and east edges), each SRAM adds 6 mW, and the limit is 3% per
rail. The core clock enters at the south centre, and its tree balances the
SRAM clock pins with the flops.

RTL freeze
----------

The RTL is frozen from this revision of the specification on, with the
outline above. The first full layout and sign-off run asked for the last
changes: the local reset release flops, the output queue's clock gate and the
timing changes in the tracker, solvers, evaluator and selector. Coverage is
met (90% of lines and branches). A later RTL change needs a reason from a
sign-off report, a review finding or a failing test, and the two functional
changes are made as ECOs on the routed base design.

ECO provisions
--------------

ECO 1 changes the stored back-substitution term from truncation to
round-half-even. The truncation sits between the loop register ``m_term``
(24 bits) and the knot buffer's write-data register, outside the one-cycle
loop, and ``m_term[3:0]`` are register outputs in the RTL (but see *ECO 1
revision* for the two lowest in the netlist). The ECO adds the half-even
decision and a 20-bit increment in carry-skip groups of four or five bits,
about 30 cells a lane. M' stays within 4,096 in magnitude, so the increment
cannot overflow the stored word.

ECO 2 adds mode-hop blanking. When a residual's magnitude exceeds the 8-bit
threshold in ``SPARE`` (bits 7:0), the block that holds that residual's
sample is marked, the selector drops that block's points at its emit, and
the reserved sticky bit 3 of ``STATUS`` is set. The tracker gives each
residual's phase-buffer index, the scheduler holds the block start, and the
selector holds the block it walks, so the ECO adds a comparator, four block
flags, the drop gate and the sticky bit, about 70 cells with five flops.

ECO 3 changes the selector's resume point after an overrun, so that a stall
costs only the blocks that it overlaps (*ECO 3 revision*). It adds a resume
point taken from the selector's tag count and one marker condition, with no
flop.

ECO 4 and ECO 5 keep a pass of the old stream that is still running at a
stream's first sample out of the new stream's block count (*Pass at a
stream's start*). ECO 4 makes this change on ``eco3``, ECO 5 on the base,
which keeps truncation until rounding is approved. Each adds two flops and a
few gates to the block scheduler (*ECO 4 and ECO 5 revisions*).

ECO 6 and ECO 7 mend four faults of the selector and the register file,
ECO 6 on ``eco4`` and ECO 7 on ``eco5``: the spare knot at a block's first
interval, the read slot of an empty interval, the realignment's shifted step,
and ``LOCKED`` at a stream's first sample (*ECO 6 and ECO 7 revisions*). They
add no flop. As scripts on the routed ``eco4`` and ``eco5`` databases they
added 160 cells each, over the limit below, so ``eco6`` and ``eco7`` are laid
out anew by the base's flow from their patched RTL, with the base's
floorplan, pins, grid and scripts. Their global placement leaves the
netlist as it is, and their routed clock trees, SRAM clock pins included,
are evened out on extracted wires (records *r56: eco6 and eco7* and *r57:
eco6's SRAM clock pins*).

Each ECO up to ECO 5 is a script on the routed database of the revision
before it. ECO 5 starts from the base. Macros, pins, grid and
clock tree stay frozen, new flops take an existing clock leaf and join the
nearest chain, and each ECO adds at most 150 cells and moves at most 1,000.

Each revision is the base tree with its patches applied in order:
``eco/eco1.patch`` for ``eco1``, then ``eco/eco2.patch`` for ``eco2``, then
``eco/eco3.patch`` for ``eco3``, then ``eco/eco4.patch`` for ``eco4``, then
``eco/eco6.patch`` for ``eco6``. ``eco5`` is the base with ``eco/eco5.patch``
alone, and ``eco7`` adds ``eco/eco7.patch`` to it. ``make
eco-source ECO=eco1`` builds the patched copy in ``build/eco1/src``, whose
``design.json`` points into the copy, and sign-off takes it with ``-D
variant=eco1``. The base files stay unchanged, so make still rebuilds the
base revision.

ECO 1 revision
~~~~~~~~~~~~~~

The ``eco1`` revision stores M' rounded half to even. With Ms =
``m_term[23:4]``, the word that the base revision stores, the stored term is:

.. list-table::
   :header-rows: 1

   * - ``m_term[3:0]``
     - ``m_term[4]`` (Ms odd)
     - Stored term
   * - 0 to 7
     - either
     - Ms
   * - 8
     - 0
     - Ms
   * - 8
     - 1
     - Ms + 1
   * - 9 to 15
     - either
     - Ms + 1

The loop is unchanged and keeps M' at 24 bits, so only the stored term and
the outputs formed from it differ from the base revision. The decision and
the increment sit between ``m_term`` and ``knot_word`` in
``rsmp_bwd_solver``. The increment is five groups of four bits. A group's
carry-in is the decision ANDed with the all-ones terms of the groups below
it, and within a group the carry ripples, so the longest path is the
decision, four skips, three ripple steps and an XOR. The bound \|M'\| <= 4,096 gives
\|Ms\| <= 2^18, well inside the 20-bit word (2^19), so the increment never
carries out of bit 19 and that carry is dropped.

Synthesis of the base revision removes ``m_term[1:0]``. The loop reads M'
only through shifts of two and more, and the base stores ``m_term[23:4]``,
so nothing uses those two bits. The half-even decision needs them to tell
``m_term[3:0]`` = 8 from 9 to 11, so the ECO restores two flops in every
lane (eight in all) with the two low sum bits of the loop's adder in front
of them. They take the lane clock like the rest of ``m_term``.

Synthesis of the patched copy (``make synth BUILD=build/eco1-synth
RTL_LIST=build/eco1/src/rtl/files.f``) against the base (``make synth
BUILD=build/base-synth``), both from the tree of the first ECO 1 commit:

.. list-table::
   :header-rows: 1

   * - Unit (all lanes)
     - Base
     - ``eco1``
     - Difference
   * - back-substitution (``u_bwd_solver``)
     - 2,532, 556 flops
     - 2,680, 564 flops
     - +148
   * - lane glue (``u_lane``)
     - 140
     - 148
     - +8
   * - evaluators
     - 15,840
     - 15,888
     - +48
   * - tracker
     - 6,680
     - 6,459
     - -221
   * - selector, divider and weights
     - 11,699
     - 11,454
     - -245
   * - crossing, scheduler, registers, FIFO, top
     - 4,502
     - 4,483
     - -19
   * - whole block
     - 44,806
     - 44,525
     - -281

The ECO's own logic is the back-substitution difference, 37 cells a lane of
which two are the restored flops. That is above the estimate of 30 because
of those flops and the loop's low sum bits. The other units do not change in
the RTL. Synthesis gives the same netlist for the same inputs (the base
synthesized twice came out identical), so their differences are its response
to the changed source and not part of the ECO, which is made on the routed
base database. On the synthesized netlist the increment path arrives at
5.73 ns at ss with ideal clocks and no wires (OpenSTA, 3.31 ns of slack
against the 9.62 ns period).

The revision adds the bench case ``rounding`` (see *Wimereux-RSMP reference
model*), which the main bench runs after ``saturate``. Its lanes walk
through alternating full-scale codes (the largest M', about 4,095), random
full-scale codes, small codes and sparse single-step codes, so every lane
stores exact halves of both parities and signs and terms just below zero,
whose rounding carries through every bit. The bench compares its points with
the model. A white-box bench (``tb/rsmp_knot_tb.sv`` with its package and
probe) checks every knot buffer write of that case against the model, address
and word, and counts each kind of term. It is an extra bench of the eco1 and
eco2 revisions in their sign-off files.

Both checks were run on the revision's cases with the RTL below, each bench
built by Verilator with the flags that sign-off uses, outside sign-off:

.. list-table::
   :header-rows: 1

   * - RTL
     - Main bench, ``+test=rounding``
     - Knot bench
   * - ``eco1``
     - pass, 1,072 points
     - pass, 1,205 writes a lane
   * - base (truncation)
     - fails at point 7
     - fails at lane 0, write 0 (a negative term)
   * - half rounded up (``round_up = m_term[3]``)
     - fails at point 7
     - fails at lane 3, write 1 (a largest term at a half)
   * - ``m_term[1:0]`` left out of the decision
     - fails at point 338
     - fails at lane 0, write 0
   * - every group skips its carry
     - fails at point 1
     - fails at lane 0, write 0
   * - no carry into bit 19
     - fails at point 100
     - fails at lane 2, write 28 (a term from -8 to -1)

The base RTL also fails the revision's ``saturate``, ``gains`` and
``workload`` runs of the main bench, at points 18, 5 and 28.

ECO 2 revision
~~~~~~~~~~~~~~

The ``eco2`` revision is ECO 1 with mode-hop blanking (the requirements,
section ECOs after netlist freeze, and finding R8 of *Wimereux-RSMP design
review*). A laser mode hop throws the tracker off for a few tens of samples,
and the points resampled at the wrong tags are dropped. The threshold T is
``SPARE[7:0]``, and its reset value of 0 turns the check off, so the revision
behaves as ``eco1`` until ``SPARE`` is written.

The comparator takes bits 15:7 of the tracker's error register, which holds
r(m) in the cycle after sample m+5 arrives. Its size, in 1/512 cycle, is

    s(m) = (r(m) >= 0 ? r(m) : -r(m) - 1) >> 7

and r(m) exceeds the threshold when T is not 0 and s(m) > T, that is, when
r(m) >= 128 (T+1) or r(m) < -128 (T+1). s(m) is at most 255, so T = 255
never fires either. A residual counts only while ``LOCKED`` is set, which
takes r(s0-5) to r(N-6) of a stream, so the pull-in before lock marks
nothing.

r(m) marks block m div 224. The tracker gives the buffer address of sample
m+5 with r(m), and the scheduler holds ``pass_base``, the address of sample
224K' with K' the passes started. At the check m - 224K' lies between 28 and
about 260, far from both wraps of the 9-bit difference, so one compare of
(address - ``pass_base``) mod 512 against 224 + 5 tells block K' from block
K'+1. The timing of the tracker against the scheduler does not enter.

Four flags, one per block number mod 4, hold the marks in the scheduler.
The flag of block k is cleared when pass k+2 first writes the block's knot
buffer half, and every flag is cleared at a stream start. By then the
selector has left block k (it abandons block k when pass k+2 starts), and the
first residual of block k+4 comes about 165 samples later, so four flags
serve every block that the selector may still walk. Every residual of block
k is checked before pass k ends, so its flag is complete before the walk of
block k starts.

The selector reads the flag of ``walk_block`` at its emit. A point of a
flagged block is walked like any other: the grid moves on, its knot read goes
to the lanes and the walk advances, but the slot carries no point and takes
no FIFO credit. Nothing new travels down the lanes, a dropped point is
missing in every lane alike, ``POINT_COUNT`` does not count it, and every
point given is one that ``eco1`` gives, in the same order. A blanked point
still waits for a credit, so a stalled output stalls the walk of a blanked
block too.

``MODE_HOP`` (``STATUS`` bit 3) is set by every residual over the threshold,
whether or not its block gives points, because the requirements tie the bit
to the phase error and not to the output. It is sticky, and a write of 1 to
bit 3 clears it, with setting winning in the same cycle, like the other
sticky bits.

In the model's study (*Wimereux-RSMP reference model*, Study of mode hops)
the marks of a hop end within 77 samples of it, so a hop marks its own block,
and the next one when it falls near the block's end. The rule has these
limits:

- The last block K of a stream also serves the intervals from 224K+224 to
  N-2, but the residuals of samples 224K+224 on mark block K+1, which is
  never walked.
- Interval 224k+223 uses sample 224k+224, whose residual marks block k+1
  only.
- A write of ``SPARE`` takes effect from the next residual checked. Marks
  already made stay, also after a write of 0, so a threshold write changes
  only what later residuals mark.

The new logic taps only signals that the base netlist keeps: the flops
``u_tracker.error[15:7]``, ``u_tracker.sample_address``,
``u_tracker.tag_valid`` and ``u_tracker.locked``, the scheduler's
``pass_base``, ``next_block[1:0]``, ``pass_block[1:0]``, ``pass_running``,
``pass_write_all``, ``pass_offset`` and ``pass_has_written``, the stream
event ``event_first``, ``u_regs.spare[7:0]`` and the register port's
``access``, ``held_write``, ``held_address`` and ``held_wdata[3]``, the
selector's ``walk_block[1:0]``, and the net ``emit``, which is the D input of
``u_knot_select.slot_point``. The tracker's own residual outputs are unused in
the base, so synthesis removes them, and the ECO reads the error register
instead.

Synthesis of the ``eco2`` copy (``make synth BUILD=build/eco2-synth
RTL_LIST=build/eco2/src/rtl/files.f``) against the base and the ECO 1
figures above, by the units that the cell names carry (the rest holds the
crossing, the output FIFO, the top's registers and the 11 macros):

.. list-table::
   :header-rows: 1

   * - Unit
     - Base
     - ``eco1``
     - ``eco2``
     - ``eco2`` less ``eco1``
   * - lanes
     - 20,432
     - 20,636
     - 20,636
     - 0
   * - scheduler (``u_block_sched``)
     - 564, 164 flops
     - 562, 164 flops
     - 598, 168 flops
     - +36
   * - registers (``u_regs``)
     - 725, 250 flops
     - 720, 250 flops
     - 730, 251 flops
     - +10
   * - selector, divider and weights
     - 13,149
     - 12,904
     - 13,046
     - +142
   * - tracker
     - 6,680
     - 6,459
     - 6,399
     - -60
   * - rest
     - 3,256
     - 3,244
     - 3,279
     - +35
   * - whole block
     - 44,806, 9,016 flops
     - 44,525, 9,024 flops
     - 44,688, 9,029 flops
     - +163

The ECO adds exactly five flops. Its logic sits in the scheduler and the
registers, with one gate in the selector and the wiring in the top, so the
scheduler and register differences (+46) are the ECO's logic as this netlist
builds it. The
selector, the tracker and the rest do not change in the RTL beyond that
gate, and their differences are the response of synthesis to the changed
source, as for ECO 1. Here it is larger: the estimate of the layout misses
the clock by 1.82 ns (the base by 0.76 ns), over the 15% at which synthesis
aims at what is in reach instead, and that moves the tracker and
the selector. The ECO itself is made on the routed ``eco1`` database, where
nothing else moves. On the synthesized netlist (OpenSTA, ideal clocks, no
wires, the function constraints) the flags have 1.66 ns of slack, the
selector's credit count 2.64 ns, ``slot_point`` 4.73 ns and ``MODE_HOP``
5.60 ns.

The revision's bench checks blanking at the end of its ``registers`` run
with the cases ``hops`` and ``hops_under`` (see *Wimereux-RSMP reference
model*), comparing every point with the model and ``STATUS`` after each.
Each check was seen to fail on a copy with one change, built by Verilator
with the flags that sign-off uses and run with ``+test=registers`` outside
sign-off:

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - the ``eco1`` RTL
     - ``hops`` fails at point 567 (a point of block 3)
   * - no drop at the emit (``slot_point <= emit``)
     - ``hops`` fails at point 567
   * - offset compare against 228 instead of 229
     - ``hops`` fails at point 567 (block 4 is kept)
   * - ``>=`` instead of ``>`` against the threshold
     - ``hops_under`` fails at point 126
   * - threshold 0 not taken as off
     - ``hops`` fails at point 0
   * - residuals checked before lock
     - fails at the first ``STATUS`` check (bit 3 set by an unlocked stream)
   * - flag not cleared when pass k+2 writes
     - ``hops`` fails at point 782 (block 7 dropped)
   * - flags not cleared at a stream start
     - ``hops`` fails at point 1,347 (block 1 of the second stream dropped)
   * - no clearing write of ``MODE_HOP``
     - fails at the ``STATUS`` check after the clearing write
   * - ``hops`` with its ``SPARE`` write before the stream
     - ``hops`` fails at point 135 (block 1 dropped)

After the base testbench was refactored, both patches were rebuilt on it
(``eco/rebuild_patches.py``). The white-box benches of each revision now read
that revision's cases. ``signoff run signoff/rsmp.toml -D variant=ecoN --only
lock,design,bench,mutants,coverage`` passes for eco1 and eco2, with 98.8% of
lines and 98.6% of branches. With the bench's overload case, the whole
release runs of both revisions give 26 of 30 and 17 of 20 by the main bench
alone, the release bars. The default draw puts no mutant into the ECO logic,
so the fault tables above remain the evidence for it.

ECO 3 revision
~~~~~~~~~~~~~~

The ``eco3`` revision is ECO 2 with a new resume rule for the selector after
an overrun. In the base, ``eco1`` and ``eco2`` a stall that costs one block
at the workload's density costs every later block of the stream its tail
(*Overload*). In ``eco3`` a stall costs the blocks that the walk was held in
or resumed into, and the stream is whole again once output flows. With
``out_ready`` high the revision gives exactly the points of ``eco2``.

Walk against the writers
^^^^^^^^^^^^^^^^^^^^^^^^

The selector's lag is the number of tags written past the next phase that it
reads. With ``out_ready`` high and the workload's grid (about 1.27 points an
interval, 0.98 points a cycle) the RTL gives these times, in tags written,
as the ``stall_long`` run shows them in the selector:

.. list-table::
   :header-rows: 1

   * - Event
     - Tags written
   * - pass k starts
     - 224k + 257
   * - pass k ends, the walk of block k starts
     - 224k + 460
   * - the walk of block k ends
     - 224k + 679
   * - pass k+2 starts, block k is abandoned if still walked
     - 224k + 705

The walk of a block takes about 286 cycles against a block period of 291, so
the unstalled walk starts each block at a lag of 460 and leaves it about 26
tags (34 cycles) before pass k+2 starts. These 34 cycles set the stall that
the workload survives from an empty FIFO (243 to 257 cycles, *Overload*).
The phase buffer stops the reader at a lag of 509.

The base rule resumes at the first interval of block k+1 when pass k+2
starts, at a lag of 482. Resuming costs about 25 cycles (the start, the
realignment of G and the first phase reads), so the walk reaches interval
about 210 of block k+1 when pass k+3 starts, and the same happens to every
later block. The walk gains only about 5 cycles a block, which never makes
up 22 samples and the restart.

Resume rule
^^^^^^^^^^^

After an abandon the ``eco3`` selector resumes at the phase 452 tags behind
the next tag, where that phase lies at offset 16 or more of a block after the
abandoned one. With the next tag at 224b + o, that phase is offset o - 4 of
block b - 2, so the rule applies when o is 20 or more and block b - 2 is
after the abandoned block. Otherwise the walk resumes at the first interval
of the block after the abandoned one, as the base does. The walk then moves
G forward without emitting, as in the base.

At the abandon of block k at the start of pass k+2 (next tag 224k + 705 or
706, depending on how the samples fall against the core clock) the walk
resumes at offset 29 or 30 of block k+1. It has about 194 intervals to walk,
which with the restart takes about 273 cycles, so it leaves block k+1 about
18 cycles before pass k+3 starts and starts block k+2 about 10 cycles after
its pass has ended. Each later block gains about 5 cycles, and the walk is
back at its unstalled lag within two blocks.

When o is below 20 and block b - 2 is the block after the abandoned one, its
start lies at a lag of 448 to 467, no more than 7 tags behind the unstalled
walk, and that block is walked whole. Where block b - 2 is the abandoned
block itself, the next block's start lies at a lag below 448 and is walked
whole too. This is the case of a phase-buffer stop in
the second half of a block, and of the second abandon of each stall in the
``overload`` case.

The rule keeps these properties:

- The resume point always lies past the abandoned block, so no point is
  given twice, and G is never moved back. Every point given is one that the
  unstalled stream would also give, in the same order, as long as the phase
  does not fall back by a grid step within the skipped intervals (the base
  has the same limit at a block's start).
- The resume point's phases are intact (its lag is below the reader's stop
  at 509). Where its block's pass has not yet ended, the reader waits for it
  as usual.
- A single abandon cuts the abandoned block and at most the first 30 or so
  intervals of the next one.

With ``out_ready`` high again from cycle R, every block whose pass ends more
than two block periods (582 cycles) after R is given whole in every lane.
The resume point is taken at the abandon. Where output is still stalled
then and returns 40 to 75 cycles later, the resumed block can no longer be
finished, and the walk loses the end of that block and the start of the
next as well. A stall of 300 to 600 cycles can therefore cost three or four
blocks instead of two, depending on where it falls, but never a block whose
pass ends later than the bound. On a coarse grid the walk could have walked
the next block whole from its start, so there the rule gives up the first 30
or so intervals of that block where the base loses nothing of it (at 0.5
points an interval, about 14 points more for the same stall).

A new stream's first sample still ends the old stream at once. Its walk
starts at the lock sample with G = phase(s0), and the resume rule does not
apply there.

Overrun count
^^^^^^^^^^^^^

``OVERRUN_COUNT`` counts each block that loses points once. An abandon
counts the abandoned block. A resume of the trail rule past the first
interval of a block counts that block when the walk takes the resume
point's phase and leaves its start state. The stream's first start at the
lock sample is not a resume and counts nothing. Both counts travel as marker
slots, which need no output credit, so they reach the register file within
about 25 cycles also while ``out_ready`` is low. The selector's existing key
of the last counted block (stream and block number) keeps a block that is
resumed into and then abandoned from being counted twice.

The count is exact wherever the cut part of a block holds a grid point,
which at the workload's grid it always does (the skipped start holds about
38 points). On a very sparse grid a cut part can hold none, and the block is
still counted. A block blanked by ECO 2 counts like any other, since
``OVERRUN`` and ``OVERRUN_COUNT`` do not depend on blanking. The rest of an
old stream that a new stream ends is counted as one block, as in the base.

Stalls at the workload's grid
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The model's overload timeline (*Wimereux-RSMP reference model*, section
"Overload timeline") follows the selector cycle by cycle and gives the same
events as the RTL in every run compared. For one stall of ``out_ready``
after 1,500 points of the ``workload`` case (``python3 model/studies.py
overload``):

.. list-table::
   :header-rows: 1

   * - Stall (cycles)
     - Base rule: blocks, points, count
     - ``eco3``: blocks, points, count
     - ``eco3``: whole again from block
   * - 250
     - none
     - none
     - every block
   * - 270
     - 6 to 31, 544, 26
     - 6 and 7, 50, 2
     - 8
   * - 300
     - 6 to 31, 575, 26
     - 6 and 7, 82, 2
     - 8
   * - 600
     - 6 and 7, 378, 2
     - 6 and 7, 377, 2
     - 8
   * - 1,200
     - 6 to 9, 944, 4
     - 6 to 9, 944, 4
     - 10
   * - 270, twice, 291 cycles apart
     - 6 to 8, 370, 3
     - 6 to 8, 370, 3
     - 9

The longest stall without loss is 256 cycles at this place. From 600 cycles
on, both rules resume after a phase-buffer stop at a block's start, and they
lose the same blocks. The loss of ``stall_long`` moves between 50 and 52
points with the phase of ``clk`` against ``adc_clk``; the lost blocks and the
count do not.

Implementation
^^^^^^^^^^^^^^

The resume point comes from the selector's own tag count (``tag_block``,
``tag_offset``): a decrement of the block by 2, an offset less 4, a test of
the offset against 20, and a compare with the abandoned block. The abandoned
block is taken from registers alone (``walk_block`` for an abandon at a pass
start, else ``stop_block``), so that the compare is ready early and only the
abandon itself comes late. The reader's next block, offset and lag by the
other rules are formed as before, and a small module, ``rsmp_walk_resume``,
takes the resume point in their place when the rule applies. It is kept as a
module of its own so that those next-state nets stay whole in the
synthesized netlist, where the ECO on the routed layout finds them equal to
the ``eco2`` nets and reuses them. The count of a resumed block is one more
marker slot, whose valid, marker and block pass through the same module.
No flop is added.

ECO 4 and ECO 5 revisions
~~~~~~~~~~~~~~~~~~~~~~~~~

The ``eco4`` revision is ``eco3`` and the ``eco5`` revision is the base, each
with the same change to ``rsmp_block_sched``. Where no pass is outstanding
at a stream's first sample and none starts in that cycle, they give exactly
the points of the revision that they start from.

- ``earlier_passes`` (two bits) is loaded at the first sample with the passes
  then outstanding, counted as ``outstanding`` would count them at the end of
  that cycle. While it is not zero, a last-knot write (``pass_written``)
  decrements it and leaves ``blocks_done`` and ``final_done`` alone.
- A last pass that starts in the cycle of the first sample is counted into
  ``earlier_passes`` too. It writes its half from the next cycle on and sets
  that half's ``half_written`` to its old block number, which the new
  stream's first pass of that half replaces before the selector reads it.
  In ``eco4`` that first write also clears the ECO 2 flag of its block,
  which the first sample has already cleared.
- ``outstanding`` and ``pass_busy`` count every pass as before, so the clock
  gates stay open until the old pass has written its last knot.

At a first sample at most one pass can be outstanding, the old stream's last
pass, because its normal passes never wait for the selector and end within
about 270 cycles of its last sample. The count has two bits so that it takes
the same values as ``outstanding``.

ECO 6 and ECO 7 revisions
~~~~~~~~~~~~~~~~~~~~~~~~~

The ``eco6`` revision is ``eco4`` and the ``eco7`` revision is ``eco5``, each
with the same four changes. With ``out_ready`` high on the workload's grid
they give exactly the points of the revision that they start from.

- The lanes' spare register holds knot 0 of the next block. Once the walk
  has crossed into that block, the register holds the left knot of the
  block's first interval until that interval's first point takes it. The
  spare read takes only a slot in which the lanes already hold both
  knots of the interval (its second or later point). Such a slot carries no
  read of its own, and by then the walk owes no spare knot, so whatever holds
  the walk at a block's first interval (a full output FIFO, say), its points
  take their own left knot. On a grid with no interval of two points no such
  slot comes, and each block change costs one slot for the read of the new
  block's first knot.
- An interval that holds no point and is walked with knot i+1 already the
  right knot of the lanes' pair reads knot i+2 into the pair in the same
  cycle, as a shift read. The next interval can then emit at once, so the
  walk takes one cycle for every interval and every further point of an
  interval, on sparse grids as on dense ones. On a grid of one point an
  interval or fewer a block's walk then takes about one cycle an interval,
  within the 291 cycles between passes, and the runs at 0.35 and 0.50
  points an interval lose no block.
- In the realignment after an overrun, a shifted step ``GRID_STEP`` << j of
  2^31 or more is not tried. G lies less than 2^31 behind phase(s), so such a
  step would overshoot it, and its 32-bit sum would wrap. The realignment
  then moves G onto the first grid point at or after phase(s) for every
  ``GRID_STEP`` below 0x80000000.
- ``STATUS.LOCKED`` reads 0 in the cycle after a stream's first sample word
  reaches the core. In that cycle ``stream_active`` is already set and the
  tracker still holds the previous stream's lock, which it clears one edge
  later.

The selector's read rules are otherwise those of *Knot selector* and, in
``eco6``, of *ECO 3 revision*. The reference model's cycle model of the
selector (*Wimereux-RSMP reference model*) follows both read rules and the
realignment, so the stall runs compare their lost blocks with it exactly.
