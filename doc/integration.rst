Wimereux-RSMP integration notes
===============================

``rsmp`` is one flat sky130hd block with eleven SRAM macros. Two revisions
are offered: ``eco6``, with the rounding, mode-hop blanking and overload
recovery of ECO 1 to ECO 3, and ``eco7``, with the base's truncation (section
"Revisions"). Both are laid out by the base's flow with the base's outline,
pins, macros and power grid, so the chip places either in the same way.
These notes are for the chip team that places the block.

Each figure names the run that made it. Most of the sections below were
measured on the base layout, run r46, which is r29's floorplan rebuilt with
the SRAM antenna stage, in its whole sign-off under the release bars (record
*r46: whole sign-off under the release bars*). ``eco6`` and ``eco7`` share
its floorplan, pins and grid, and their own sign-off figures are in section
"Revisions" (record *r57: eco6's SRAM clock pins*). What has not been measured for
them is said in each section.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 2205.24 x 2744.48 um (6.052 mm2)
   * - Core
     - 2165.68 x 2706.40 um, offset 19.78 um in x and 19.04 um in y
   * - Macros
     - nine 512x32 and two 256x32 SRAMs, at least 60 um apart and 40 um from
       the core edge

The outline is derived in *Wimereux-RSMP specification*, section
"Floorplan", and is frozen with the RTL for every revision.

Pins
----

Every signal pin sits at the die edge, buses in bit order. Pins on the west
and east edges are met3 shapes of 0.8 x 0.3 um at a pitch of 5.44 um. Pins on
the north and south edges are met2 shapes of 0.14 x 0.49 um at a pitch of
5.52 um (``clk`` and ``rst_n`` at 11.04 um). The positions below are those of
r46's DEF.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Span (um)
     - Centre
   * - west
     - ``adc_clk``, ``adc_rst_n``, ``adc_aux_*``, ``adc_meas_*``
     - 67
     - y 1193.06 to 1552.10
     - 50% of the height
   * - east
     - ``out_ready``, ``out_valid``, ``out_data``
     - 66
     - y 1195.78 to 1549.38
     - 50% of the height
   * - north
     - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 34
     - x 460.23 to 642.39
     - 25% of the width
   * - north
     - ``cfg_*``
     - 77
     - x 782.69 to 1202.21
     - 45% of the width
   * - south
     - ``clk``, ``rst_n``
     - 2
     - x 1097.33 to 1108.37
     - 50% of the width

The configuration port sits above the middle gap, and the register file
behind it is placed freely (*Wimereux-RSMP specification*, section
"Floorplan").

The flow's GDS carries the signal pins on the pin datatype alone, and on r46
none of the 113 met2 and 133 met3 pin shapes was wholly covered by drawn
metal. The GDS of the hand-off views therefore draws every met2 and met3 pin
shape on its metal as well, so that a wire of the chip that ends on the pin
joins the block's metal. The script checks that this adds no width or spacing
error around the pins (none on r46). It was seen to fail on a copy of r40's
GDS with one pin drawn at half the least spacing from its neighbour.

Power
-----

Signals use met1 to met4 only. The block's grid is:

- met1 rails on every row (0.48 um);
- met4 vertical straps, 1.6 um wide, pitch 27.14 um, offset 13.57 um;
- met5 horizontal straps, 1.6 um wide, pitch 27.2 um, running from the west
  to the east die edge: 99 VDD straps from y = 33.44 um to 2700.64 um, and
  100 VSS straps from y = 30.04 um to 2724.44 um, each VSS strap 3.4 um below
  its VDD strap.

The met5 straps are the chip's own straps across the block and are its power
pins (``VDD`` and ``VSS`` in the LEF). The chip must join every strap at both
ends, at the west and the east die edge, for example by running its met5
straps on the same pitch and offset up to the block. The SRAM rings
(``vccd1``, ``vssd1``) join the straps through vias on their met4 sides.

The limit is a static drop of 3% per rail, for the block and the chip's grid
together, since the two drops add. The block's share comes from sign-off's
``ir`` check of r46, which fed every strap at both ends (198 VDD and 200 VSS
points, ideal there) with 6 mW in each SRAM:

.. list-table::
   :header-rows: 1

   * - Rail
     - Block (r46)
     - Left to the chip's grid
   * - VDD
     - 0.65% (11.7 mV) at 220 mW
     - 2.35%
   * - VSS
     - 0.69% (12.5 mV) at 220 mW
     - 2.31%

The worst drop lies at the phase buffer (``u_phase_buffer.u_macro``). The
chip's drop is counted at the strap ends, where its grid hands over. The SRAM
power is an estimate (their views are typical only). r29 gave the same
figures.

Clocks and port timing
----------------------

``clk`` (9.62 ns), ``adc_clk`` (12.5 ns) and ``cfg_clk`` (40 ns) are
asynchronous to each other. Insertion delay of a rising edge from the clock
pin to the register and SRAM clock pins on r46, from the timing sessions of
``make views`` (extracted with the kit's rules for each corner, no input slew,
without derates):

.. list-table::
   :header-rows: 1

   * - Clock
     - ss, 1.60 V, 100 C
     - tt, 1.80 V, 25 C
     - ff, 1.95 V, -40 C
   * - ``clk``
     - 3.302 to 3.617 ns
     - 1.832 to 1.952 ns
     - 1.222 to 1.326 ns
   * - ``adc_clk``
     - 0.793 to 0.818 ns
     - 0.454 to 0.467 ns
     - 0.316 to 0.328 ns
   * - ``cfg_clk``
     - 0.524 to 0.530 ns
     - 0.301 to 0.305 ns
     - 0.210 to 0.213 ns

The Liberty views hold the same figures as ``min_clock_tree_path`` and
``max_clock_tree_path`` of each clock pin, at no input slew. The falling edge
is in the views too and spreads further (``clk`` 3.326 to 4.292 ns at ss).
r46 has r29's floorplan, and its ``clk`` figures at ss are close to r29's in
the earlier notes (3.33 to 3.62 ns), which came from the flow's own
extraction.

The ECO revisions ``eco1`` to ``eco3`` keep the tree, and their views
(``make eco-views``) give the same ``adc_clk`` and ``cfg_clk`` figures and
``clk`` within 5 ps of the base's. ``eco6`` and ``eco7`` are laid out anew and
have trees of their own, whose ``clk`` figures their views give (``eco6``
from record *r57: eco6's SRAM clock pins*, ``eco7`` from record *r56: eco6
and eco7*); their ``adc_clk`` and ``cfg_clk`` figures were not tabulated:

.. list-table::
   :header-rows: 1

   * - ``clk``
     - ss
     - tt
     - ff
   * - ``eco1``
     - 3.302 to 3.617 ns
     - 1.832 to 1.953 ns
     - 1.222 to 1.326 ns
   * - ``eco2``
     - 3.305 to 3.621 ns
     - 1.835 to 1.958 ns
     - 1.222 to 1.327 ns
   * - ``eco3``
     - 3.305 to 3.622 ns
     - 1.835 to 1.958 ns
     - 1.222 to 1.327 ns
   * - ``eco6``, laid out anew
     - 4.053 to 4.295 ns
     - 2.164 to 2.285 ns
     - 1.422 to 1.514 ns
   * - ``eco7``, laid out anew
     - 2.992 to 3.165 ns
     - 1.629 to 1.744 ns
     - 1.077 to 1.187 ns

The port budgets are in ``constraints/rsmp_func.sdc``:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Counted from
   * - ``adc_*`` data and valids
     - 5.6 ns in (min 0)
     - ``adc_clk`` at the pin
   * - ``out_ready``
     - 4.8 ns in (min 0)
     - mean ``clk`` arrival at the block's registers
   * - ``out_valid``, ``out_data``
     - 4.3 ns out (min 0)
     - mean ``clk`` arrival
   * - ``cfg_*``
     - 16 ns each way (min 0)
     - mean ``cfg_clk`` arrival

The ADC clock travels with its data, so the chip must bring ``adc_clk`` and
the ADC lanes to the west edge together. For ``clk`` and ``cfg_clk`` the chip
balances its tree against the block's: the registers of the chip that talk to
``out_*`` and ``cfg_*`` must be clocked about as late as the block's own
registers, within the insertion range above. The Liberty views state the
result at the block's pins, with the tree inside. From the r46 views, setup
and hold at no input slew, and clock to output at no clock slew and 10 fF
(where a table starts above 10 fF, at its first load):

.. list-table::
   :header-rows: 1

   * - Arc
     - ss
     - tt
     - ff
   * - ``clk`` to ``out_valid``, ``out_data``
     - 4.57 to 5.46 ns
     - 2.49 to 2.96 ns
     - 1.67 to 1.97 ns
   * - ``out_ready`` setup, hold to ``clk``
     - 0.16, 2.31 ns
     - -0.06, 1.33 ns
     - -0.19, 0.93 ns
   * - ``cfg_clk`` to ``cfg_ack``, ``cfg_rdata``
     - 1.54 to 1.74 ns
     - 0.81 to 0.92 ns
     - 0.54 to 0.60 ns
   * - ``cfg_*`` inputs, worst setup, hold
     - 2.49, -0.02 ns
     - 1.23, 0.04 ns
     - 0.75, 0.06 ns
   * - ``adc_*`` inputs, worst setup, hold
     - 2.80, -0.74 ns
     - 1.40, -0.33 ns
     - 0.81, -0.20 ns

The hold time of ``out_ready`` is the block's tree less its input path: a
chip register that drives ``out_ready`` from an early clock misses it.

Notes on the timing views:

- They model the ``func`` mode only, from the final SDC of the layout without
  its driving cells.
- The setup and hold tables carry the block's derates (5%, 10% on the SRAMs).
  The clock-to-output arcs and the tree paths do not. A session without
  derates on r40 gave the same tables for those, and r46's views come from
  the same scripts. A chip that derates the block's instance counts the
  derates of the inputs twice.
- The model leaves out exceptions with ``-to``, so the scan outputs' bound of
  one core period and the missing hold check on them appear as plain paths,
  tighter than the SDC.
- Every figure through an SRAM rests on its typical-only view.

Scan
----

Sixteen chains: chain 0 on ``cfg_clk`` (82 flops), chain 1 on ``adc_clk``
(584), chains 2 to 15 on ``clk`` with 594 or 595 flops each. ``scan_in[k]``
and ``scan_out[k]`` are the ends of chain k. In function ``scan_out[k]`` still
follows the last flop of chain k, and the timing views carry those arcs. A
chip that needs quiet pins gates them with ``scan_mode``. Shift runs every
clock at 40 ns with ``scan_mode`` and ``scan_en`` at 1
(``constraints/rsmp_shift.sdc``).
Each ECO's new flops join the nearest chain, so the chain lengths of the ECO
revisions can differ by a few flops.

Antennas
--------

The LEF gives every input pin its gate area and partial metal areas, and
every output its diffusion area, so the chip's router and antenna check see
the block's side of each net across the edge.

Inside the block, every net into an SRAM input is judged by OpenROAD's
antenna check after detailed routing, with a gate area of 0.06 um2 on each
SRAM input pin. A pin that fails gets a buffer beside it, and the changed
nets are routed again (*r30 to r46: the first channel's crossing and the SRAM
input antennas*, section "SRAM input antennas").

On r46 the first check failed one pin, lane 2's knot buffer pin ``addr1[1]``
on net2024, with a side-area ratio of 4688.67 on met4 against 400. The stage
added one buffer beside the pin (6.9 um from its legal site), and the check
after that round found no violation. Sign-off's ``antenna`` check passes on
r46 in its whole run.

Metal density and fill
----------------------

The block has no metal fill. Its only fill is the fill and decap cells in the
rows, which add li1 and met1. The LEF closes every layer from the wells to
met5 over the whole die, so a fill step that works from the abstract leaves
the block empty, and fill over the block must be added in the merged GDS.

Sign-off's DRC did not check density. ``make density`` runs the kit's
KLayout density deck (``met_min_ca_density.lydrc``) on a revision's hand-off
GDS (``build/rsmp/views/rsmp.gds``, or ``build/eco1/views/rsmp.gds`` through
``make eco-density ECO=eco1``) and writes each layer's share of metal
(``scripts/metal_density.py``, about five minutes). The deck checks only that
at least 40% of each layer's area is clear over the whole die, and it gave
no marker on any revision. The figures below come from that script in the
release 1.1 run (record *r54: release 1.1*):

.. list-table::
   :header-rows: 1

   * - Metal over the die
     - li1
     - met1
     - met2
     - met3
     - met4
     - met5
   * - base (r46)
     - 16.3%
     - 22.3%
     - 13.7%
     - 6.8%
     - 8.8%
     - 11.6%
   * - ``eco1``
     - 16.4%
     - 22.3%
     - 13.7%
     - 6.8%
     - 8.8%
     - 11.6%
   * - ``eco2``
     - 16.4%
     - 22.3%
     - 13.8%
     - 6.8%
     - 8.9%
     - 11.6%
   * - ``eco3``
     - 16.4%
     - 22.3%
     - 13.8%
     - 6.8%
     - 8.9%
     - 11.6%

The ECOs move the figures by less than 0.1 point: their 140 or so cells and
few hundred rerouted nets are a small share of the block's wiring.
Density in windows, and any lower bound that the chip's fill must reach, was
not checked.

Hand-off views
--------------

``make views`` builds the views of the base layout into ``build/rsmp/views``,
and ``make eco-views ECO=eco6`` (or any other revision) those of a revision's
layout into ``build/eco6/views``. Each Liberty view comes from a session of its own, on
parasitics extracted with the kit's rules for that corner, and the SPEF of
that extraction is handed over with it. The run record *r40: hand-off views
at three corners* has the commands, the checks and a comparison with views
on the flow's single SPEF. It was made on r40, and the same rule built
r46's views.

.. list-table::
   :header-rows: 1

   * - File
     - Corner
     - Made by
   * - ``rsmp.gds``
     -
     - the flow's GDS, with the pins drawn (``scripts/draw_pins.py``)
   * - ``rsmp.lef``
     -
     - ``write_abstract_lef`` (``scripts/abstract_view.tcl``)
   * - ``rsmp.v``
     -
     - ``write_verilog``, without taps, fill and decaps, with the antenna
       diodes (``scripts/abstract_view.tcl``)
   * - ``rsmp_ss_100C_1v60.lib``, ``.spef``
     - ss, max RC
     - ``write_timing_model``, ``extract_parasitics`` (``scripts/timing_view.tcl``)
   * - ``rsmp_tt_025C_1v80.lib``, ``.spef``
     - tt, nominal RC
     - as above
   * - ``rsmp_ff_n40C_1v95.lib``, ``.spef``
     - ff, min RC
     - as above
   * - ``rsmp_func.sdc``, ``rsmp_shift.sdc``
     - every corner
     - copies of ``constraints/``

The SDC files source sign-off's procedures (``/opt/signoff/sdc.tcl``), which
count each port budget from the mean clock arrival at the block's own
registers. They serve the chip as the budgets behind the views rather than as
constraints to read at the top.

The GDS of every signed-off layout passes sign-off's ``drc`` (3 of 3) and
``lvs`` (11 of 11) in its whole run, with the SRAMs as the kit's black boxes.

The LEF and the three Liberty files of each revision are committed under
``views/``, each with a first line naming the command that made it, and
sign-off's ``rebuilt`` check holds them to the ones just built. The base views
are those of r46, the views of ``eco1`` to ``eco5`` those of their ECO
layouts, and the views of ``eco6`` and ``eco7`` those of their new layouts
(records *r56: eco6 and eco7* and *r57: eco6's SRAM clock pins*).

Revisions
---------

We offer two revisions. ``eco6`` is for a chip that takes the rounding of
ECO 1, the blanking of ECO 2 and the resume rule of ECO 3, and ``eco7`` for
one that keeps the base's truncation until the accuracy qualification
approves rounding. Both carry the fix of review item V20 and the mends of V7
and V21 to V23, and have the ports, register map and reset values of the
revision that they start from. Both are laid out anew by the base's flow, so
their pins, pin order, outline, macros and power grid are the base's, while
their placement and clock tree are their own. Their LEF and Liberty views
are committed under ``views/eco6`` and ``views/eco7``.

.. list-table::
   :header-rows: 1

   * - Revision
     - Ports
     - Registers
     - Function
   * - ``eco6``
     - as in *Wimereux-RSMP interface*, section "Ports"
     - ``SPARE[7:0]`` is the mode-hop threshold (0, the reset value, turns it
       off); ``STATUS`` bit 3 is the sticky ``MODE_HOP`` bit, cleared by
       writing 1; ``OVERRUN_COUNT`` counts the blocks that lost points
     - the stored back-substitution term is rounded half to even; every
       point of a block in which a locked residual exceeded the threshold is
       dropped; after an overload the selector resumes where it keeps pace
       with the ADC
   * - ``eco7``
     - same
     - ``SPARE`` stored only; ``STATUS`` bit 3 reads 0; ``OVERRUN_COUNT``
       counts abandoned blocks
     - the base's truncation and resume rule

The rules are in *Wimereux-RSMP specification*, sections "ECO 1 revision"
to "ECO 3 revision", "ECO 4 and ECO 5 revisions" and "ECO 6 and ECO 7
revisions", and in *Wimereux-RSMP interface*, sections "Mode-hop blanking",
"Overload recovery", "Stream start behind a stall" and "Selector and status
faults".

The base and ``eco1`` to ``eco5`` are no longer offered. Each of them has
review items V7 and V21 to V23, and base to ``eco3`` also V20, so a stall or
grid at the selector's edges can give points of no stream or lose blocks
with ``out_ready`` high. A chip that holds one of their views should move to
``eco6`` or ``eco7``. Their views stay under ``views/`` as they were signed
off in release 1.1 (base to ``eco3``) and in record *r55: ECO 4 and ECO 5*.

``eco6`` and ``eco7`` were judged by their own whole sign-off under the
release bars, in one ``make signoff`` on a clean clone of commit ``ee1b960``
(record *r57: eco6's SRAM clock pins*):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eco6``
     - ``eco7``
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup at ss, hold at ff
     - +0.330 ns, +0.118 ns
     - +0.298 ns, +0.077 ns
   * - IR drop, VDD and VSS
     - 0.65%, 0.69%
     - 0.65%, 0.69%
   * - Port skew of ``clk`` at ss
     - 0.049 ns
     - 0.135 ns
   * - ``clk`` spread at ss, registers and SRAM clock pins
     - 0.215 ns
     - 0.168 ns
   * - Antenna, DRC, LVS
     - pass, clean, pass
     - pass, clean, pass
   * - Power at the workload
     - 218.3 mW
     - 216.1 mW

Every one of the project's own checks passed on both, the ``clk`` spread
target of 0.30 ns included.
