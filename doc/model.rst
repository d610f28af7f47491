Wimereux-RSMP reference model
=============================

The reference model is a bit-exact Python description of ``rsmp`` as the
*Wimereux-RSMP specification* defines it. It takes the ADC cycles of a run and
the register writes made before it, and gives the points that the block puts
out with ``out_ready`` held high, together with ``STATUS``,
``OVERRUN_COUNT`` and ``POINT_COUNT`` at the end. Every unit is also callable
on its own, so that an RTL author can check a unit against it.

The model needs Python 3 and its standard library. The studies also use
NumPy.

Running it
----------

.. code-block:: sh

   python3 model/gen_cases.py                # writes every case into tests/cases/
   python3 model/gen_cases.py wrap gains     # only the named cases
   python3 model/rsmp_model.py tests/cases/workload tests/cases/breaks
   python3 model/studies.py                  # both studies, about 30 s
   python3 model/studies.py digits --quick

``rsmp_model.py`` given case prefixes reads each case's stimulus back from
its files, reruns it and compares the result with the expected files. The
generator is deterministic, so the files change only when the model or a case
changes.

The unit model gives the unstalled output only. Stalls move the selector
against the writers cycle by cycle, which the overload timeline of the
``eco3`` copy follows (see *Overload timeline*). The testbench checks a
stalled run as an ordered subsequence of the expected points, and finds the
block of every missing point from the case's trace.

Unit functions
--------------

All of these are in ``model/rsmp_model.py``. Words are Python integers in
the hardware's bit layout, and signed quantities are plain signed integers.

.. list-table::
   :header-rows: 1

   * - Function
     - Returns
   * - ``csd_g(value)``
     - g times a signed value with the seven shifted terms, each shifted on
       its own
   * - ``forward_terms(samples)``
     - z(n) in Q15.9 for n = 0 to N-2
   * - ``forward_stream(samples)``
     - solve-buffer words ``{y(n), z(n)[23:4]}`` for n = 0 to N-1, the last
       with a stored z of 0
   * - ``back_pass(words, start, count, first_zero)``
     - knot words ``{y(i), M'(i)[23:4]}`` for i = start down to
       start-count+1, in that order. ``first_zero`` makes it a last pass
       (M'(start) = 0); otherwise M'(start+1) = 0 and the caller drops the
       first 31 results
   * - ``normal_pass_count(count)``, ``knot_blocks(words, complete=True)``
     - the number of normal passes of a stream, and every block's knot words
       keyed by block, each list starting at knot 224k
   * - ``interval_block(index, count)``
     - the block whose knots serve an interval (the last pass can hold up to
       254 intervals)
   * - ``quadrature(aux, m)``, ``cordic_angle(i, q)``, ``angles(aux)``
     - I(m) and Q(m), the 16-bit angle, and a(m) of a whole stream
   * - ``tracker(aux, gains)``
     - ``(tags, residuals, lock_sample)``. ``gains`` is a ``LOOP_GAIN`` word
       or a tuple (KP, KF, KC). Residuals are None where a(m) is undefined,
       and the lock sample is None for a stream that never locks
   * - ``tracker_states(aux, gains)``
     - the same and P(n), F(n), C(n), a(m) and the seed sum W
   * - ``select(tags, lock_sample, step, last_interval=None)``
     - points ``(index, numerator, denominator)`` in walk order
   * - ``fraction(numerator, denominator)``
     - t
   * - ``weights(t)``
     - ``(w0, w1, w2, w3)``
   * - ``evaluate((knot_i, knot_i1), weights)``
     - one lane's Q14.2 output as a signed value
   * - ``pack_point(values)``
     - the 64-bit point, lane 0 in bits 15:0
   * - ``resample_stream(aux, lanes, grid_step, loop_gain, ended=True)``
     - one stream through every unit, with each point's index, t, weights
       and values
   * - ``adc_crossing(stim_cycles)``
     - the words written into the ADC crossing, ``("sample", cycle, aux,
       meas)`` or ``("break", cycle, skew)``
   * - ``run_case(stim_cycles, cfg_writes)``
     - ``(points, status, overrun_count, point_count)``
   * - ``run_case_detail(stim_cycles, cfg_writes)``
     - every stream with its tracker state, knots and points, and the
       register file

``stim_cycles`` holds ``AdcCycle`` objects or packed stimulus words, and
``cfg_writes`` is a list of (address, data) pairs applied before the first
ADC cycle. A stream still running at the end of the stimulus gives only the
blocks of its normal passes. Every generated case ends idle, so this never
applies to them.

Case files
----------

Each case ``NAME`` has the files below in ``tests/cases/``. They are read by
``$readmemh``, and each begins with a comment line naming the generator. A
counted file holds the count of entries in its first word and the entries
from word 1 on.

.. list-table::
   :header-rows: 1

   * - File
     - Counted
     - Word
   * - ``NAME.stim``
     - yes
     - one ADC cycle, 76 bits: ``adc_meas_data`` in 47:0, ``adc_aux_data``
       in 59:48, ``adc_aux_valid`` in 64, ``adc_meas_valid`` in 71:68,
       in 72 a 1 where ``adc_rst_n`` is low at that cycle's edge, and in 73
       a 1 on the first cycle of a reset whose fall comes 2 ns after the
       edge before it instead of 10 ns
   * - ``NAME.cfg``
     - yes
     - one register write, address in 39:32 and data in 31:0, made before
       the first sample
   * - ``NAME.exp``
     - yes
     - one expected point, 64 bits
   * - ``NAME.sts``
     - no
     - ``STATUS``, ``OVERRUN_COUNT`` and ``POINT_COUNT`` after the run has
       drained
   * - ``NAME.streams``
     - yes
     - one stream, five 32-bit fields from the top: its first ADC cycle (the
       stimulus word number less one), samples, lock sample (all ones if it
       never locks), number of its first point, points
   * - ``NAME.trace``
     - yes
     - one point, 40 bits: stream number in 39:32, interval in 31:16, t in
       15:0

The last two are for finding where a mismatch starts. Every case opens with
40 cycles flagged as ADC reset and then 1,032 idle cycles, which cover the
two synchronizer edges, the break word and the hold-off. The power-on writes
fit well inside that idle time. Every case ends with 1,200 idle cycles,
longer than the drain of the last stream.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - ADC cycles
     - Streams (samples)
     - Points
     - Exercises
   * - ``workload``
     - 9,972
     - 7,700
     - 9,710
     - throughput and power activity. The auxiliary fringe chirps from
       0.1225 to 0.1275 cycles per sample, the lanes are band-limited to
       0.04 cycles per sample at a peak of 1,950 codes, and ``GRID_STEP`` is
       0x191A. The stream asks for 0.981 points per core cycle, and its
       busiest block for 291 points, the 291 core cycles of a block. At 35
       blocks the stream takes the block number past 32
   * - ``overload``
     - 12,672
     - 10,400
     - 1,644
     - stalls that cost single blocks, for the bench's ``stall_long`` run.
       The fringe and lanes are those of ``workload`` with another seed,
       and ``GRID_STEP`` is 0xC8D8, eight times the workload's rule, so the
       stream asks for about 0.12 points per core cycle. At this density
       the walk catches up after a stall, which it never does at the
       workload's. The stream has 46 normal passes, so blocks up to 43 can
       be abandoned
   * - ``breaks``
     - 9,331
     - 500, 520, 540, 600, 460
     - 1,890
     - the four stream ends with samples offered straight on: one cycle of
       valids low, one cycle with lane 2 invalid, an idle gap, and 30 cycles
       of ADC reset. Every stream locks and gives points from its last pass
   * - ``short``
     - 10,486
     - 1, 2, 60, 300, 479, 480, 700
     - 1,570
     - streams with no interval, no lock and short last passes. At 479
       samples the last pass is the longest, 255 knots. At 480 the break's
       write of sample 479 starts normal pass 1 and the last pass has 32
       knots
   * - ``wrap``
     - 4,704
     - 500, 900
     - 707
     - tags running backward (no point), then the 32-bit wrap of the tags
       after lock (interval 143), non-increasing intervals after lock (529
       to 536), and a noise burst
   * - ``saturate``
     - 5,304
     - 1,400, 600
     - 1,373, 538
     - the largest outputs that 12-bit samples can reach (-12,688 to
       12,684) and full-scale steps, then a full-scale tone at 20 MHz on
       every lane, whose overshoot reaches 11,259 (2,814.75 codes)
   * - ``gains``
     - 3,772
     - 1,500
     - 1,308
     - ``LOOP_GAIN`` = 0x000D0803 (KP 3, KF 8, KC 13) and ``GRID_STEP`` =
       0x1A00, written before streaming

   * - ``adc_reset``
     - 11,724
     - eight of 250
     - 160 each
     - an ADC reset after each stream end, falling 2 to 47.5 ns after the
       edge with valids low, in steps of 8 ns or less, while the break word
       is written and its pointer crosses to the core

Every case ends with ``STATUS`` = 0x002 (``STREAM_BREAK``), except
``breaks`` with 0x003, and ``OVERRUN_COUNT`` = 0.

A real auxiliary signal carries no direction, because the quadrature filter
turns a fringe of negative frequency into the same increasing angle as the
positive one. The backward stream of ``wrap`` is therefore a fringe at
exactly half the sample rate (codes +1,500 and -1,500 alternating, with no
noise). Its angle steps by exactly half a cycle, which the seed reads as
-0.5 (0x8000 is negative in Q0.16), so the tags fall by 0x8000 every sample
and every interval is stepped over.

A noise burst does not make an interval non-increasing. The frequency term
carries the loop through 12 samples of full-scale noise, and the proportional
term alone (at most half a cycle times 2^-3) cannot outweigh a frequency of
0.118 cycles per sample. The forward stream of ``wrap`` has both a burst
(samples 300 to 311) and a sweep that slows to 0.02 cycles per sample over
samples 450 to 609. The loop frequency overshoots below zero during the slow
part, so the tags of intervals 529 to 536 fall. The loop then settles again
(largest residual 2,379 over the last 200 samples). Slowing more quickly
than this, or more deeply, lost the track for the rest of the stream in our
trials, while ``LOCKED`` stayed high.

The outputs cannot saturate. With the magnitude of M' at most 4,096 and the
magnitudes of w2 and w3 adding to at most 0.75 (at t = 1/2), an output is at most 2,048 + 0.75 x 4,096 = 5,120 codes,
or 20,480 in Q14.2. The largest that a 12-bit stream actually reaches is set
by the Lebesgue constant of the cubic spline, 1.549, which gives about 3,172
codes. ``saturate`` reaches it on lanes 0 and 1 with full-scale codes that
alternate except for one repeat every eight samples, matching the signs of
the cardinal spline at t = 1/2. Lane 2 has full-scale steps every 37
samples and lane 3 every 3 samples.

The second stream of ``saturate`` is the common case of an output above the
ADC's range. A full-scale tone at a quarter of the sample rate (20 MHz),
sampled 45 degrees off its peaks, gives pairs of equal full-scale codes. With
M' = -A/2 at both knots the spline between them peaks at A (1 + 3tu/2), which
is 1.375 A = 2,814.75 codes at t = 1/2, or 11,259 in Q14.2. The lanes carry the
tone one sample apart. The generator checks that the stream's points peak
within 0.5% of that value away from the stream's end, where the natural end
condition lets the last intervals swing to 11,336, and that no output of the
case reaches the Q14.2 limits.

Tracker latency
---------------

The model counts the loop in samples. The residual r(m) is used by the update
at n = m + 5, which forms S(m + 6). Because a(m) needs x(m + 1), that update
comes four samples after the sample that completes r(m).

Study of CSD digits
-------------------

We compared the stored z (Q15.5) and the stored M' (Q14.6) of the
fixed-point recursions with double-precision recursions using the exact g,
over the same passes, on 40 streams of 2,000 uniform random full-scale
samples. The digits are chosen greedily, each the signed power of two
nearest to what is left of g. For seven digits this gives exactly the
specification's terms. Errors are the stored word less the exact value, in
stored LSBs, so truncation alone gives up to 1 LSB and 0.58 LSB rms. "Off"
counts stored words more than 1 LSB from the exact value truncated.

.. list-table::
   :header-rows: 1

   * - Digits
     - g error
     - z max
     - z rms
     - z off
     - M' max
     - M' rms
     - M' off
   * - 3
     - -3.7e-4
     - 167.1
     - 52.4
     - 78,191
     - 515.9
     - 159.7
     - 71,492
   * - 4
     - 1.2e-4
     - 52.9
     - 16.6
     - 74,447
     - 163.3
     - 50.5
     - 70,395
   * - 5
     - -4.9e-6
     - 2.88
     - 0.85
     - 3,424
     - 7.60
     - 2.20
     - 35,965
   * - 6
     - -1.0e-6
     - 1.33
     - 0.50
     - 0
     - 2.60
     - 0.82
     - 413
   * - 7
     - -8.8e-8
     - 1.02
     - 0.46
     - 0
     - 1.58
     - 0.68
     - 0
   * - 8
     - -2.9e-8
     - 1.02
     - 0.44
     - 0
     - 1.57
     - 0.67
     - 0
   * - 9
     - 1.3e-9
     - 1.02
     - 0.43
     - 0
     - 1.65
     - 0.67
     - 0

The table covers 79,960 stored z and 72,000 stored M' (``python3
model/studies.py digits``). Six digits keep z within one LSB but not M', so
seven is the fewest that keeps both stored terms within one LSB of the
truncated exact value. More digits gain nothing that can be measured.

Rounding of the stored term
---------------------------

The base model truncates the stored M', as the base revision does. The ECO 1
revision (``eco/eco1.patch``, built into ``build/eco1/src`` by ``make
eco-source ECO=eco1``) rounds it half to even. Its model takes a
``rounding`` option, ``"truncate"`` or ``"half_even"`` (``TRUNCATE`` and
``HALF_EVEN``), in ``back_pass``, ``knot_blocks``, ``resample_stream``,
``run_case_detail``, ``run_case`` and ``check_case``. The default,
``ROUNDING``, is ``"half_even"`` in that revision, so its generator and its
case check give the revision's values, and ``rounding="truncate"`` gives the
base revision's. The loop keeps M' at full width, and the stored z is still
truncated. The revision adds three unit functions:

.. list-table::
   :header-rows: 1

   * - Function
     - Returns
   * - ``stored_term(term, rounding)``
     - one M' cut from Q14.10 to the stored Q14.6
   * - ``pass_terms(words, start, count, first_zero)``
     - M' in Q14.10 of one pass, for i = start down to start-count+1
   * - ``knot_writes(words, rounding=...)``
     - the knot buffer writes of an ended stream in write order, as
       ``(address, M' in Q14.10, word)``: the normal passes from knot 224k+224
       down to 224k, then the last pass, block k in the half k mod 2

The patch holds no case file. ``make eco-source`` writes the revision's
cases into the copy with the copy's own generator
(``build/eco1/src/model/gen_cases.py``). Every expected file (``.exp``)
changes, in 5% of the points (498 of the workload's 9,710), and the
stimulus, register and stream files stay as in the base. The revision adds
one case:

.. list-table::
   :header-rows: 1

   * - Case
     - ADC cycles
     - Streams (samples)
     - Points
     - Exercises
   * - ``rounding``
     - 3,472
     - 1,200
     - 1,072
     - the stored terms that the rounding decides. Each lane walks through
       segments of 150 samples of alternating full-scale codes (the largest
       M', 4,094.99), random full-scale codes, small codes (-3 to 3) and
       sparse single steps, each lane starting at its own kind. Every lane
       stores exact halves of both parities and both signs, and terms from
       -8 to -1 in Q14.10, whose rounding to 0 carries through every bit of
       the word

For that case the generator also writes ``rounding.knots``, counted, one
knot buffer write a word of 56 bits: the lane in 55:52, flags in 48:44, the
address in 40:32 and the word in 31:0, lane after lane and in write order
within a lane. The flags mark an exact half kept even (bit 44), an exact half
rounded up to even (45), a negative term (46), a term of magnitude 4,094 or
more (47) and a term from -8 to -1 (48). The generator stops if a lane lacks
any of the five. Per lane the case has 1,205 writes, 155 to 159 halves kept
even, 18 to 31 rounded up, 276 or 277 largest and 6 or 7 that carry through every
bit.

We reran the stored-term error study of seven digits with each rounding
(``python3 build/eco1/src/model/studies.py rounding``), on the streams of
the digit study (40 streams of 2,000 uniform random full-scale samples,
72,000 stored M'). Errors are the stored word less the exact value, in
stored LSBs:

.. list-table::
   :header-rows: 1

   * - Rounding
     - Mean
     - RMS
     - Largest
   * - truncate (base)
     - -0.585
     - 0.677
     - 1.581
   * - half_even (ECO 1)
     - -0.116
     - 0.363
     - 1.099

The mean left after rounding is the loop's own, because every shifted term
of the multiply is truncated: M' in the loop register is 1.86 LSB of Q14.10
(0.116 stored LSB) low on average over the same passes. The digit study
keeps truncation in both revisions, since the digits were chosen against
it.

Study of tag accuracy
---------------------

We ran the tracker on a fringe of 1,800 codes with 1 LSB rms of Gaussian
noise, over linear chirps of 4,000 samples, eight random starting phases
each, and compared each tag from lock on with the true phase after removing
the whole-cycle offset of the seed (``python3 model/studies.py tags``).

.. list-table::
   :header-rows: 1

   * - Sweep
     - Lock sample (min, median, max)
     - Max error
     - RMS error
   * - 9.2 to 10.8 MHz
     - 84, 90, 122
     - 28.3 mrad
     - 11.2 mrad
   * - 19.2 to 20.8 MHz
     - 84, 84, 84
     - 1.8 mrad
     - 0.5 mrad
   * - 29.2 to 30.8 MHz
     - 84, 84, 89
     - 22.8 mrad
     - 11.4 mrad
   * - 6 to 34 MHz
     - 117, 132, 139
     - 50.9 mrad
     - 10.9 mrad

The mean error is below 0.3 mrad in every sweep. Most of the error is the
ripple of the three-tap quadrature filter at twice the fringe frequency,
which the loop attenuates. The filter's Q to I ratio is sin(2 pi f), and the
angle ripple is atan((1 - s) / (2 sqrt(s))) for a ratio s. That ripple is 172
mrad at 10 and 30 MHz and vanishes at 20 MHz.

The pull-in over 20 random phases of a constant fringe locks at sample 84,
the earliest possible, at 10, 20 and 30 MHz. At 5 MHz the tracker never
locks. There the ripple is 463 mrad, above the lock limit of 1/16 cycle (393
mrad), so a loop that tracks the true phase never sees 64 small residuals in
a row. Only a faster loop (KP 2), which follows part of the ripple, locked
there in some trials, late and with tag errors above 100 mrad. The ripple
reaches the limit at about 5.9 MHz and again at about 34.1 MHz, so the lock
range with this filter is about 6 to 34 MHz.

The default ``LOOP_GAIN`` (KP 3, KF 7, KC 12) is stable. Its largest
closed-loop pole radius, with the five-sample residual delay, is 0.948, the
smallest among the sets below. No other set is clearly better.

.. list-table::
   :header-rows: 1

   * - KP, KF, KC
     - Pole radius
     - Max error, 9.2 to 10.8 MHz
     - RMS error
   * - 2, 7, 12
     - 0.990
     - 122.7 mrad
     - 25.2 mrad
   * - 3, 6, 11
     - 1.006 (unstable)
     - no lock
     -
   * - 3, 7, 11
     - 0.988
     - 123.5 mrad
     - 13.5 mrad
   * - 3, 7, 12
     - 0.948
     - 28.3 mrad
     - 11.2 mrad
   * - 3, 7, 13
     - 0.978
     - 38.8 mrad
     - 11.3 mrad
   * - 3, 8, 13
     - 0.986
     - 111.4 mrad
     - 12.3 mrad
   * - 4, 9, 15
     - 0.981
     - 161.8 mrad
     - 9.1 mrad
   * - 5, 10, 16
     - 0.996
     - 233.6 mrad
     - 23.7 mrad

The larger maxima of the slower sets come from the settling just after lock.
The study prints a few more sets, all of which lock at sample 84 at 10, 20
and 30 MHz except (3, 6, 11).

ECO 2 revision
--------------

The model of the ``eco2`` copy (``make eco-source ECO=eco2``, then
``build/eco2/src/model/``) adds mode-hop blanking as the specification's
*ECO 2 revision* defines it. The switch ``BLANKING`` (True in that copy)
and the keyword ``blanking`` of ``resample_stream``, ``run_case_detail``,
``run_case`` and ``check_case`` turn it off, which gives the ``eco1``
model. The base and ``eco1`` models have no blanking.

.. list-table::
   :header-rows: 1

   * - Function
     - Returns
   * - ``residual_size(r)``
     - the size of a residual in 1/512 cycle as the comparator forms it
   * - ``hop_marks(residuals, lock_sample, thresholds)``
     - the set of marked blocks of a stream, and whether any residual
       exceeded its threshold. ``thresholds[m]`` is ``SPARE`` when r(m) is
       checked
   * - ``resample_stream(..., thresholds=None, blanking=BLANKING)``
     - as before, without the points of marked blocks, and with
       ``hop_marks`` and ``hop_seen`` on the result

In this copy a register write may also be (address, data, cycle): a write of
``SPARE`` that the bench makes once the stimulus has reached that ADC cycle.
It sets the threshold of the residuals of every sample from that cycle on,
and the model refuses such a write to any other register. In ``NAME.cfg``
the cycle is in bits 63:40, and a file with such a write has 16 digits a
word. The real write reaches the core some 10 ADC cycles later, so a case
may make it only where every residual within 64 samples of it is below both
thresholds, which the generator checks.

Two cases exercise blanking. The bench runs both at the end of its
``registers`` run.

.. list-table::
   :header-rows: 1

   * - Case
     - ADC cycles
     - Streams (samples)
     - Points
     - Exercises
   * - ``hops``
     - 5,880
     - 2,076, 500
     - 1,611
     - a fringe at 0.12 cycles per sample with hops of +0.25, -0.2, +0.2 and
       +0.3 cycle at samples 300, 772, 1,119 and 2,030. ``SPARE`` is 0 for
       the first hop and written to 24 at sample 560, during the stream.
       The hops mark blocks 3, 4, 5 and 9: the one at 1,119 marks block 4
       by its first residual alone, at the block's last sample, and block 9
       is the last block, whose flag is still set when the second stream
       starts and walks block 1 (flag 1). Blocks 7 and 8 reuse the flags of
       blocks 3 and 4. ``STATUS`` ends at 0x00A
   * - ``hops_under``
     - 3,372
     - 1,100
     - 966
     - ``SPARE`` = 24 before the stream, and hops of +0.0182 and -0.0178
       cycle at samples 330 and 780, whose largest residual sizes are exactly
       24, so nothing is dropped. Residuals before lock reach size 36, so
       only the lock keeps block 0 unmarked. ``STATUS`` ends at 0x002

Study of mode hops
~~~~~~~~~~~~~~~~~~

We hopped the phase of a constant fringe of 1,800 codes (1 LSB rms noise) at
sample 800 of 1,600, with eight random starting phases for each frequency
and hop, and ran the same fringe without the hop for the quiet residuals
(``python3 build/eco2/src/model/hop_study.py``, about 40 s). The
threshold must stay above the quiet residuals, which are the filter ripple.
The table gives, for two thresholds, the smallest hop (either sign) that
marked every trial, how many samples after the hop the last marking residual
came, and the largest tag error left after that residual.

.. list-table::
   :header-rows: 1

   * - Fringe
     - Quiet size
     - T = 24: smallest hop, spread, tail
     - T = 40: smallest hop, spread, tail
   * - 6.5 MHz
     - 27
     - every trial marked without a hop
     - 1/16 cycle, 32 to 75 samples, 301 mrad
   * - 10 MHz
     - 16
     - 1/32 cycle, 27 to 74 samples, 232 mrad
     - 1/16 cycle, 24 to 68 samples, 445 mrad
   * - 20 MHz
     - 0
     - 1/16 cycle, 27 to 71 samples, 307 mrad
     - 1/8 cycle, 29 to 66 samples, 502 mrad
   * - 30 MHz
     - 16
     - 1/32 cycle, 28 to 77 samples, 221 mrad
     - 1/16 cycle, 24 to 69 samples, 455 mrad
   * - 33.5 MHz
     - 27
     - every trial marked without a hop
     - 1/16 cycle, 31 to 75 samples, 335 mrad

Hops of 1/64 cycle were never caught at T = 40, and hops of 1/32 cycle in 3
to 7 of 8 trials at the edges of the lock range. A residual of a hop of size
J cycles peaks at about 512 J in size for hops up to 1/4 cycle, so a hop is
caught when it is larger than about T/512 cycle, and the tags keep an error
of up to about (T+1)/512 cycle (307 mrad for T = 24, 503 for T = 40) after
the last marking residual. The points after it are given. The marks end
within 77 samples of the hop, so a hop marks its own block, and the next one
when it falls within about 77 samples of the block's end. Over the lock
range a threshold of 27 or more kept every quiet stream unmarked in these
trials. A higher one misses more of the small hops and leaves a larger tag
error behind. T = 24 suits only fringes well inside the range, such as the
cases' fringe at 9.6 MHz (quiet size 17).

Overload timeline
-----------------

The model of the ``eco3`` copy (``make eco-source ECO=eco3``, then
``build/eco3/src/model/overload.py``) adds a cycle-level timeline of one
stream under stalls of ``out_ready``. The unit model says which points a
stream has. The timeline says which of them reach the output FIFO when the
selector falls behind the writers, and what ``OVERRUN_COUNT`` then reads. It
follows the specification's *Overload* and *ECO 3 revision*, with either
resume rule: ``"base"`` (the base, ``eco1`` and ``eco2``) or ``"eco3"``.
``RESUME_RULE`` is ``"eco3"`` in this copy.

The timeline steps one core cycle at a time. Cycle 0 is the cycle in which
the tag of sample 0 is written. It holds:

- the tag write of every sample, at the ADC rate of the stimulus
- the scheduler's normal passes and last pass, with ``half_started``,
  ``half_written`` and ``blocks_done`` as the selector sees them
- the selector's reader, phase queue and walk, register by register, with
  the realignment of G after a resume, the knot reads into the lane pair
  and the spare register, the FIFO credit, the half test, the phase-buffer
  stop and the resume point
- the slots from the selector to the read-port test, which drop points and
  count ``OVERRUN_COUNT``
- the output FIFO with its prefetch queue, and ``out_ready`` as the
  testbench drives it from the points that it has received

In the ``eco6`` copy the timeline takes that revision's read rules (the
spare read only in a slot in which the pair holds both knots, and the read
of the next knot over an empty interval) and its realignment, which skips a
shifted step of 2^31 or more (*ECO 6 and ECO 7 revisions*).

The grid points come from ``select`` of the unit model. The timeline stops
with an error if the walk emits a point that ``select`` does not give, so a
resume can move G only onto the unstalled grid.

.. code-block:: sh

   python3 model/overload.py --stall 270             # eco3, after 1,500 points
   python3 model/overload.py --rule base --events    # with its events
   python3 model/overload.py --stall 270 --gap 291   # and a second stall
   python3 model/studies.py overload                 # the study below, 4 s

``run(stream, stalls, rule)`` returns the events, the points given and
``OVERRUN_COUNT``, and ``summary(result)`` the lost blocks and points.
``case_stream(name)`` builds the stream of a case, and ``Stall(cycles,
after_points=N)`` or ``Stall(cycles, gap=G)`` describes a stall that starts
after the testbench has received N points, or G cycles after the stall
before it has ended.

Timing
~~~~~~

Outside the selector and the FIFO the timeline takes fixed latencies, fitted
to traces of the RTL:

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
     - Meaning
   * - tag cycle of sample n
     - (12,500 n + phase) div 9,620
     - both periods in ps. The phase sets where the stream falls against
       ``clk``. It is 6,707 ps for ``workload``, the first run of the
       bench's ``stall_long`` test with seed 0, and 5,227 ps for
       ``overload``, the run after it. Other cases take half a period
   * - ``PASS_AFTER_TAG``
     - 1
     - pass k starts in the cycle after the tag of sample 224k+256 is
       written, with 224k+257 tags written
   * - ``END_AFTER_TAG``
     - 1
     - the break's solve write, which the last pass waits for, comes one
       cycle after the tag cycle that sample N would have had
   * - ``DONE_AFTER_STEPS``
     - 8
     - ``blocks_done`` counts a pass 8 cycles after its last step, so 264
       cycles after a normal pass starts
   * - first kept step
     - 32
     - ``half_written`` shows pass k 33 cycles after it starts, and a last
       pass 2 cycles after
   * - ``PORT_DELAY``
     - 21
     - slot register to the read-port test (divider and weights)
   * - ``POINT_DELAY``
     - 33
     - emit to the point's write into the FIFO
   * - ``FIFO_CAPACITY``, ``PREFETCH``
     - 256, 4
     - points that ``free_slots`` counts, and the flop queue in front of
       ``out_data``

The walk stops when ``free_slots`` is no longer above the points in flight
plus one, so it keeps running for about 255 points into a stall. A resume
takes 26 cycles from the abandon to the first emit at the workload's grid: 5
until the first phase of the new position is at the head of the queue, 18
for the realignment of G (one pass of sixteen steps with its two tests), 1
to form G + ``GRID_STEP``, and 2 to take the interval's right phase and its
left knot.

Stall expectations for the bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The copy's generator writes ``tests/cases/workload.stalls`` beside the
workload case, with the losses that the timeline gives for the bench's stall
runs under ``RESUME_RULE``. After the generator's comment line, lines that
begin with ``#`` are comments, and each other line holds eight fields
separated by spaces:

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - run
     - the bench's name of the run
   * - first_at_points
     - ``out_ready`` falls at the first clk edge after the testbench has
       received this many points
   * - first_cycles
     - clk edges with ``out_ready`` low
   * - second_gap_cycles
     - clk edges with ``out_ready`` high between the two stalls (0 for no
       second stall)
   * - second_cycles
     - clk edges of the second stall (0 for none)
   * - lost_blocks
     - blocks that lose points, separated by commas, or ``-``
   * - lost_points
     - points of the case not given
   * - overrun_count
     - ``OVERRUN_COUNT`` at the end

The runs are ``stall_long`` (270 cycles), ``stall_1200`` (1,200 cycles) and
``stall_twice`` (270 cycles twice, 291 apart), each after 1,500 points. All
three are computed with the workload's phase of the first run after
power-up (seed 0). The bench runs the other two after the ``overload``
case, where the stream falls at other phases (2.29 and 0.91 ns). Over
phases of 0 to 9.6 ns in steps of 0.48 ns the lost blocks and
``OVERRUN_COUNT`` of all three runs stay the same, and so do the lost points
of ``stall_1200`` and ``stall_twice``. Those of ``stall_long`` move between
50 and 52.

Calibration against the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~

We ran the main bench's ``stall_long`` run (seed 0) on the ``eco2`` RTL,
which has the base rule, and on the ``eco3`` RTL, with a display of the
selector's events added to a copy of ``rsmp_knot_select``. The first stall
was set with ``+stall`` to each length of the study, and a second stall
after a gap of ``out_ready`` high was added to a copy of the bench for the
twice run. Each run also holds the ``overload`` case with its two stalls of
2,500 cycles. The timeline was then compared with every displayed event:
pass start, ``blocks_done``, walk start and resume with the position and
lag, block crossing, abandon with the walk's and the reader's positions and
the lag, the lost head of a resumed block and each ``OVERRUN_COUNT``
increment.

.. list-table::
   :header-rows: 1

   * - Stall
     - Base: events, lost points
     - ``eco3``: events, lost points
   * - 250
     - 105 of 105, 0
     - 105 of 105, 0
   * - 270
     - 276 of 276, 544 and 113
     - 260 of 260, 50 and 113
   * - 300
     - 276 of 276, 575 and 113
     - 260 of 260, 82 and 113
   * - 600
     - 252 of 252, 378 and 113
     - 261 of 261, 377 and 113
   * - 1,200
     - 254 of 254, 944 and 113
     - 267 of 267, 944 and 113
   * - 270 twice
     - 253 of 253, 370 and 113
     - 264 of 264, 370 and 113

Events count those of both cases that fall on the same cycle with the same
fields in the RTL and the timeline, leaving out the clearing of
``blocks_done`` at the start of the ``overload`` stream. Lost points are
those of ``workload`` and ``overload`` as the bench finds them, and the
timeline gives the same number in every block. The bench ends a run whose
stall loses nothing after the workload, so the 250-cycle runs hold no
``overload`` case. ``OVERRUN_COUNT``
agrees in every run. With the SRAM models' messages on, every FIFO write of
the base run at 270 cycles (9,166 and 1,531 points) falls on the same cycle
in the timeline, and every tag write of both cases lies on the tag-cycle
rule above. Stalls of 256 and 257 cycles give the same totals as the RTL
too (see below).

The ``eco3`` bench's own ``stall_long`` test reads ``workload.stalls`` and
runs ``stall_1200`` and ``stall_twice`` after the ``overload`` case. On the
``eco3`` RTL it passes with the generated file, and every event of its four
runs falls on the same cycle in the timeline, with each run's tag phase
fitted from its tag writes (6.71, 5.23, 2.29 and 0.91 ns).

In these runs every last pass waits for the walk to leave its half, so the
stream end was checked on the bench's ``short`` run with ``out_ready`` high.
Its streams of 300 and 479 samples start their last pass at the break's
solve write. With each stream's tag phase fitted from its tag writes, every
event of the streams of 300, 479, 480 and 700 samples falls on the same
cycle, apart from the clearing of ``blocks_done`` and the half registers at
a stream start, which a timeline of one stream does not have. The timeline
has no known difference from these traces.

Study of stalls at the workload's grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One stall of ``out_ready`` after the bench has received 1,500 points of
``workload``, which falls in block 6, and two stalls of 270 cycles with 291
cycles of ``out_ready`` high between them (``python3 model/studies.py
overload``). "Whole from" is the block from which on every block is given
whole.

.. list-table::
   :header-rows: 1

   * - Stall (cycles)
     - Rule
     - Lost blocks
     - Points lost
     - ``OVERRUN_COUNT``
     - Whole from
   * - 250
     - base
     - none
     - 0
     - 0
     - every block
   * - 250
     - eco3
     - none
     - 0
     - 0
     - every block
   * - 270
     - base
     - 6 to 31
     - 544
     - 26
     - 32
   * - 270
     - eco3
     - 6, 7
     - 50
     - 2
     - 8
   * - 300
     - base
     - 6 to 31
     - 575
     - 26
     - 32
   * - 300
     - eco3
     - 6, 7
     - 82
     - 2
     - 8
   * - 600
     - base
     - 6, 7
     - 378
     - 2
     - 8
   * - 600
     - eco3
     - 6, 7
     - 377
     - 2
     - 8
   * - 1,200
     - base
     - 6 to 9
     - 944
     - 4
     - 10
   * - 1,200
     - eco3
     - 6 to 9
     - 944
     - 4
     - 10
   * - 270 twice
     - base
     - 6, 7, 8
     - 370
     - 3
     - 9
   * - 270 twice
     - eco3
     - 6, 7, 8
     - 370
     - 3
     - 9

Up to 256 cycles nothing is lost with either rule. At 257 cycles the base
loses 532 points in 26 blocks and ``eco3`` 38 points in 2, the same as the
RTL. This falls in the specification's range of 243 to 257 cycles.

With the base rule a stall of 270 or 300 cycles costs every later block up
to block 31 the tail of its walk, 13 to 25 points a block. The last pass
waits for the walk to leave the half that it rewrites, and block 33 has no
pass k+2, so blocks 32 to 34 are walked to the end. With ``eco3`` the same
stalls cost blocks 6 and 7 only, and the walk keeps pace from block 8 on.

A longer stall holds the walk until the reader reaches its stop at a lag of
509. The abandon from the stop then comes while the point 452 tags back
lies in the abandoned block or before offset 16 of the next one, so both
rules resume at the start of the next block, at a lag of 459, from which
the walk keeps pace. At 600 and 1,200 cycles and in the twice run both rules
therefore lose the same blocks. At 1,200 cycles the abandon from the stop
comes at tag 224 x 12 + 13, where the point 452 back is offset 9 of block
10. Without the limit of offset 16 the walk would resume there and lose the
first 9 intervals of block 10 (11 points) as well.

In every ``eco3`` run the first whole block is the first or the second block
whose pass ends after ``out_ready`` rises again, inside the specification's
bound of two block periods.

Limits
~~~~~~

- Mode-hop blanking is not modelled. A blanked point still waits for a
  credit but takes none, so a case with marked blocks would lose fewer
  points in the RTL than in the timeline.
- One stream is run at a time, from the selector's reset state. A stall
  that holds a stream into the next stream's start is not covered.
- The tag phase is fitted for ``workload`` and ``overload`` in the bench's
  ``stall_long`` run. Other cases take half a period, and the lost points
  may then differ from the RTL by a few.
