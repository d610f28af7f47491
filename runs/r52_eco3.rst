r52: ECO 3 on the routed eco2 layout
====================================

ECO 3 changes the selector's resume point after an overrun
(*Wimereux-RSMP specification*, section "ECO 3 revision"). It is a patch on
top of eco2's tree and a layout step on eco2's routed database of the 1.0
release run (``make eco-layout ECO=eco3``), as for eco1 and eco2. Every run
below used four threads.

The rule
--------

A probe bound to the selector in a scratch build of the eco2 RTL gave the
writers' times that the specification's table holds (``stall_long``: pass k
starts at 224k+257 tags written, ends at 224k+460, the walk of block k ends
at 224k+679). The base rule resumed at a lag of 482 and lost 13 to 20 points
of every block from 6 to 31. With the resume 452 tags behind the next tag,
the same probe showed one abandon (block 6 at offset 214), a resume at
offset 30 of block 7 and no later loss: 50 points in blocks 6 and 7, with
``OVERRUN_COUNT`` 2. The review of the rule (*Wimereux-RSMP design review*,
"Review of the ECO 3 resume rule") then moved it to the next block's start
where the resume phase lies before offset 16 (V4).

Cause and fix
-------------

- First layout: the patch copied the reader's whole next-state cones from
  synthesis, 285 cells against the goal of 150. The resume mux now sits in a
  module of its own, ``rsmp_walk_resume``, which synthesis keeps, so the
  reader's next state by the other rules stays one net that equals the
  start's and is reused.
- Second layout: with that module the reader's 27 flops came back from
  synthesis as ``$_DFF_PP0_`` where the start has ``$_DFFE_PP0P_``, and the
  patch stopped. It now takes a register whose flop kind changed as the
  start's by its RTL name (commit ``eac2e39``).
- Third layout (131 cells, setup +0.074 ns by the flow): sign-off's ``equiv``
  failed on 10 bits of ``read_block``, ``read_offset`` and
  ``tag_distance``. The random values met the resume condition in a few
  patterns only, and in those the bits agreed with the start, so the patch
  left their start logic. Whole words are rebuilt now (``--whole-words``).
- Fourth layout (140 cells): setup missed by 0.227 ns after repair on
  ``read_offset``. The resume condition compared the trail block with the
  abandoned block, which comes out of the abandon logic, in series with the
  mux. The abandoned block is now chosen from registers alone
  (``walk_block`` or ``stop_block``, by whether pass k+2 has started), and
  the trail is taken only within block b - 2, which removed the offset
  adder of the block before. 113 cells, setup +0.007 ns by the flow.
- Fifth layout: ``equiv`` still failed on ``read_offset[0]``. A SAT miter of
  that bit's cone against the new synthesis (Yosys) gave the case: the
  reader at the last offset of the final block, where the start net that
  the patch had reused differs from its new twin. Random simulation at
  16,384 patterns with other biases found no difference. Every reused pair
  is now proved by ``eco/check_pairs.py``, and a pair that fails is never
  reused (commit ``97f232c``). The first patch had 71 pairs with one
  failing, the second 70 pairs, all proved.

- First whole sign-off of that layout (``make signoff-eco ECO=eco3``,
  stopped after its slack check): setup missed by 0.080 ns at ss on
  ``select_start`` to ``u_knot_select.slot_valid``, through three slow
  ``or3`` gates of the old logic and the new ``or2``, where the layout's
  timer had +0.038 ns. Sign-off times with 5% OCV and the layout's timer
  does not. A repair with 0.15 ns in hand left -0.059 ns (the timer then
  showed +0.151 ns). With 0.35 ns in hand (``ECO_SETUP_MARGIN.eco3``, commit
  ``2fdea0e``) the repair upsized the path, and sign-off's slack check
  passed (45 of 45). eco1 and eco2 keep a margin of 0.

Report lines
------------

From the layout step (``build/eco3/eco_layout.txt`` and
``eco_report.txt``)::

    check_pairs: 71 pairs, 70 proved, 1 not
    check_pairs: 70 pairs, 70 proved, 0 not
    patch: 114 cells added
    start     slow setup   0.264 ns  tns    0.000 ns  hold   0.368 ns
    repaired  slow setup   0.351 ns  tns    0.000 ns  hold   0.367 ns
    final     slow setup   0.348 ns  tns    0.000 ns  hold   0.368 ns
    cells        logic  fill and taps
    added          125            159
    removed         13            275
    resized         27             43
    moved            7              0
    nets rerouted   238

From sign-off on that layout (``--only equiv,rtl``)::

    PASS  equiv        6 of 6 items passed, 83 s
    PASS  rtl          7 of 7 items passed, 457 s

From the project's equivalence step (``make eco-equivalence ECO=eco3``)::

    equivalence layout: ... 27 renamed
    equivalence layout: exit 0 in 84 s: Verdict: EQUIVALENT (exit 0)

The WNS column of the runs table for these layouts is the layout step's
own slow-corner figure after repair; sign-off's figure, with 5% OCV, is given
where one was run.

.. image:: r52_layout.png
   :width: 320

The picture is the routed eco3 layout of the last run.

Whole sign-off
--------------

``make signoff-eco ECO=eco3`` on that layout (commit ``2fdea0e``, views
rebuilt and committed first) took 78 minutes, with CI of commit ``b779945``
on the machine at the same time::

    PASS  slack        45 of 45 items passed
    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed   (26 of 30, 17 of 20)
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS rsmp-eco3: 32 passed; not applicable: levels, faults
    ci: 5 passed, 0 failed    (frozen, equivalence, scan, reset, density)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eco2`` (1.0 release run)
     - ``eco3``
   * - Cells added, removed, resized, moved (goals 150, 1,000)
     - 149, 23, 62, 37
     - 125, 13, 27, 7
   * - Nets rerouted
     - 613
     - 375
   * - Setup at ss, hold at ff (ns)
     - +0.442, +0.107
     - +0.186, +0.108
   * - Power at the workload, IR drop VDD and VSS
     - 220.4 mW, 0.65%, 0.69%
     - 220.5 mW, 0.65%, 0.69%
   * - Port skew, clock-pin slew
     - 0.158 ns, 104 ps
     - 0.157 ns, 104 ps
   * - Lines, branches covered
     - 98.8%, 98.6%
     - 98.7%, 98.1%
   * - Metal share li1 to met5
     - 16.4, 22.3, 13.8, 6.8, 8.9, 11.6%
     - 16.4, 22.3, 13.8, 6.8, 8.9, 11.6%

The project's equivalence step proved the synthesized and routed netlists
(exit 0). Its damaged copy ended with no answer (exit 2) and the damaged
cell named as the suspect, which the script counts as caught, as on eco1 and
eco2. ``runs/signoff.csv`` holds eco3's figures from ``make eco-record
ECO=eco3`` on this layout.

Not run: ``make signoff`` of all four revisions from a clean checkout
(release 1.1). The mutant draw of eco3 put no mutant into the new logic, so
the fault runs of the bench (*Wimereux-RSMP testbench*, "Overload recovery")
are the evidence for it.

Patches without generated cases
-------------------------------

The ECO patches now hold only hand-written changes, and ``make eco-source``
writes each copy's ``tests/cases/`` with the copy's own
``model/gen_cases.py`` (commit ``bdbda70``). eco1.patch fell from 19,660 to
814 lines and eco2.patch from 15,353 to 843; eco3.patch has 1,483. Copies of
eco1 and eco2 built by the new rule from a clean clone have every case file
equal to the copies of the 1.0 release run (``diff -r`` empty), and built on
the 1.0 release commit's base files the whole copies are equal. The rule was
seen to leave no copy when the generator fails (a division by zero put into
the base generator) and when a patch does not apply.

Density from a clean checkout
-----------------------------

``make density`` failed on a clean clone of ``2ab801a`` with its build
folder a link: the kit's deck took the report path relative to the GDS's
folder, could not write it, logged ``ERROR: RuntimeError: Unable to open
file: .../rsmp/views//build/rsmp/density/density.lyrdb`` and still exited 0.
The deck now gets absolute paths and an ``ERROR:`` line in its log fails the
run (commit ``a5b313f``). From a clean clone with the build folder a link
to a copy of the 1.0 base build, ``make density`` passed with the figures of
the integration notes (li1 16.3%, met1 22.3%, met2 13.7%, met3 6.8%, met4
8.8%, met5 11.6%), once more after its output folder was deleted, and each
damaged input failed: a log without the met3 line, a report with a marker,
and a log with an ``ERROR:`` line. The 1.0 release run had no density step.
