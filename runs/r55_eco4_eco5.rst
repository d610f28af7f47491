r55: ECO 4 and ECO 5
====================

``eco4`` (``eco3`` with ``eco/eco4.patch``) and ``eco5`` (the base with
``eco/eco5.patch``) fix review item V20. A back-substitution pass of the old
stream that is still running at a stream's first sample no longer counts as
the new stream's block 0 (*Wimereux-RSMP specification*, sections "Pass at a
stream's start" and "ECO 4 and ECO 5 revisions"). This record gives the
failing bench runs on the released RTL, the change, both layouts, the cause
of the gap between the layout's timer and sign-off, and the sign-off of both
revisions. The runs were made in the project's checkout at commits
``e4de088`` to ``2705e8a`` and their working tree, not from one clean
``make signoff``.

Failing runs first
------------------

The patches first held only the bench and model changes (commit
``74259b5``). The cases ``restart`` (streams of 1,500 and 600 samples, a
stall from 230 ``adc_clk`` cycles before the first stream's last sample)
and ``dense`` (1,396 and 600 samples, ``GRID_STEP`` 1,140, ``out_ready``
high) were run in the SRAM access bench on the released scheduler, in copies
of the ``eco3`` and base trees. Both gave the same result:

.. list-table::
   :header-rows: 1

   * - Run
     - Same-cycle write and read (phase buffer)
     - First wrong point, got for expected
   * - ``restart``, stall 1,386
     - addresses 178 to 181
     - 1,308 (the second stream's first), ``ee00f738fe5cf954`` for
       ``0e08fb0409940d7c``
   * - ``restart``, stall 1,467
     - addresses 178 to 181
     - 1,308, ``ee00f738fe5cf954`` for ``0e08fb0409940d7c``
   * - ``restart``, stall 1,548
     - addresses 178 to 181
     - 1,308, ``039eed9e03ac07cf`` for ``0e08fb0409940d7c``
   * - ``dense``
     - addresses 179 to 181
     - 7,036 (the second stream's first), ``0018fdd80214f154`` for
       ``13500d180710fae4``

``ee00f738fe5cf954`` is four times the first stream's knot 1,068 in every
lane, the stale knot that r54 traced. Single-cycle steps of the stall found
the window's edges: 1,385 and 1,549 cycles gave no wrong point, 1,386 and
1,548 did, with ``out_ready`` high again 256 and 94 cycles before the second
stream's first sample. The three stalls of the bench are those edges and
the middle. Each new check was also seen to fail on a bad input: a forced
collision on a lone macro, a stall of 1,700 cycles that ends after the
second stream starts, a stall of 900 cycles that loses nothing, a plan that
gives ``OVERRUN_COUNT`` 3, a case file with one extra point, a bad or
missing plan file, and the bench built with no probe.

The model needed no change. Its second stream is the stream that it gives
alone, and with the fix every point of it matched: 427 of 427 in
``restart`` and 2,484 of 2,484 in ``dense``.

Change and review
-----------------

The block scheduler loads a two-bit count, ``earlier_passes``, at a
stream's first sample with the passes then outstanding. Their last-knot
writes leave ``blocks_done`` and ``final_done`` alone. The specification's
change was reviewed before the RTL was settled (*Wimereux-RSMP design
review*, section "Review of the stream-start change"). The reviewed version
also held back a last pass that became ready in the cycle of the first
sample. That gate made the ECO rebuild the whole pass engine: 40 sinks
changed and 176 cells added, against the goal of 150. The count already
covers a pass that starts in that cycle, so the gate was taken out, and the
patch then changes 9 sinks with 39 cells (W6 in the review). The stall of
1,548 cycles is the run in which the last pass starts in the first sample's
cycle.

With the change, both copies pass every ``restart`` and ``dense`` run, the
twelve main runs, the gating bench and, in ``eco4``, the knot bench and the
recovery runs below. A sweep of stalls from 1,200 to 1,640 cycles in steps
of 20, and at 1,385, 1,386, 1,548 and 1,549, gave no wrong point and no
same-cycle access on either copy. That sweep and the passing runs above
were made with the reviewed change, gate included. On the final change,
sign-off's ``bench`` check ran the three stalls, ``dense`` and, in
``eco4``, the recovery runs.

Review items V13 to V15
-----------------------

``eco4``'s SRAM access bench adds ``+test=recovery``: a core reset in the
realignment of G after an abandon (the model's cycles), then ``restart`` in
full; ``restart`` with a stall of 1,800 cycles that outlasts the second
stream's first sample (``OVERRUN_COUNT`` 1); and the ``workload`` case with
``out_ready`` toggling every cycle for 2,911 cycles after 1,500 points. All
pass. The half-rate run loses blocks 7 to 16 and reads ``OVERRUN_COUNT``
10. Over 21 lengths from 2,851 to 2,971 cycles the count always equals the
blocks that lost points (10 or 9).

The trial run of r54 that read 10 where 9 blocks lost points ran the
half-rate case after a stream that V20 had corrupted. That stream's
``blocks_done`` was one ahead, so its last knot found ``blocks_done`` 3
against ``final_block`` 2, ``final_done`` never rose, and its walk was still
running when the half-rate case started. The rule that the rest of an old
stream counts as one block then added one to the count that the bench had
cleared. It is an after-effect of V20, not a fault of the count.

Bench time
----------

The main bench runs ``dense`` inside ``+test=gains``, so that the runs that
count for the mutation bars reach the new count, at about 1 s. Timed back
to back on this machine, the twelve runs took 30.0 s on ``eco3`` and 30.3 s
on ``eco4``, 28.4 s on the base and 27.6 s on ``eco5``. Under load the same
binaries took up to 42 s, and sign-off's ``bench`` note read 46 s for
``eco4`` with a record run beside it. ``eco3``'s release run had noted 43 s.
The 40-second figure is therefore met only on a quiet machine.

Layout
------

Both layouts ran ``make ECO=eco4 eco-layout`` and ``ECO=eco5`` from the
routed ``eco3`` and base databases, on four threads:

.. list-table::
   :header-rows: 1

   * - Revision
     - Start setup, hold (layout timer)
     - After the patch
     - Final
     - Cells added, removed, resized, moved
   * - ``eco4``
     - +0.183, +0.108 ns
     - -0.305, +0.080 ns
     - +0.009, +0.080 ns
     - 47, 34, 20, 9
   * - ``eco5``
     - +0.550, +0.110 ns
     - +0.295, +0.081 ns
     - +0.375, +0.081 ns
     - 44, 34, 15, 9

The project's DEF comparison found the 11 macros in place and every grid
statement of VDD and VSS unchanged, and caught its damaged copy.

Layout timer against sign-off
-----------------------------

r52 put the gap on eco3's path from ``select_start`` to
``u_knot_select.slot_valid`` (layout +0.038 ns, sign-off -0.080 ns) down to
OCV that the layout's timer did not apply. That was wrong. The derates are
in every stage SDC, and with them taken out the same path reads +0.871 ns
instead of +0.183 ns. The gap is the extraction. The ECO step timed both
corners on the flow's SPEF, made with the platform's rules, whose clock
trunk nets have about 30% less resistance and 20% less capacitance than
sign-off's extraction with the kit's maximum rules. Long clock branches
arrive early, so a path whose launch branch is longer than its capture
branch gains slack. On the slot_valid path the flow's parasitics put the
launch clock 0.342 ns early and the capture clock 0.171 ns early.

Timed by the layout's timer on the flow's SPEF and on sign-off's own SPEF
files (``scripts/worst_paths.tcl``), against sign-off's reports on the
release 1.1 layouts:

.. list-table::
   :header-rows: 1

   * - Layout, check
     - Path
     - Flow's SPEF
     - Sign-off
     - Sign-off's SPEF
   * - base, setup ss
     - ``g_lane[3].forward_sample[0]`` to ``u_fwd_solver.d_term[12]``
     - +0.671
     - +0.551
     - +0.550
   * - base, setup ss (layout's worst)
     - ``u_tracker.loop_closed`` to ``u_tracker.chirp[18]``
     - +0.497
     - +0.618
     - +0.617
   * - base, hold ff
     - ``z_term[8]`` to ``u_solve_buffer.u_macro/din0[4]``
     - +0.162
     - +0.111
     - +0.111
   * - eco3, setup ss
     - ``select_start`` to ``u_knot_select.slot_valid``
     - +0.409
     - +0.186
     - +0.183
   * - eco3, setup ss (layout's worst)
     - ``u_knot_select.walk_block[0]`` to ``tag_distance[10]``
     - +0.348
     - +0.417
     - +0.415
   * - eco3, hold ff
     - ``u_block_sched_reset.release_n`` to ``blanked_blocks[3]/RESET_B``
     - +0.133
     - +0.108
     - +0.108

The fix is in the ECO step, for ``eco4`` and ``eco5`` alone
(``ECO_SIGNOFF_PARASITICS``): it extracts each corner as sign-off does, with
OpenROAD's extractor, the kit's maximum and minimum rules and the kit's cut
resistances, and its SPEF files equal sign-off's below the header. The
per-revision margin drops from 0.35 ns to 0.02 ns, which covers the few ps
that the repair misses once its nets are routed (an ``eco3`` trial with no
margin ended at -0.004 ns). On the new layouts the two timers agree within
1 ps: ``eco4`` +0.009 ns in the layout step and +0.0096 ns in sign-off,
``eco5`` +0.375 and +0.3755 ns. ``eco1`` to ``eco3`` keep the flow's
extraction, and trial rebuilds of all three gave byte-identical final DEFs.
The stock flow's stages of the base have the same fault, which makes its
routed repair work on the wrong paths. Fixing it there would change the
base's layout and every revision built on it, so it stays a note.

An ``eco4`` layout made before this fix, with 0.35 ns in hand on the flow's
extraction, gave +0.172 ns in sign-off's ``slack`` check (hold +0.079 ns),
with 43 cells added, where its own timer had said +0.364 ns. The ``eco5``
layout made the same way gave +0.376 ns. Both were replaced by the layouts
above. The first ``eco4`` trial, with the gated change, added 176 cells and
was stopped before its finish. The
final ``eco4`` keeps +0.0096 ns, which meets the limit with little to
spare.

Host rule on eco3
-----------------

The integration notes had given a host-side precaution for the released
revisions that no run had exercised. We ran it in a copy of the ``eco4``
bench with ``eco3``'s released scheduler, not committed, to which a host
model was added. For every stream the host reads ``OVERRUN_COUNT`` through
the register port once 64 ``adc_clk`` cycles before the first sample (read
A) and once at the first point received (read B), and discards the stream
if B is above A. Every point of every stream was compared with the model.

.. list-table::
   :header-rows: 1

   * - Run
     - Second stream
     - A, B
     - Verdict
   * - ``restart``, stall 1,386 or 1,467
     - 1,016 points given for 427, all wrong
     - 0, 1
     - discard, right
   * - ``restart``, stall 1,548
     - 903 points for 427, all wrong
     - 0, 2
     - discard, right
   * - ``dense``, alone and inside ``gains``
     - 5,944 points for 2,484, all wrong
     - 3, 4
     - discard, right
   * - ``restart``, stall 1,385 or 1,549
     - exact
     - 0, 1
     - discard, wrong
   * - ``workload``, ``gains``, ``breaks``, ``adc_reset``, ``short``,
       ``wrap``, ``saturate``, ``rounding``, ``stall_short``,
       ``stall_long``, ``backpressure``
     - exact (points lost to stalls, none wrong)
     - unchanged
     - keep, right

The rule caught every corrupted stream. It also discards every good stream
that starts while the old stream's last points are held back, since the
count rises for the abandoned rest in every revision: a sweep of the
``restart`` stall discarded the second stream for every stall from 1,180 to
2,000 cycles, while only 1,386 to 1,548 corrupted it. Base, ``eco1`` and
``eco2`` RTL, netlists, other seeds and a host that polls were not run. Five
cases of ``resets`` that use the register port during the stimulus were not
judged. The integration notes now give the rule with these figures and name
``eco4`` and ``eco5`` as the revisions to take.

Sign-off schedule
-----------------

One whole base sign-off under ``--release`` was measured with a sampler of
its process tree every 5 s (release 1.1 checkout, 21:59 to 23:04). It took
64 minutes and passed with 31 checks. Its tree peaked at 18.9 GB, 10
minutes in, with the routing check's tile runs and the sign-off process
itself, held 16.5 to 18.9 GB for the first 30 minutes and 11 to 13 GB after
that (LVS and DRC). It used 245 core-minutes, 3.8 cores on average, and DRC
set its end. Two sign-offs therefore fit in the machine's 47 GB and three do
not.

``make signoff`` now builds one make graph of all six revisions. Each ECO
layout starts as soon as the layout that it starts from is routed (base,
then ``eco1`` to ``eco4`` in a chain, and ``eco5`` from the base), and each
revision's whole sign-off starts as soon as its views exist and one of two
slots is free, with 5 threads. Layouts, views and own checks take one lock,
because every make rewrites the content stamps when it starts. A failing
part lets the others finish and fails the run at the end. The graph was
run with every step replaced by a stand-in that sleeps in proportion to the
measured times, once passing and once with three parts made to fail. No
real run of it has been made.

``eco4`` and ``eco5`` were signed off two at a time by hand, as the graph
would run them, which also measures a sign-off with 5 threads beside
another one. The graph itself then ran for real for ``eco5`` alone (``make
signoff SIGNOFF_REVISIONS=eco5``, 02:04 to 03:06): the base's layout step
found its layout in place and rewrote its timing views, ``eco5``'s found
everything in place, the own checks passed beside the sign-off in 12
minutes, and the sign-off gave SIGNOFF PASS with the same figures as the
first ``eco5`` run, in 62 minutes end to end::

    === eco5: PASS in 3669 s, sign-off exit 0, own checks exit 0
    signoff: 1 passed, 0 failed

From these runs a six-revision ``make signoff`` from a clean checkout
would take about 15 minutes for the base's flow and views, then three
rounds of two sign-offs at 63 to 72 minutes each, with the ECO layouts
(5 to 10 minutes each) inside the first round: about 3 h 40 min to 4 h.
That is an estimate, not a run.

Sign-off
--------

``make eco-record ECO=eco5`` and then ``ECO=eco4`` wrote the figures that a
release compares with. The whole sign-offs under ``--release`` then ran
with ``-j 5``, ``eco5`` from 23:37 and ``eco4`` from 23:55, side by side.
The machine's used memory peaked at 35.7 GB (00:19), with both sign-offs,
an own check and two other benches running, and each sign-off's process
tree peaked at 19.2 GB (``eco4``) and 20.3 GB (``eco5``). ``eco5`` took
63 minutes and ``eco4`` 72 minutes, against 58 to 64 minutes for one
sign-off alone with all cores. ``eco4``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  frozen       5 of 5 items passed, 560 s
    PASS  equiv        6 of 6 items passed, 731 s
    PASS  slack        45 of 45 items passed, 878 s
    PASS  bench        17 of 17 items passed, 1764 s
            note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
    PASS  lvs          11 of 11 items passed, 2407 s
    PASS  gatesim      24 of 24 items passed, 2650 s
    PASS  mutants      2 of 2 items passed, 3166 s
    PASS  drc          3 of 3 items passed, 4307 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rsmp-eco4: 32 passed; not applicable: levels, faults

``eco5`` gave ``SIGNOFF PASS rsmp-eco5: 32 passed`` in the same way (DRC
at 3,772 s).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eco4``
     - ``eco5``
   * - Setup at ss, hold at ff
     - +0.0096, +0.080 ns
     - +0.376, +0.082 ns
   * - Cells added, removed, resized, moved (goals 150 and 1,000)
     - 47, 34, 20, 9
     - 44, 34, 15, 9
   * - Nets rerouted
     - 221
     - 179
   * - Power, IR drop VDD and VSS
     - 220.5 mW, 0.65%, 0.69%
     - 220.0 mW, 0.65%, 0.69%
   * - Port skew of ``clk``
     - 0.155 ns
     - 0.160 ns
   * - Mutants, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - Lines, branches
     - 98.7%, 98.1%
     - 98.8%, 98.6%
   * - Main bench, sign-off's measure
     - 46.2 s
     - 35.4 s

The surviving mutants are those of ``eco3``'s draw on ``eco4`` (4, 15, 27,
28) and the base's on ``eco5`` (4, 14, 26, 27), none in the new logic. No
mutant of either draw fell in ``earlier_passes``. The main bench's
``+test=gains`` run, which now runs ``dense``, fails on the released
scheduler, so the main bench does detect the count being taken out.

The project's own checks passed on both::

    eco4: frozen 22 s, equivalence 1,077 s, reset 5 s, density 325 s, scan 47 s
    eco5: frozen 24 s, equivalence 426 s, reset 5 s, density 255 s, scan 38 s

Both routed netlists and both synthesized ones were proved equal to their
patched RTL. On the damaged copy the checker gave NOT-EQUIVALENT on
``eco5``, as on the base, and INCONCLUSIVE after 819 s on ``eco4``, naming
the damaged cell, the weakness listed for ``eco1`` to ``eco3``.

Continuous integration
----------------------

CI now runs the five revisions' function checks beside the flow, each make
with its own build folder and file list. ``.ci/run`` on a clean clone of
commit ``6cb36a8``, with an empty build folder and an empty ``HOME``, passed
all ten steps in 29 min 39 s: the flow 616 s, the early run 107 s, the
routed checks 634 s, equivalence 353 s, and the revisions' checks 849 s
beside the flow.

Not done
--------

- Release 1.2 was not run. Neither revision was signed off from a clean
  checkout, and the new ``make signoff`` graph has run for real only for
  ``eco5`` alone.
- The main bench of ``eco4`` is over 40 s under load (46 s in sign-off).
- The base flow's stages keep the platform's extraction (see above).
- The bench runs of the gated change, the sweep and the host rule were made
  with Verilator builds outside sign-off, not on netlists and not in the
  team's simulator.
