r53: release 1.1 run, first part
================================

Release 1.1 is one ``make signoff`` of base, ``eco1``, ``eco2`` and ``eco3``
on a clean checkout. This record covers the part that ran: the base and
``eco1`` were rebuilt and signed off, and all four layouts were rebuilt and
compared with the signed-off ones. The whole sign-off of ``eco2`` and
``eco3`` in this run was not reached, so release 1.1 is not done.

Run
---

``make signoff`` on a clean clone of commit ``18fcec0``, with ``build`` a
link to an empty folder, started at 10:30. The clone sat outside the
project's folder, where sign-off finds no locked limits, so its ``lock``
check read "not applicable" in every revision. ``signoff lock`` in the
project's folder, on the same commit, gave ``LOCK PASS`` (no locked file
missing or changed).

Once the base's sign-off had passed, the driver of ``make signoff`` was held
between revisions, and the ECO layouts and views of ``eco1``, ``eco2`` and
``eco3`` were built in the same checkout by the same targets (``make
ECO=eco1 eco-layout eco-views``, then ``eco2`` and ``eco3``), so that their
sign-offs need not wait for them. The driver stayed held until 14:09 and
then started ``eco1``, whose ``eco-layout`` and ``eco-views`` found their
results in place.

Base
----

The flow rebuilt r46 from synthesis to GDS in eight minutes on eight
threads. Sign-off under ``--release`` took 51 minutes, DRC most of it::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  bench        17 of 17 items passed, 110 s
    PASS  coverage     3 of 3 items passed, 215 s
    PASS  equiv        6 of 6 items passed, 305 s
    PASS  slack        45 of 45 items passed, 321 s
    PASS  gatesim      24 of 24 items passed, 691 s
    PASS  mutants      2 of 2 items passed, 780 s
    PASS  ir           2 of 2 items passed, 1029 s
    PASS  lvs          11 of 11 items passed, 1813 s
    PASS  drc          3 of 3 items passed, 3045 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rsmp-base: 30 passed; not applicable: lock, frozen, levels, faults

Every figure equals the 1.0 release run's (record *r46: whole sign-off
under the release bars*, section "Third run: release 1.0"): setup +0.551 ns
at ss, hold +0.111 ns at ff, 220.0 mW, IR drop 0.69% on VSS (12.5 mV),
mutants 26 of 30 and 17 of 20, lines and branches 98.8% and 98.6%, bench
simulation 35.6 s. The project's checks passed, now with the density step::

    === layout: PASS in 13 s
    === scan: PASS in 38 s
    === targets: PASS in 23 s
    === density: PASS in 273 s
    ci: 4 passed, 0 failed
    equivalence synth: exit 0 in 90 s: Verdict: EQUIVALENT (exit 0)
    equivalence layout: exit 0 in 69 s: Verdict: EQUIVALENT (exit 0)
    equivalence damaged: damaged u_regs._0569_, suspects u_regs._0569_: caught

The base's part of the run ended at 11:41, 70 minutes after the start.

Layouts against the signed-off ones
-----------------------------------

Each final DEF of this run was compared by SHA-256 with the one that was
signed off before:

.. list-table::
   :header-rows: 1

   * - Revision
     - ECO layout time
     - Final DEF against
     - Same
   * - base
     - (flow, 8 min)
     - 1.0 release run
     - yes
   * - ``eco1``
     - 192 s with its views
     - 1.0 release run
     - yes
   * - ``eco2``
     - 173 s with its views
     - 1.0 release run
     - yes
   * - ``eco3``
     - 326 s with its views
     - r52's signed-off layout
     - yes

So the ECO scripts as changed for ``eco3`` (record *r52: ECO 3 on the
routed eco2 layout*) give ``eco1`` and ``eco2`` exactly the layouts of 1.0,
and a clean checkout gives ``eco3`` exactly the layout that r52 signed off.
The LEF and the slow Liberty view of ``eco2`` and ``eco3`` equal the
committed ones. The GDS files differ from the earlier ones byte for byte,
and they were not compared by layout.

eco1
----

``eco1`` started at 14:09. Its sign-off under ``--release`` took 59
minutes::

    PASS  rebuilt      4 of 4 items passed, 3 s
    PASS  bench        17 of 17 items passed, 155 s
    PASS  equiv        6 of 6 items passed, 409 s
    PASS  mutants      2 of 2 items passed, 478 s
    PASS  frozen       5 of 5 items passed, 671 s
    PASS  gatesim      24 of 24 items passed, 862 s
    PASS  lvs          11 of 11 items passed, 2238 s
    PASS  drc          3 of 3 items passed, 3525 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rsmp-eco1: 31 passed; not applicable: lock, levels, faults

Its figures equal those of the 1.0 release run: setup +0.463 ns, hold
+0.111 ns, 220.2 mW, IR drop 0.69%, port skew 0.162 ns, mutants 26 of 30
and 17 of 20, lines and branches 98.8% and 98.6%, and 138 cells added, 46
removed, none resized or moved, 450 nets rerouted. Bench simulation took
30.8 s.

The project's checks of ``eco1`` then passed::

    === frozen: PASS in 16 s
    === equivalence: PASS in 960 s
    === scan: PASS in 38 s
    === reset: PASS in 3 s
    === density: PASS in 366 s
    ci: 5 passed, 0 failed

The equivalence checker proved the synthesized and routed netlists (90 s
and 86 s). On the damaged copy it ended INCONCLUSIVE after 778 s and named
the damaged cell (``u_regs._0569_``) as the suspect, which the script counts
as caught, the weakness listed since 1.0. ``eco1``'s part ended at 15:34.

The run was stopped there, before ``eco2``'s sign-off started, because that
and ``eco3``'s would not have ended within the session.

Finding from a bench trial
--------------------------

A trial bench for review items V13 to V15, run beside the release run in a
work tree and not committed, found one stall that breaks the rule that
every point is one the unstalled stream gives. When ``out_ready`` returns
140 to 240 cycles before the next stream's first sample, while the old
stream is still walked, one point (``ee00f738fe5cf954``) is not in the
model's sequence, and the memory model warns of a write and a read of one
address in the same cycle (addresses 177 to 179, the new stream's samples
177 to 179). Stalls of 1,200, 1,550, 1,600, 1,640 and 1,700 cycles gave no
such point.
The ``eco2`` RTL gives the same point, so the fault is inherited. Its cause
was not found, and no RTL was changed.

Not run
-------

- The whole sign-off and the project's checks of ``eco2`` and ``eco3`` in
  this run. Their layouts are the signed-off ones (above), but release 1.1
  needs the sign-off of all four from one checkout.
- The ``lock`` check inside sign-off (see above).
