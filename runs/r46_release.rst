r46: whole sign-off under the release bars
==========================================

Three whole runs judged r46. The first failed the mutation bar alone. The
second, after the bench's overload case (record *Mutation check of the main
bench*, section "Second round: the overrun key"), gave SIGNOFF PASS, and the
third, the release run of 1.0, gave it again from the commits of this
history.

r46 is the kept base layout (RTL ``f70c770``, r29's floorplan with the SRAM
antenna stage). We judged it with ``signoff run signoff/rsmp.toml --release``
on commit ``226ad5e``, in ``func`` and ``shift`` at ss, tt and ff. The run
took 57 minutes, DRC most of it. It is the first whole run of r46.

Before the run, the synthesis stamp of the base had changed with the ECO
steps' command lines, which sat in the same make include as the flow's
tools, so ``make final`` would have started the base flow again from
synthesis. Those lines moved to an include of their own (``tools/eco.mk``).
The flow's include is then byte for byte the one that r46 was built with.

First run
---------

Every check passes but ``mutants``::

    PASS  antenna      1 of 1 items passed, 281 s
    PASS  equiv        6 of 6 items passed, 332 s
    PASS  slack        45 of 45 items passed, 380 s
    PASS  clocks       22 of 22 items passed, 651 s
    PASS  gatesim      24 of 24 items passed, 773 s
    FAIL  mutants      1 of 2 items passed, 868 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent, 1 set aside)
    PASS  ir           2 of 2 items passed, 1338 s
    PASS  lvs          11 of 11 items passed, 2247 s
    PASS  drc          3 of 3 items passed, 3577 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL rsmp-base (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

The drop lines of ``ir``::

    drop/VDD  0.65211 % (at most 3), 11.7 mV at u_phase_buffer.u_macro (1896.93, 1158.96)
    drop/VSS  0.69283 % (at most 3), 12.5 mV at u_phase_buffer.u_macro (1896.93, 1158.96)

.. list-table::
   :header-rows: 1

   * - Figure
     - r29 (whole run)
     - r46 (this run)
   * - Setup, worst mode and corner (``func``, ss)
     - +0.551 ns
     - +0.551 ns
   * - Hold, worst corner (ff)
     - +0.110 ns
     - +0.111 ns
   * - Antenna
     - 1 net fails (net2024)
     - pass
   * - DRC, LVS
     - clean, pass
     - clean, pass
   * - IR drop, VDD and VSS
     - 0.65%, 0.69%
     - 0.65%, 0.69%
   * - Power at the workload
     - 220 mW
     - 220.0 mW
   * - ``clock_skew_ns``, ``port_skew_ns``
     - 0.335, 0.162
     - 0.335, 0.162
   * - Mutants, all and control, main bench alone
     - 25 of 30, 17 of 20
     - 25 of 30, 17 of 20

The r29 column is that of the record *r29: whole sign-off of the frozen
RTL*. r46 differs from r29 by the one antenna buffer on ``net2024``, so its
figures move only in the last digit.

In the first run the all draw of the mutation check stayed one short of the
bar with the main bench alone (survivors 4, 14, 23, 26 and 27; control
survivors 92, 95 and 97).

Second run: SIGNOFF PASS
------------------------

``make signoff`` on a clean clone of commit ``64f0cb7``, with an empty build
folder. Synthesis and the flow rebuilt r46 in about six minutes on eight
threads. The final DEF has the same SHA-256 as the one of the first run, so
the layout is r46 exactly. The sign-off run itself took about 55 minutes::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  bench        17 of 17 items passed, 119 s
    PASS  coverage     3 of 3 items passed, 216 s
    PASS  equiv        6 of 6 items passed, 237 s
    PASS  antenna      1 of 1 items passed, 272 s
    PASS  slack        45 of 45 items passed, 330 s
    PASS  clocks       22 of 22 items passed, 522 s
    PASS  gatesim      24 of 24 items passed, 643 s
    PASS  power        5 of 5 items passed, 657 s
    PASS  mutants      2 of 2 items passed, 722 s
    PASS  routing      5 of 5 items passed, 877 s
    PASS  ir           2 of 2 items passed, 948 s
    PASS  rtl          7 of 7 items passed, 1123 s
    PASS  lvs          11 of 11 items passed, 1723 s
    PASS  drc          3 of 3 items passed, 2839 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rsmp-base: 31 passed; not applicable: frozen, levels, faults

The mutation figures are 86.7% of the all draw (26 of 30) and 85.0% of the
control draw (17 of 20), by the main bench alone. Every other figure equals
the first run's. Survivors 4, 14, 26 and 27 remain, and no port shows them
(*Wimereux-RSMP testbench*, section "Mutation check").

Commits ``226ad5e`` and ``64f0cb7`` are not in this history. They were made
on a machine that was replaced before they were kept, and the same work was
committed again (commits ``8bf6097`` to ``394b502``). The third run was made
from those commits.

Third run: release 1.0
----------------------

``make signoff`` on a clean clone of commit ``394b502``, with an empty build
folder, on a new machine. The whole ``make signoff`` took 3 hours 48 minutes
(base 74 minutes, ``eco1`` 76, ``eco2`` 76) and ended with ``ci: 3 passed,
0 failed``. The base flow took eight
minutes on eight threads. Sign-off's ``rebuilt`` check found the rebuilt LEF
and the Liberty views of all three corners equal to the committed ones,
which were built from the second run's layout, so the layout is r46 again.
CI (``.ci/run`` on a clean checkout of the same commit) ran beside it for
its first 41 minutes, and the r51 trials ran beside it later (record *r51:
both ECO layouts on r50, the next base*), so its check times are longer
than the second run's::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  bench        17 of 17 items passed, 167 s
    PASS  equiv        6 of 6 items passed, 271 s
    PASS  coverage     3 of 3 items passed, 284 s
    PASS  antenna      1 of 1 items passed, 406 s
    PASS  slack        45 of 45 items passed, 468 s
    PASS  clocks       22 of 22 items passed, 729 s
    PASS  gatesim      24 of 24 items passed, 974 s
    PASS  routing      5 of 5 items passed, 1054 s
    PASS  mutants      2 of 2 items passed, 1055 s
    PASS  power        5 of 5 items passed, 1102 s
    PASS  ir           2 of 2 items passed, 1252 s
    PASS  rtl          7 of 7 items passed, 1276 s
    PASS  lvs          11 of 11 items passed, 2172 s
    PASS  drc          3 of 3 items passed, 3476 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=220.01 period_ns=9.62 setup_slack_ns=0.55118 hold_slack_ns=0.11068 ...
    SIGNOFF PASS rsmp-base: 31 passed; not applicable: frozen, levels, faults

Every figure equals the second run's: setup +0.551 ns, hold +0.111 ns,
220.0 mW, IR drop 0.69% on VSS (12.5 mV), mutants 26 of 30 and 17 of 20,
lines and branches 98.8% and 98.6%. The project's checks that followed
passed: layout (10 s), scan shift (33 s), targets (27 s) and the
equivalence proofs of the synthesized and routed netlists, with the damaged
copy caught.

ECO revisions
-------------

Both ``make signoff`` runs, the second and the third, went on with ``eco1``
on r46 and ``eco2`` on ``eco1``. Each rebuilt its patched copy, synthesized
it, ran the ECO layout script on the routed start, built its views and then
its whole sign-off under the release bars, followed by the macro and grid
comparison with its start, the equivalence proofs, the scan shift and the
four-state reset check. In the third run, sign-off's ``rebuilt`` check found
each revision's LEF and Liberty views equal to the committed ones, and every
figure below equals the second run's. The lines are the third run's.

``eco1`` (76 minutes with its own checks)::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  mutants      2 of 2 items passed, 401 s
    PASS  frozen       5 of 5 items passed, 536 s
            note: clock_tree: frozen.except allows 8 changes
    PASS  ir           2 of 2 items passed, 1000 s
    PASS  lvs          11 of 11 items passed, 2026 s
    PASS  drc          3 of 3 items passed, 3303 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS rsmp-eco1: 32 passed; not applicable: levels, faults

``eco2`` (76 minutes with its own checks)::

    PASS  rebuilt      4 of 4 items passed, 4 s
    PASS  mutants      2 of 2 items passed, 544 s
    PASS  frozen       5 of 5 items passed, 702 s
            note: clock_tree: frozen.except allows 5 changes
    PASS  ir           2 of 2 items passed, 1391 s
    PASS  lvs          11 of 11 items passed, 2287 s
    PASS  drc          3 of 3 items passed, 3254 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS rsmp-eco2: 32 passed; not applicable: levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eco1``
     - ``eco2``
   * - Cells added (goal 150), removed, resized
     - 138, 46, 0
     - 149, 23, 62
   * - Cells moved (goal 1,000), nets rerouted
     - 0, 450
     - 37, 613
   * - Setup (``func``, ss), hold (ff)
     - +0.463 ns, +0.111 ns
     - +0.442 ns, +0.107 ns
   * - IR drop, VDD and VSS
     - 0.65%, 0.69%
     - 0.65%, 0.69%
   * - Mutants, main bench alone
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - Own checks (frozen macros and grid, equivalence, scan, reset)
     - all four pass
     - all four pass

Weakness of the equivalence check's damaged copy
------------------------------------------------

Each revision's equivalence step also runs a copy of the routed netlist
with one gate of the register file swapped (``u_regs._0569_``, an ``and2``
made an ``or2``), which must not pass. On the base the equivalence checker
decided it (exit 1, NOT-EQUIVALENT, in the third run and in CI). On
``eco1`` and ``eco2`` in the third run it gave no answer (exit 2, its 900 s
budget spent at 779 and 808 s), each time with the damaged cell named as
the only suspect and the note that the designs differ from some power-up
but no difference was found after a reset. The project's script counts a
no-answer that names the damaged cell as caught, so the steps passed.
That is weaker than a decided difference. Two more tries on ``eco1``'s netlist, outside the release run,
also ended with no answer: the same copy with the three resets named and
1,500 s (no relation found in 1,239 s), and a copy with a gate of lane 2's
evaluator swapped in its place (618 s, the damaged cell among three
suspects). ``eco1`` does not change the register file, and the same swap is
decided on the base, but for both ECO revisions the damaged copy is caught
only by the diagnosis, not by a decided difference. The proofs of the
synthesized and routed netlists themselves ended with exit 0 in every
revision.

After the release
-----------------

CI (``.ci/run`` on a clean checkout) took 41 minutes on ``394b502``, with
every step in turn. From commit ``c2b8dd4`` the base's function checks run
beside the flow, and CI took 30 minutes on that commit and 26 minutes on
``ebf64f7``, each with a sign-off run on the same machine. Both ended with
``ci: 11 passed, 0 failed``.

The commits after ``394b502`` add run records, the metal density measurement
(``make density``, among each revision's own checks in ``make signoff`` since
``f6d5ca1``), the CI change above, and one grid-step function and stimulus
builder that the workload and overload cases share, with every case written
byte for byte as before. None of them changes the RTL, the ECO patches, the
constraints or the layout scripts. The release run had no density step, so
the density of its three hand-off GDS files was measured apart
(*Wimereux-RSMP integration notes*, section "Metal density and fill").

Not judged
----------

- Power and IR drop are estimates, since the SRAM views are typical only
  and carry no power of their own beyond ``power.macro_mw``.
- Sign-off's DRC reads the SRAMs as the kit's black boxes and checks no
  density.
