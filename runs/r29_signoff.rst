r29: whole sign-off of the frozen RTL
=====================================

r29 is the frozen RTL (commit ``f70c770`` and later, layout settings of
``e947c97``), built from a clean checkout with ``make final`` (3.5 minutes on
eight threads) and judged by ``signoff run signoff/rsmp.toml --record`` in
``func`` and ``shift`` at ss, tt and ff. The run took 58 minutes, DRC
most of it.

Results
-------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    6 of 6 items passed, 104 s
    PASS  bench        17 of 17 items passed, 152 s
    PASS  coverage     3 of 3 items passed, 208 s
    PASS  equiv        6 of 6 items passed, 241 s
    PASS  crossings    8 of 8 items passed, 265 s
    PASS  grid         7 of 7 items passed, 453 s
    FAIL  antenna      0 of 1 items passed, 454 s
    PASS  placement    4 of 4 items passed, 541 s
    PASS  parasitics   3 of 3 items passed, 660 s
    PASS  electrical   19 of 19 items passed, 666 s
    PASS  slack        45 of 45 items passed, 688 s
    PASS  corners      12 of 12 items passed, 690 s
    PASS  macros       11 of 11 items passed, 696 s
    PASS  power        5 of 5 items passed, 841 s
    PASS  gatesim      24 of 24 items passed, 842 s
    PASS  constrained  19 of 19 items passed, 866 s
    PASS  clocks       22 of 22 items passed, 866 s
    PASS  exceptions   3 of 3 items passed, 866 s
    PASS  sdc          22 of 22 items passed, 868 s
    PASS  mutants      2 of 2 items passed, 992 s
    PASS  routing      5 of 5 items passed, 1099 s
    PASS  ir           2 of 2 items passed, 1218 s
    PASS  rtl          7 of 7 items passed, 1347 s
    PASS  lvs          11 of 11 items passed, 1937 s
    PASS  drc          3 of 3 items passed, 3106 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL rsmp-base (not signed off): 28 passed; failed: antenna

With the antenna item in ``signoff/pending``, the whole run was made again
on commit ``f7a4f4b`` (54 minutes)::

    OPEN  antenna      0 of 1 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN rsmp-base (not signed off): 29 passed; open: antenna; not applicable: frozen, rebuilt, levels, faults

Its ``record`` check holds the figures within 2% of the first run's.

Figures of the run (``runs/signoff.csv`` records them):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ``func``, ss / tt / ff
     - +0.551 / +2.601 / +3.338 ns
   * - Hold slack, ss / tt / ff
     - +0.246 / +0.149 / +0.111 ns
   * - ``clk`` latency at ss (mean), sign-off's skew, port skew
     - 3.75 ns, 0.335 ns, 0.162 ns
   * - Largest clock-pin slew at tt
     - 104 ps
   * - IR drop, VDD / VSS (every met5 strap fed at both edges, 6 mW per SRAM)
     - 0.65% / 0.69% at 220 mW (estimate)
   * - Router violations, signal wire
     - 0, 3.56 m on met1 to met4, 454,582 vias

Worst setup paths at ss (``func``)::

    0.5512  g_lane[3].forward_sample[0] -> g_lane[3].u_lane.u_fwd_solver.d_term[12]
    0.5576  u_tracker.loop_closed -> u_tracker.frequency[18]
    0.5651  u_tracker.loop_closed -> u_tracker.frequency[29]

Global-route congestion before detailed routing (221 tracks over 210 gcell
edges, no edge short of tracks), by 100 um square and direction::

    H (800, 2100)  44     H (800, 2000)  40     H (900, 2100)  36
    H (900, 2000)  22     H (800, 2200)  15     V (1600, 1400) 13

The horizontal spots lie in channel 1 where it meets the middle gap, beside
lane 0's back-substitution and lane 1's forward elimination; detailed routing
cleared them with no violation.

Open
----

- Antenna: the only failing check. ``net2024`` runs 175 um of met4 into the address pin
  ``addr1[1]`` of lane 2's knot buffer. Sign-off reads a side-area ratio of
  4688.67 against 400; the router's check, which gives the driver's
  diffusion credit, reads 510 against 3134.6 and adds no diode, so the flow
  never sees it. The antenna repair with a fifth in hand (r29) did not change
  that. The item stands in ``signoff/pending``, added after the run; a run of the
  antenna check alone then reads it as OPEN. A fix needs a diode at each
  SRAM address pin, or a met4 limit on those nets.
- The release bar of the mutation check counts the main bench alone (25 of
  30 against 26); the white-box bench brings the count to 28.
