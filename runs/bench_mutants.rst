Mutation check of the main bench
================================

At a release sign-off counts the main bench alone for the mutation bars. In
the whole run of r29 the main bench caught 25 of the 30 mutants of the all
draw (bar 26) and 16 of the 20 control mutants (bar 14). The white-box bench
brought the all draw to 28.

Cause
-----

The five survivors of the all draw and four of the control draw were worked
through the RTL. One, control mutant 91, changes the output: the selector no
longer counts its walk of a complete block as a use of that block's
knot-buffer half, so the last pass of a stream may start while the selector
still has to read the block before last. That happens only while the
selector is held in that block as the last normal pass ends, which no run
did. The others change nothing at the ports (*Wimereux-RSMP testbench*,
section "Mutation check").

Fix
---

The short stall run plays ``gains`` a second time with ``out_ready`` low
from 230 ``adc_clk`` cycles before the last sample for 560 ``clk`` cycles.
Every point must still match the model. On a scratch copy of the selector
whose half-busy flag lacks the walk term, only this run failed::

    178189.653 ns: ERROR case gains: mismatch at point 850, expected 0a81095ffd27072c, got efb60fc60741f48a

The read-port guard (mutant 23) was probed in a scratch build with a monitor
bound to the selector: over the twelve runs the test never fired, and the
least margin was 10 cycles before a normal pass marks the half and 4 before
a last pass does. The proof is in *Wimereux-RSMP testbench*, section
"Read-port guard".

Results
-------

Both runs are sign-off's ``design``, ``bench`` and ``mutants`` checks, on
commit ``2007679`` (the bench moved into one package and driver, printing
the same lines as before) and on ``4a5155a``. The check notes the count of
the main bench alone. ``--release`` refuses ``--only``, so
the release itself was not run::

    note: all: 83.3% by the design's own bench alone, which is what binds at a release
    note: control: 85.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1

   * - Figure
     - ``2007679``
     - ``4a5155a``
   * - All draw, main bench alone
     - 25 of 30
     - 25 of 30
   * - All draw, with the white-box bench
     - 28 of 30
     - 28 of 30
   * - Control draw, main bench alone
     - 16 of 20
     - 17 of 20
   * - Runs of the bench, in all
     - 23.3 s
     - 22.9 s
   * - Mutants check
     - 578 s
     - 616 s

The run times depend on the load of the machine, which others shared.

The same checks with ``lock`` and ``coverage`` on commit ``eb163f3``, which
adds the cases of review items S5 and S6, gave the same counts (28 and 17, and
25 and 17 by the main bench alone), 27.1 s for the runs of the bench and
98.8% of lines and 98.6% of branches by the main bench alone.

Open
----

- The all draw stays at 25 of 30 for the main bench, one short of the bar.
  Mutants 4, 26 and 27 change clock gate enables, 14 the tracker's release
  by one cycle in which it has no clock, and 23 an unreachable guard. No
  port shows them, and sign-off's bench rules keep the main bench out of the
  design, so bound assertions are not an option.
- Control mutants 92, 95 and 97 survive for the same reason.
