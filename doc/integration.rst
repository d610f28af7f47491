Wimereux-RSMP integration notes
===============================

These notes are for the chip team that places ``rsmp``. They cover the
outline, pins, power grid, clocks and the hand-off views. The figures come
from run r29 (see ``runs/``), the first layout of the frozen RTL. The block is
not signed off yet, and the README lists what is open.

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
"Floorplan", and is frozen with the RTL.

Pins
----

Pins on the west and east edges are on met3, those on the north and south
edges on met2, all at the die edge and buses in bit order.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``adc_clk``, ``adc_rst_n``, ``adc_aux_*``, ``adc_meas_*``
   * - east
     - ``out_valid``, ``out_data``, ``out_ready``
   * - north
     - ``cfg_*``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
   * - south, centre
     - ``clk``, ``rst_n``

Power
-----

Signals use met1 to met4 only. The block's grid is:

- met1 rails on every row (0.48 um);
- met4 vertical straps, 1.6 um wide, pitch 27.14 um, offset 13.57 um;
- met5 horizontal straps, 1.6 um wide, pitch 27.2 um, offset 11.8 um, in VSS
  and VDD pairs 1.8 um apart, running from the west to the east die edge.

The met5 straps are the chip's straps across the block and are its power
pins (VDD and VSS). The chip must feed each of them at both ends. The SRAM
rings (``vccd1``, ``vssd1``) join the met5 straps through vias on their met4
sides. The phase buffer (R90) and the output FIFOs (R270) are turned, and the
strap pairs are spaced so that one pair lands on each one's lower ring.

The static drop limit is 3% per rail with 6 mW per SRAM. Part of the chip's
budget must be left for the drop in the chip's own straps, since the two add.
The sign-off run feeds every met5 strap at both die edges
(``signoff/rsmp.sources.toml``, written by ``scripts/power_sources.py``); its
figures are in the README.

Clocks and timing
-----------------

``clk`` (9.62 ns), ``adc_clk`` (12.5 ns) and ``cfg_clk`` (40 ns) are
asynchronous to each other. Port budgets count from the mean clock arrival,
except the ADC inputs, which count from ``adc_clk`` at the pin. Insertion
delay on the routed layout of r29 (extracted, without derates):

.. list-table::
   :header-rows: 1

   * - Clock
     - ss, 1.60 V, 100 C
     - ff, 1.95 V, -40 C
   * - ``clk``
     - 3.33 to 3.62 ns
     - 1.34 to 1.44 ns
   * - ``adc_clk``
     - 0.86 to 0.88 ns
     - 0.35 to 0.37 ns
   * - ``cfg_clk``
     - 0.59 to 0.60 ns
     - 0.25 ns

The constraints are
``constraints/rsmp_func.sdc`` and ``constraints/rsmp_shift.sdc``.

Scan
----

Sixteen chains: chain 0 on ``cfg_clk`` (82 flops), chain 1 on ``adc_clk``
(584), chains 2 to 15 on ``clk`` with 594 or 595 flops each. ``scan_in[k]`` and ``scan_out[k]``
are the ends of chain k. Shift runs every clock at 40 ns with ``scan_mode``
and ``scan_en`` at 1.

Hand-off views
--------------

``make views`` writes the GDS, LEF, Liberty at ss and ff (one corner a run,
from the final SDC without its driving cells), netlist, SPEF and both SDC
files into ``build/rsmp/views``; it ran on r29. The Liberty views rest on the
SRAMs' typical-only models, so every figure through a macro is an estimate.
