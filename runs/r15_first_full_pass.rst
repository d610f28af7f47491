r15: first full pass and whole sign-off
=======================================

r15 is r14's RTL and floorplan, built from a clean checkout through clock
tree (without timing), global route with the flow's repair, detailed route,
fill and GDS (``make final``, 5 minutes on eight threads), and judged by the
whole sign-off run in ``func`` and ``shift`` at ss, tt and ff (55 minutes,
DRC 52 of them).

.. list-table::
   :header-rows: 1

   * - Figure
     - r15
   * - Placed WNS / TNS
     - -0.39 / -5.09 ns
   * - ``clk`` tree, latency and spread (flow's estimate)
     - 3.71 to 4.49 ns, 0.78 ns
   * - WNS after the tree and repair
     - +0.25 ns
   * - Global-route overflow after repair
     - 410
   * - Router DRC
     - 0
   * - Flow's final worst setup slack (ss)
     - +0.27 ns

Sign-off passed 24 checks, among them slack (45 items in both modes and
three corners), equivalence, gate-level simulation, the power grid, IR drop,
routing, LVS and DRC. It failed:

::

    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 1798 crossings with no [[crossing]] entry
    FAIL  antenna      0 of 1 items passed
            fail nets: net3726 on met4 at u_phase_buffer.u_macro/addr1[1]
            (ratio 3102.80, at most 400.00)
    FAIL  clocks       19 of 22 items passed
            fail port_skew/func/ss_100C_1v60/clk: 0.5377 ns (at most 0.5)
            fail slew/func/tt_025C_1v80: 259.4 ps (at most 150); 1130 of 8990 pins over
    ERROR electrical   [[timing.macro_pin]] */u_macro/addr0* matches no pin
    FAIL  mutants      all 25 of 30 (at least 26), control 13 of 20 (at least 14)
    FAIL  record       no runs/signoff.csv yet

Causes and fixes
----------------

- Crossings: the configuration listed none. The synchronizers, the reset
  synchronizers and the held register and FIFO words are now listed with
  their schemes; the check passes (8 of 8).
- Clock slew and port skew: the unit regions, which guide global placement,
  are also fences to every cell outside their group. Clock buffers and repair
  buffers join no group, so the legalizer put 514 of 706 leaf buffers more
  than 40 um from their registers, most of them at the slab's edges, with
  leaf wires of 400 to 500 um. The regions are now taken off after global
  placement (r18): the tree's spread fell from 0.78 ns to 47 ps, and no
  register clock pin is over 150 ps at tt (estimate from placement wires).
- Electrical: the macro pin names are flat (``g_lane[0].u_lane.u_solve_buffer.u_macro/addr0[3]``).
  Run again on r18, 11 pins broke the slew limit, all on the top of the scan
  enable tree, which placement repair left at 2.2 ns. A repair on extracted
  parasitics after detailed routing now mends slew, capacitance, setup and
  hold, and routes the changed nets again.
- Antenna: the router's own check passes the net with two diodes (ratio
  3125.07 against 3125.96), while sign-off's gives the diodes no credit on
  this net. The net was clean on r18's routing.
- Mutants: the new reset release flops added survivors that the ports do
  not show. The bench got a scan-mode reset phase (control bar met), and a
  second, white-box bench for the release flops and clock gates.
