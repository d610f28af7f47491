r51: both ECO layouts on r50, the next base
===========================================

r50 (record *r47 to r50: clk spread on r40's floorplan*) is the candidate
for the next base: 47 tracks of global-route overflow against r46's 218. The
open question was whether the ECO scripts still fit their goals on it, since
``eco2`` adds 149 cells on r46 against the goal of 150. r51 answers that
with both ECO layouts on a rebuilt r50, and a whole sign-off of the rebuilt
r50 itself. Nothing of it is in the release.

Build
-----

r50 was rebuilt from commit ``f6d5ca1`` with the three changes that the r50
record lists in its section "Not adopted in this release": r40's
``flow/floorplan.py`` and ``flow/pins.tcl`` (as before commit ``91d1bdc``),
the clock buffers ahead of the early south leaves in ``flow/post_cts.tcl``,
and the routed repair extracting with ``rules.openrcx.sky130A.max.calibre``.
``make final LAYOUT_THREADS=4`` took about seven minutes from synthesis.
The rebuild gives r50's figures exactly::

    [INFO GRT-9010] 47 gcell edges exceed the adjusted capacity by 47 tracks; all have free tracks.
    PASS  electrical   19 of 19 items passed, 241 s
    PASS  slack        45 of 45 items passed, 242 s
    figures: period_ns=9.62 setup_slack_ns=0.35831 hold_slack_ns=0.1399

Then ``make eco-layout ECO=eco1`` and ``make eco-layout ECO=eco2`` ran the
committed ECO patches and scripts on it (four threads, about four minutes
each), and ``signoff run signoff/rsmp.toml -D variant=ecoN --only
slack,frozen`` judged each, with its own ``--out``. Each layout ended with
no router violation and no antenna violation, and the macro and grid
comparison with its start passed (11 macros in place, VDD and VSS wiring
unchanged, the damaged copy caught).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - eco1 on r46
     - eco1 on r50
     - eco2 on r46
     - eco2 on r50
   * - Cells added (goal 150)
     - 138
     - 138
     - 149
     - 141
   * - Cells removed, resized
     - 46, 0
     - 26, 1
     - 23, 62
     - 25, 55
   * - Cells moved (goal 1,000)
     - 0
     - 1
     - 37
     - 27
   * - Nets rerouted
     - 450
     - 417
     - 613
     - 474
   * - Setup (``func``, ss), sign-off
     - +0.463 ns
     - +0.281 ns
     - +0.442 ns
     - +0.159 ns
   * - Hold (ff), sign-off
     - +0.111 ns
     - +0.140 ns
     - +0.107 ns
     - +0.071 ns

The r46 columns are those of the release run (record *r46: whole sign-off
under the release bars*, section "ECO revisions").

Reading
-------

- ``eco2`` on r50 adds 141 cells, 9 under the goal, where it adds 149 on
  r46. Its functional patch is 119 cells on both bases (the ECO layout's
  report, ``build/eco2/eco_report.txt``, of this trial and of the release
  run), so repair and the larger drives added the other 30 on r46 and 22 on
  r50. Which nets took the extra cells on r46 was not traced.
- Setup is lower on r50 in both revisions (+0.281 and +0.159 ns, against
  +0.463 and +0.442 on r46), because r50's base starts at +0.358 ns against
  r46's +0.551. ``eco2``'s worst path at the ECO layout's own report was
  +0.024 ns on the flow's extraction, and sign-off reads +0.159 ns.
- Hold at ff falls to +0.071 ns in ``eco2`` on r50. It passes, but with less
  margin than any kept layout has had.
- ``frozen`` passes on both with the ``except`` lists of the committed
  configurations.

Whole sign-off of the rebuilt r50
---------------------------------

After the release run, the rebuilt r50 had its own views (``make views
views-copy``) and sign-off record (``make signoff-record``) written in the
trial's work tree, and then ``signoff run signoff/rsmp.toml --release`` on
that tree (not a clean clone; 44 minutes)::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  antenna      1 of 1 items passed, 206 s
    PASS  slack        45 of 45 items passed, 262 s
    PASS  clocks       22 of 22 items passed, 449 s
    PASS  gatesim      24 of 24 items passed, 652 s
    PASS  ir           2 of 2 items passed, 927 s
    PASS  lvs          11 of 11 items passed, 1571 s
    PASS  drc          3 of 3 items passed, 2648 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rsmp-base: 31 passed; not applicable: frozen, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - r46 (release run)
     - r50 (this run)
   * - Setup (``func``, ss), hold (ff)
     - +0.551 ns, +0.111 ns
     - +0.358 ns, +0.140 ns
   * - Power at the workload
     - 220.0 mW
     - 214.0 mW
   * - IR drop, VDD and VSS
     - 0.65%, 0.69%
     - 0.65%, 0.69%
   * - ``clock_skew_ns``, ``port_skew_ns``
     - 0.335, 0.162
     - 0.226, 0.086
   * - Wire length
     - 3.56 m
     - 3.14 m
   * - Global-route overflow before detailed routing
     - 218 tracks
     - 47 tracks

Pictures of the rebuilt r50, drawn by ``make picture`` and ``make
congestion-picture`` on the trial's layout: the routed layout, and the
47 gcell edges that overflow at the last global route before detailed
routing (orange horizontal, purple vertical). They lie in small groups,
one or two tracks an edge, at the first channel's crossing with the middle
gap and at the north edge of the middle channel under lane 1's SRAMs. r29
and r46 had a dense block of them at that same crossing (compare
``r29_congestion.png``). The congestion picture was drawn by
``scripts/congestion_picture.py`` as of commit ``b839dba``, which draws
blocks alone; the earlier script also drew the fixed tap cells as thin grey columns, as in
``r40_congestion.png``.

.. image:: r51_layout.png
   :width: 320

.. image:: r51_congestion.png
   :width: 320

Not run
-------

- No whole sign-off was run on either ECO revision on r50: DRC, LVS, IR
  drop, gate-level simulation, equivalence and the rest of sign-off are
  untested there. The project's own checks (layout, scan shift, targets,
  equivalence, density) were not run on this rebuild; the target check of
  the clock spread passed on r48, whose tree r50 keeps (record *r47 to r50*).
- The whole sign-off above ran in a work tree with the three changes, not
  from a clean clone of a commit of this history.
- Adopting r50 as the base needs those changes committed, a clean
  ``make signoff`` of all three revisions, and the views, records and
  documents of all three revisions again.
