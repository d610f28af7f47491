r56: eco6 and eco7
==================

``eco6`` (``eco4`` with ``eco/eco6.patch``) and ``eco7`` (``eco5`` with
``eco/eco7.patch``) mend four faults of the knot selector and the register
file: the spare knot at a block's first interval (review item V21), the read
slot of an empty interval (V22), the realignment's shifted step (V7) and
``STATUS.LOCKED`` at a stream's first sample (V23). They also carry the fix
of V20, so they are the revisions offered for integration. This record gives
the failing runs, the change, the ECO trials that did not fit, the new
layouts and their sign-off. The runs were made in the project's checkout and
its build folder, which this machine had lost, so every layout was built
again first.

Build folder
------------

The build folder was empty at the start. ``make final views`` rebuilt the
base in 385 s, then the ECO layouts of ``eco1`` to ``eco4`` ran in their
chain and ``eco5`` beside them, all done 28 minutes after the start. These
are the layouts that the ECO trials below started from.

Failing runs first
------------------

Commit ``f8866a1`` holds the patches with bench and case changes only. Its
four new runs of the SRAM access bench were run on the ``eco4`` and ``eco5``
RTL, in Verilator builds outside sign-off:

.. list-table::
   :header-rows: 1

   * - Run
     - First failure, on both RTLs
   * - ``block_stall``
     - point 956, the first of interval 896, is ``0a27f54b0cdd0819``
       (``eco5``: ``0a27f54b0cdd081a``) for ``0431fac60f0006da``. All six
       plans fail there. The lanes are off by +319, -547, -1,403 and +1,526
       quarters
   * - ``sparse``
     - point 282 of the 0.35 case is missing: ``eco4`` loses points 282 to
       294 (the end of block 3 and the start of block 4), ``eco5`` points
       282 and 283. Alone, the 0.50 case fails at point 181
   * - ``coarse``
     - point 275, the first after the resume, is ``13ad0504ffd00a61``
       (``eco5``: ``09e2f95bf8b60e46``) for ``fd49f530ff080230``
   * - ``locked``
     - 3 of the 15 reads fall in a stream's first core cycle, and all 3
       give 0x302 with 16 samples taken, for 0x202

On the same RTL ``restart``, ``dense``, ``recovery`` (``eco4``) and the main
bench's ``workload`` still pass. Sign-off's ``bench`` check runs the main
bench alone, so on a clean clone of ``f8866a1`` ``make eco-function
ECO=eco6`` passed; its ``coverage`` check, which runs the extra benches,
failed there::

    ERROR coverage     1 of 2 items passed, 139 s
            error run: run test=block_stall of rsmp_sram_tb does not pass: BENCH FAIL, after:
            44587.093 ns: ERROR case block_stall: point 956 (0a27f54b0cdd0819) is not in
            the expected sequence from point 956 (0431fac60f0006da) on

``make eco-function``, which CI runs for each offered revision, now runs
coverage too. ``restart`` does not reach fault 1, so the
``block_restart`` plans cover a second stream at the least gap. Fault 1 needs
the stall to start exactly 318 samples before the stream's last sample: a
sweep of starts from 200 to 420 gave a wrong point only there.

Change
------

Commit ``a5a8548``, the same in both patches (*Wimereux-RSMP specification*,
section "ECO 6 and ECO 7 revisions"):

- the spare read takes only a slot in which the lanes hold both knots of the
  interval, so it never loads the register while the walk owes its knot;
- an empty interval walked with knot i+1 as the pair's right knot reads
  knot i+2 into the pair in its own slot;
- the realignment does not try a shifted step of 2^31 or more;
- ``LOCKED`` is gated off in the cycle after a stream's first sample word.

``eco6``'s cycle model of the selector (``model/overload.py``) takes the same
two read rules and the same realignment, so that the stall runs keep
comparing lost blocks with it exactly. The regenerated plans of the main
bench's stall runs are unchanged.

With the change every new run passes on both revisions, and so do
``restart``, ``dense``, ``recovery`` and the main bench's twelve runs,
``resets`` with a random start included. ``coarse`` loses 9 blocks
(``eco6``) or 8 (``eco7``), and ``OVERRUN_COUNT`` equals them. The sweep of
fault 1's stall start from 200 to 420 samples passes at every start in both
cases and both trees (884 runs).

ECO trials
----------

The change was first made as ECOs on the routed ``eco4`` and ``eco5``
databases, with the ECO step timed on sign-off's extraction and 0.02 ns in
hand.

The first patch of ``eco6`` changed 47 sinks, all in the selector, and none
in the register file: the random simulation of the patch met no pattern under
which the new ``LOCKED`` term differs, so ``u_regs.read_data[8]`` simulated
alike. The patch tool gained a SAT proof of every sink that simulates alike
but whose cone reads a new source (commit ``fd89660``). It proved 11 of the
12 such sinks equal and took ``read_data[8]`` as changed. The same code gave
byte-identical patch files for ``eco3`` and ``eco4``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Patch cells
     - Setup at ss, patched
     - Setup at ss, repaired
     - Cells added, removed, resized, moved
   * - ``eco6``, first form
     - 103
     - -4.000 ns
     - -2.248 ns (``pair``)
     - not finished
   * - ``eco7``, first form
     - not read
     - not read
     - -1.462 ns
     - not finished
   * - ``eco6``, final form
     - 117
     - -2.022 ns
     - -0.002 ns (``slot_valid``)
     - 160, 95, 96, 57
   * - ``eco7``, final form
     - 132
     - -2.966 ns
     - -0.277 ns (``grid[26]``)
     - 160, 87, 103, 61

In the first form the empty-interval read waited on the spare read, so the
path ran from ``blocks_done`` through the next block's compare, the spare
read and the new read into ``pair``. The final form gives the spare read the
slots in which the pair holds both knots, which no other read uses. Even so
both ECOs added 160 cells against the limit of 150, most of them in the
``grid`` word (61 cells in ``eco6``) whose select the realignment change
gates, and ``eco7``'s gated select missed setup by 0.28 ns. No trial was
signed off.

New layouts
-----------

``eco6`` and ``eco7`` are therefore laid out anew by the base's flow from
their patched RTL (``make eco-layout``), with the base's floorplan, pins,
power grid, scan and clock scripts.

The first new layouts ran side by side with 8 threads in 387 s and 283 s,
and trial runs with 6 threads in other build folders gave byte-identical
DEFs. Sign-off's slack check gave +0.336 ns and +0.404 ns of setup at ss and
+0.119 ns of hold at ff. But ``eco7``'s record run failed sign-off's
``power`` check, whose workload run on the final netlist gave point 2 as
``102ffb4409d7f84b`` for ``102ffb4409d7f847``, and the equivalence checker
found no relation between the layout's registers and the RTL's
(INCONCLUSIVE after 666 s), where the synthesized netlist was proved.

The ECO patch step, run with the layout as its start and the revision's own
synthesized netlist as the new netlist, compares the two sink by sink. For
``eco7`` it found 12 changed sinks, all in lane 0's evaluator
(``curve_part`` bits 22 to 26), and none for ``eco6``. The same comparison
on each stage's database put the change between ``3_1_place_gp_skip_io``
(none) and ``3_3_place_gp`` (12). The timing-driven global placement, which
may edit the netlist, had put an inverter (``rebuffer4295``,
``rebuffer4297``) in front of the inverters that read ``term_right[13]`` and
``term_right[17]``, so the evaluator took both bits uninverted. The flow's
later stages kept the fault, and no timing report shows it.

The revisions laid out anew now keep the placement's netlist as it is
(``GPL_KEEP_OVERFLOW=0``), and the repair after placement does the
buffering. The base keeps its flow, since its layout is proved equal to its
RTL in every CI run. The second layouts compared with their synthesized
netlists with no changed sink.

Clock spread
------------

The project's target check then failed the ``clk`` spread on both: 0.400 ns
(``eco6``) and 0.413 ns (``eco7``) at ss, against 0.30 ns. The tree builder
had balanced ``eco6``'s tree to 0.109 ns on estimated wires (4.219 to 4.328
ns). Extracted, lane 0's solvers and evaluator came out at 4.01 to 4.09 ns,
about 0.2 ns early, while the register file and the east column stayed
near 4.34 ns, the pattern of r47 (record *r47 to r50: clk spread on r40's
floorplan*).

The routed repair hook now first evens out the routed trees on extracted
wires where the layout asks for it (``ROUTED_CLOCK_SKEW``, 0.25 ns for the
revisions laid out anew). On ``eco6`` the router's own count of the
registers' skew went from 355.7 ps to 253.6 and 181.0 ps in two rounds.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eco6``
     - ``eco7``
   * - ``clk`` spread at ss, target check (limit 0.30 ns)
     - 0.348 ns (registers alone 0.175 ns)
     - 0.168 ns
   * - ``clk`` insertion at ss
     - 3.956 to 4.304 ns
     - 3.100 to 3.268 ns
   * - Setup at ss, hold at ff (sign-off's ``slack``)
     - +0.330 ns, +0.118 ns
     - +0.298 ns, +0.077 ns
   * - Flow's worst setup (platform extraction)
     - +0.25 ns
     - +0.21 ns

``eco6`` still misses the spread through its SRAM clock pins, which the
tree repair does not balance: lane 2's knot buffer ``clk1`` at 3.956 ns and
lane 0's at 3.981 ns, and the output FIFO's second macro ``clk1`` at 4.304
ns, where its registers lie between 4.030 and 4.205 ns.

The picture (``r56_layout.png``) is ``eco6``'s layout.

Sign-off
--------

``make eco-record ECO=eco6`` and then ``ECO=eco7`` wrote the figures that a
release compares with (commit ``7b04ea1``). ``make signoff`` then ran on a
clean clone beside the project's folder, with ``build`` a link to an empty
folder. The first run, of commit ``7b04ea1``, laid out ``eco7`` and
``eco6`` (about 6 minutes each, DEFs byte-identical to those of the working
checkout), but both sign-offs stopped at their start: sign-off reads the
SRAMs' run-time LEFs from the base's build folder, which no step of theirs
wrote. Commit ``a365e87`` has a revision laid out anew write them, and runs
its own checks and equivalence proofs side by side. ``make signoff`` of
``a365e87`` then ran in the same clone from 14:04, found both layouts in
place, and ran the two sign-offs with 5 threads each beside the own
checks::

    === eco6: FAIL in 3447 s, sign-off exit 0, own checks exit 1
    === eco7: PASS in 3106 s, sign-off exit 0, own checks exit 0
    signoff: 1 passed, 1 failed

``eco7``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  equiv        6 of 6 items passed, 171 s
    PASS  bench        17 of 17 items passed, 302 s
    PASS  slack        45 of 45 items passed, 796 s
    PASS  coverage     3 of 3 items passed, 837 s
    PASS  ir           2 of 2 items passed, 1178 s
    PASS  lvs          11 of 11 items passed, 1880 s
    PASS  gatesim      24 of 24 items passed, 1880 s
    PASS  mutants      2 of 2 items passed, 2490 s
    PASS  drc          3 of 3 items passed, 3093 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rsmp-eco7: 31 passed; not applicable: frozen, levels, faults

``eco6`` gave ``SIGNOFF PASS rsmp-eco6: 31 passed`` in the same way (DRC
at 3,434 s). Its own checks passed but the target check's ``clk`` spread::

    FAIL clk skew 0.348 ns at slow, the spread of latency over its clock pins
    equivalence layout: exit 0 in 145 s: Verdict: EQUIVALENT (exit 0)
    equivalence damaged: exit 1 in 354 s: Verdict: NOT-EQUIVALENT (exit 1)

``eco7``'s damaged copy ended INCONCLUSIVE with the damaged cell named, as
on ``eco1`` to ``eco4``.

The flow's global routing left 509 tracks of overflow on 474 gcell edges on
``eco6`` and 250 on 228 on ``eco7`` (``5_1_grt.log``), and detailed routing
cleared them: sign-off's ``routing`` check found no violation on either.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eco6``
     - ``eco7``
   * - Setup at ss, hold at ff
     - +0.330 ns, +0.118 ns
     - +0.298 ns, +0.077 ns
   * - Synthesized cells, placed cells
     - 44,850, 54,346
     - 44,399, 53,164
   * - Power at the workload, IR drop VDD and VSS
     - 218.3 mW, 0.65% and 0.69%
     - 216.1 mW, 0.65% and 0.69%
   * - Port skew of ``clk`` at ss, clock-pin slew at tt
     - 0.100 ns, 126 ps
     - 0.135 ns, 123 ps
   * - Mutants, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - Lines, branches
     - 98.8%, 98.1%
     - 98.8%, 98.6%

The control mutants that survive are 92, 96 and the evaluator's spare load
stuck on (108 in ``eco6``, 109 in ``eco7``). ``eco5`` caught 18 of 20. A copy
of the ``eco7`` RTL with the spare loaded by every knot read passed all
twelve main-bench runs and ``restart``, ``dense``, ``block_stall``,
``sparse``, ``coarse`` and ``locked`` (Verilator build outside sign-off).
The spare read now comes only in a slot in which the pair holds both knots,
and after it the walk's last read before the block change is mostly that of
knot 224, which equals the next block's knot 0, so the extra loads leave the
right value. It would show where an interval with a spare read is followed
by an empty last interval (no read) and a point in the next block's first
interval. No such test has been written.

CI
--

``.ci/run`` on a clean clone of ``a365e87`` with an empty build folder and
an empty HOME, started beside the two sign-offs, passed all 10 steps in 29
minutes (flow 696 s, function 484 s, the two revisions' function checks
with coverage 594 s, routed checks 543 s, equivalence 330 s). The commits
after it change only documents and records.

Not done
--------

- ``eco6`` misses the ``clk`` spread target through its SRAM clock pins.
  Balancing them on the routed layout has not been written.
- No test has been written for the surviving spare-load mutant.
- No numbered release was made, and the base and ``eco1`` to ``eco5`` were
  not signed off again.
- The global-route overflow of the new layouts (509 and 250 tracks) was not
  studied.
- ``signoff/pending`` is empty: sign-off passed on both revisions. ``eco6``'s
  ``clk`` spread is a miss of the project's own target check, which is not a
  sign-off item, and is listed in the README.
- The ECO trials' layouts were not kept, and the ECO step has no revision
  that uses the sink proof now.
- ``block_stall`` reaches fault 1 only at one stall start (318 samples
  before the stream's last sample). A shift of the RTL's timing by a cycle
  could make the plans pass without reaching the fault, and the bench checks
  where each stall ends but not that the walk waited at interval 896.
- ``sparse`` stops at its first wrong point, so it does not list the lost
  blocks, and ``coarse`` compares ``OVERRUN_COUNT`` with the blocks that
  lost points but not with the cycle model's figures.
- ``locked`` counts the read's cycle from the clock edges where the probe is
  absent, as in sign-off's mutant builds, whose flattened design the probe
  does not bind to.
