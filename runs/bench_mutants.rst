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

The run times depend on the load of the machine, which other jobs shared.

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

Second round: the overrun key
-----------------------------

We went through the five survivors of the all draw again, from the RTL, for
any difference that a port could show.

- Mutant 4 closes the tracker's gate for one edge, four cycles after a
  stream's last sample word. Every tracker register loads only with a
  sample or a clear, both of which open the gate themselves, except
  ``tag_valid`` and ``residual_valid``, which fell at the first edge of the
  hold. Nothing changes at that edge.
- Mutant 14 releases the tracker one edge early. At that edge the
  tracker's inputs come from ``u_top_reset``'s flops, which are still in
  reset, so the gate is shut; with ``scan_en`` high the tracker takes the
  edge with no sample and no clear and loads its reset values again.
- Mutants 26 and 27 only add edges to the selector and the lanes, while
  nothing valid is in them. The registers that these edges load are either
  sampled again before use or carry data that no valid bit takes.
- Mutant 23 does reach a port. Bit 5 of the slot block is also in the key
  with which the read port counts one overrun per block, so two blocks
  abandoned in a row that differ only in bit 5 count once in
  ``OVERRUN_COUNT``.

No run abandoned two such blocks in a row. The 270-cycle stall of
``stall_long`` abandons blocks 6 to 31 in turn: at the workload's density
the walk resumes at the start of block k+1 as pass k+2 starts and cannot
finish that block before pass k+3 starts. We checked this with a monitor on
the selector's abandon in a scratch copy of the bench. The same held with
the grid two and four times as coarse; at eight times the walk caught up
within two blocks.

Fix
~~~

A new case, ``overload``, is a stream of 10,400 samples on a grid eight
times as coarse as the workload's (0xC8D8, about 0.12 points a core cycle).
``stall_long`` plays it after ``workload`` with two stalls of 2,500 cycles,
after 30 and 1,150 points. The first abandons blocks 8 and 9, the second 41
and 42. Second stalls after 1,140 to 1,170 points all abandon block 41
first. The bench now finds the block of every missing point from the
case's trace and requires ``OVERRUN_COUNT`` to be at least the number of
blocks that lost points, and in ``overload`` exactly that number (4). The
same inequality holds with equality in the workload stall (26 blocks) and
in ``backpressure`` (23).

On the mutated design from sign-off's mutants folder, built with the new
bench, mutant 23 fails the run and mutants 4, 14, 26 and 27 pass it::

    317414.780 ns: ERROR case overload: OVERRUN_COUNT 3, but points were lost in 4 blocks

Results
~~~~~~~

Sign-off's ``design``, ``bench`` and ``mutants`` checks on commit
``447bf5f``::

    note: all: 86.7% by the design's own bench alone, which is what binds at a release
    note: control: 85.0% by the design's own bench alone, which is what binds at a release
    23,all,caught,test=stall_long,"rtl/rsmp_knot_select.sv:654: u_knot_select.slot_block[5] stuck at 1 (Yosys's $dff, pin Q, bit 5 of 8)"

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eb163f3`` (before)
     - ``447bf5f`` (after)
   * - All draw, main bench alone
     - 25 of 30
     - 26 of 30
   * - All draw, with the white-box bench
     - 28 of 30
     - 29 of 30
   * - Control draw, main bench alone
     - 17 of 20
     - 17 of 20
   * - Simulated time of ``stall_long``
     - 143 us
     - 317 us
   * - Runs of the bench, in all
     - 27.1 s
     - 25.4 s alone, 36.5 s in the mutants run
   * - Mutants check
     -
     - 319 s

The before column is the record above. The two run times of the bench on
``447bf5f`` are sign-off's ``lock``, ``design`` and ``bench`` checks with
the machine lightly loaded, and the ``bench`` check inside the mutants run,
while others' jobs were running. The ``coverage`` check on the same tree
gave 98.8% of lines and 98.6% of branches by the main bench alone. The ECO
patches were rebuilt by ``eco/rebuild_patches.py`` (``eco1`` now carries
``overload``'s expected points with rounding), and the ``lock``, ``design``
and ``bench`` checks of both revisions passed, with 34.0 s (``eco1``) and
38.0 s (``eco2``) for their runs under the same load.

Open
~~~~

- Mutants 4, 14, 26 and 27 still survive the main bench, and control
  mutants 92, 95 and 97. None changes what the ports show.
- A single stall that costs one block at the workload's density costs
  every later block of the stream its tail (26 blocks and 544 points in
  ``stall_long``). The specification's section "Overload" does not say
  whether the walk is meant to catch up. It is listed here and not changed,
  since the RTL is frozen.
- The bench's run time under load comes close to the 40 s that sign-off
  allows, most of all in the ``eco2`` revision. The release itself was not
  run.
