r01: first synthesis at full size
=================================

Synthesis of the whole RTL at ``LANES`` = 4, at ss 1.60 V 100 C with a 9.62 ns
clock, every register kept with its name and polarity.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - r01
   * - Cells (with the 11 macros)
     - 88,000
     - 49,668
   * - Registers
     -
     - 8,121
   * - Standard-cell area
     - 1.00 mm2
     - 0.450 mm2
   * - Area with macros
     - 3.94 mm2
     - 3.393 mm2

Report lines::

    [FLOW-040] 49668 cells, 8121 of them registers, area 3392635.7; the clock of 9.62 ns
    is missed by 2.34 ns, at clk, by an estimate of the layout
    [FLOW-046] the latest path runs from u_tracker/angle_stage2[0] to u_tracker/angle_stage3[15]

Decision: ``LANES`` stays at 4, the top of the accepted range, since it is the
value nearest 88,000. The design is about 44% below the planned size, mostly
because the four evaluators came to 17,500 cells rather than the 60,000 that
the plan gave the lanes. The plan's estimate is corrected rather than the
design padded. The outline follows from the real area (see r02 to r04).

The largest units: evaluators 17,508 (four lanes), tracker 6,926, divider
4,919, selector 4,403, back-substitution 3,528, weights 2,948, forward
elimination 2,564, ADC crossing 1,083. Figures from the unit syntheses of
the same RTL.

The synthesis estimate misses the clock by 2.34 ns on a CORDIC stage of the
tracker. Placement and repair decide that path; it is listed under r04.
