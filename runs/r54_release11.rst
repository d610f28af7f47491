r54: release 1.1
================

Release 1.1 is one ``make signoff`` of base, ``eco1``, ``eco2`` and ``eco3``
on a clean checkout of commit ``289119b``. This record gives what each
revision's part of that run gave.

Run
---

``make signoff`` on a clean clone of ``289119b`` beside the project's
folder, with ``build`` a link to an empty folder, started at 16:06. Sign-off
found the locked limits there, and its ``lock`` check passed in every
revision.

Once the base's layout and views were written, the layouts and views of
``eco1``, ``eco2`` and ``eco3`` were built in the same checkout by the same
targets (``make ECO=eco1 eco-layout eco-views``, then ``eco2`` and ``eco3``,
at a lower priority), while the base's sign-off ran. They took 275 s, 298 s
and 413 s, and each revision's part then found its layout and views in
place. The four final DEFs are byte-identical (SHA-256) to the ones signed
off before: the 1.0 release run's for base, ``eco1`` and ``eco2``, and
r52's for ``eco3``.

The parts ran in turn up to ``eco1``'s own checks. At 18:31, with those
checks running, the script that starts the parts in turn was stopped, and
``eco1``'s part went on to its end under its own make. ``eco2`` and
``eco3`` were then run by the target that ``make signoff`` runs for them
(``make signoff-eco ECO=eco2``, then ``eco3``) in the same checkout, with
``eco2`` started at once beside ``eco1``'s own checks and ``eco3`` started
when ``eco2``'s sign-off had given its verdict, beside ``eco2``'s own
checks. The own checks use little memory and about 25 minutes, so this kept
the run inside the session. No two sign-offs ran at once.

Base
----

The flow rebuilt r46 from synthesis to GDS. Sign-off under ``--release``
took 58 minutes, DRC most of it::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  bench        17 of 17 items passed, 137 s
    PASS  coverage     3 of 3 items passed, 218 s
    PASS  equiv        6 of 6 items passed, 298 s
    PASS  slack        45 of 45 items passed, 372 s
    PASS  gatesim      24 of 24 items passed, 829 s
    PASS  mutants      2 of 2 items passed, 994 s
    PASS  ir           2 of 2 items passed, 1238 s
    PASS  lvs          11 of 11 items passed, 2102 s
    PASS  drc          3 of 3 items passed, 3463 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rsmp-base: 31 passed; not applicable: frozen, levels, faults

Every figure equals the 1.0 release run's: setup +0.551 ns at ss, hold
+0.111 ns at ff, 220.0 mW, IR drop 0.69% (12.5 mV), port skew 0.162 ns,
mutants 26 of 30 and 17 of 20, lines and branches 98.8% and 98.6%. The
project's checks passed::

    === layout: PASS in 15 s
    === scan: PASS in 37 s
    === targets: PASS in 29 s
    === density: PASS in 251 s
    ci: 4 passed, 0 failed
    equivalence synth: exit 0 in 85 s: Verdict: EQUIVALENT (exit 0)
    equivalence layout: exit 0 in 111 s: Verdict: EQUIVALENT (exit 0)
    equivalence damaged: damaged u_regs._0569_, suspects u_regs._0569_: caught

The base's part took 77 minutes.

eco1
----

``eco1`` started at 17:24 and found its layout and views in place. Its
sign-off under ``--release`` took 58 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  bench        17 of 17 items passed, 141 s
    PASS  equiv        6 of 6 items passed, 408 s
    PASS  mutants      2 of 2 items passed, 526 s
    PASS  frozen       5 of 5 items passed, 621 s
    PASS  gatesim      24 of 24 items passed, 854 s
    PASS  lvs          11 of 11 items passed, 2018 s
    PASS  drc          3 of 3 items passed, 3449 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rsmp-eco1: 32 passed; not applicable: levels, faults

Its figures equal the 1.0 release run's: setup +0.463 ns, hold +0.111 ns,
220.2 mW, IR drop 0.69%, port skew 0.162 ns, mutants 26 of 30 and 17 of 20,
lines and branches 98.8% and 98.6%, and 138 cells added, 46 removed, none
resized or moved, 450 nets rerouted. The project's checks passed::

    === frozen: PASS in 22 s
    === equivalence: PASS in 1003 s
    === scan: PASS in 41 s
    === reset: PASS in 2 s
    === density: PASS in 366 s
    ci: 5 passed, 0 failed

The synthesized and routed netlists were proved (83 s and 129 s). On the
damaged copy the checker ended INCONCLUSIVE after 785 s and named the
damaged cell (``u_regs._0569_``), which the script counts as caught, the
weakness listed since 1.0. ``eco1``'s part ended at 18:48.

eco2
----

``eco2`` started at 18:31, beside ``eco1``'s own checks, and found its
layout and views in place. Its sign-off under ``--release`` took 58
minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  bench        17 of 17 items passed, 200 s
    PASS  equiv        6 of 6 items passed, 438 s
    PASS  mutants      2 of 2 items passed, 606 s
    PASS  frozen       5 of 5 items passed, 683 s
    PASS  gatesim      24 of 24 items passed, 867 s
    PASS  lvs          11 of 11 items passed, 1901 s
    PASS  drc          3 of 3 items passed, 3451 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rsmp-eco2: 32 passed; not applicable: levels, faults

Its figures equal the 1.0 release run's: setup +0.442 ns, hold +0.107 ns,
220.4 mW, IR drop 0.69%, port skew 0.158 ns, mutants 26 of 30 and 17 of 20,
lines and branches 98.8% and 98.6%, and 149 cells added, 23 removed, 62
resized, 37 moved, 613 nets rerouted. The project's checks passed::

    === frozen: PASS in 195 s
    === equivalence: PASS in 1067 s
    === scan: PASS in 41 s
    === reset: PASS in 3 s
    === density: PASS in 413 s
    ci: 5 passed, 0 failed

The synthesized and routed netlists were proved (97 s and 146 s). The
damaged copy ended INCONCLUSIVE after 816 s with the damaged cell named,
as on ``eco1``. ``eco2``'s part ended at 19:58, after 87 minutes.

eco3
----

``eco3`` started at 19:29, beside ``eco2``'s own checks, and found its
layout and views in place. Its sign-off under ``--release`` took 61
minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  bench        17 of 17 items passed, 276 s
    PASS  equiv        6 of 6 items passed, 453 s
    PASS  frozen       4 of 4 items passed, 703 s
    PASS  mutants      2 of 2 items passed, 946 s
    PASS  gatesim      24 of 24 items passed, 1029 s
    PASS  lvs          11 of 11 items passed, 2253 s
    PASS  drc          3 of 3 items passed, 3623 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rsmp-eco3: 32 passed; not applicable: levels, faults

Its figures equal r52's: setup +0.186 ns, hold +0.108 ns, 220.5 mW, IR drop
0.69%, port skew 0.157 ns, mutants 26 of 30 and 17 of 20 (survivors 4, 15,
27 and 28, none in the ECO's logic), lines and branches 98.7% and 98.1%,
and 125 cells added, 13 removed, 27 resized, 7 moved, 375 nets rerouted,
against goals of 150 added and 1,000 moved. The project's checks passed::

    === frozen: PASS in 325 s
    === equivalence: PASS in 966 s
    === scan: PASS in 48 s
    === reset: PASS in 3 s
    === density: PASS in 658 s
    ci: 5 passed, 0 failed

The synthesized and routed netlists were proved (77 s and 87 s), and the
damaged copy ended INCONCLUSIVE after 773 s with the damaged cell named.
Metal density was li1 16.4%, met1 22.3%, met2 13.8%, met3 6.8%, met4 8.9%
and met5 11.6%, as on ``eco2``. ``eco3``'s part ended at 21:04, after 94
minutes, and the run as a whole after 4 h 58 min.

Result
------

All four revisions gave SIGNOFF PASS under ``--release`` with their goals
met and every own check passing, from one clean checkout of ``289119b``.
The steps that ran beside each other (above) are the only departure from
one ``make signoff`` run start to end, which would have taken about 5 h 40
min on this machine, the sum of the four parts.

.. list-table::
   :header-rows: 1

   * - Revision
     - Checks passed
     - Setup, hold (ns)
     - Power
     - Own checks
     - Part
   * - base
     - 31
     - +0.551, +0.111
     - 220.0 mW
     - 4 of 4, and equivalence
     - 77 min
   * - ``eco1``
     - 32
     - +0.463, +0.111
     - 220.2 mW
     - 5 of 5
     - 84 min
   * - ``eco2``
     - 32
     - +0.442, +0.107
     - 220.4 mW
     - 5 of 5
     - 87 min
   * - ``eco3``
     - 32
     - +0.186, +0.108
     - 220.5 mW
     - 5 of 5
     - 94 min

Cause of review item V20
------------------------

The trial bench of record *r53: release 1.1 run, first part* found a point
that the unstalled stream does not give. Its cause was traced in a work tree
on a copy of that bench, with signal probes and a bench that keeps going
after a wrong point. No project file was changed by it.

After a stall that held the walk in block 4 (knot half 0) of the first
stream, the stream's last pass (block 6, also half 0) waits for the walk to
leave that half. Once output returns, the walk leaves block 4 and the last
pass starts, 99 cycles later, and it takes 163 cycles. If the next stream's
first sample arrives within that time, the first sample clears the block
scheduler's count of completed blocks, and the old pass's last knot write
then raises it from 0 to 1. The count stays one ahead for the whole new
stream, so the selector walks block 0 before its pass has run. In the
probed run (stall of 1,400 cycles):

.. list-table::
   :header-rows: 1

   * - ``clk`` cycle
     - Event
   * - 19711
     - ``out_ready`` high again
   * - 19810
     - last pass of block 6 starts
   * - 19958
     - first sample of the new stream, with that pass still running
   * - 19973
     - its last knot is written, and the new stream's completed count goes
       from 0 to 1
   * - 20183
     - the new stream locks at sample 172, and the selector starts reading
       phase tags at once
   * - 20190 to 20192
     - phase addresses 177 to 179 written and read in the same cycle; the
       reads return the first stream's tags 1201 to 1203
   * - 20213
     - knot address 172 of half 0 is read, the first stream's knot 1068;
       the new stream's first pass starts at 20293
   * - 20224
     - the point ``ee00f738fe5cf954`` (4 y(1068) of the first stream in every
       lane) is written to the output FIFO

A copy of the bench that carries on after the first wrong point showed
that 1,015 of the 2,105 points given are wrong, the whole second stream.
The fault needs the old last pass to be running at the new first sample:

- Stalls of 1,386 to 1,548 cycles give it, with ``out_ready`` back 256 to
  94 cycles before the first sample. At 1,385 the last knot is written in
  the cycle of the first sample, and the clear wins. From 1,549 the last
  pass never starts, and the rest of the old stream is counted as one
  block, as specified.
- The base RTL gives it at stalls of 1,400, 1,450 and 1,500 cycles, with
  its own model's cases.
- With ``out_ready`` high it needs a grid that overloads the selector. A
  first stream of 1,396 samples with ``GRID_STEP`` of 1,125 to 1,155 (about
  5.8 points a sample) followed by a stream right after the hold-off gives
  5,866 to 6,023 wrong points on base and the same fault on ``eco3``. At the
  workload's grid the old stream ends well inside the hold-off.

The proposed fix is in the block scheduler. A pass still outstanding at a
first sample is counted in a two-bit register and its knot write no longer
counts toward the new stream's blocks, and a last pass does not start in
the cycle of a first sample. On trial copies of the ``eco3`` and base RTL
it gave no wrong point and no same-cycle access at stalls of 1,200 to 1,700
cycles (in steps of 5, and every cycle at the window's edges) and in the
dense cases, and ``eco3``'s 13 bench runs passed. It was not synthesized,
laid out, run on the team's simulator or tried on ``eco1`` and ``eco2``.
``eco1`` leaves the scheduler and selector as in the base, so it has the
fault too.
It changes every revision, so it needs a new revision and is not part of
release 1.1.

A correction to r53: the stalls of 1,200, 1,550, 1,600 and 1,640 cycles
gave no wrong point, but each failed the trial bench's own check that the
stall lasts past the next stream's first sample, so only 1,700 ran the case
as intended. The window of 140 to 240 cycles that r53 gave came from the
two failing stalls alone.

Not analysed: in the run that carried on past the wrong points, the
half-rate case after it read ``OVERRUN_COUNT`` 10 where 9 blocks lost
points.
