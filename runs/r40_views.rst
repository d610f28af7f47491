r40: hand-off views at three corners
====================================

The old ``views`` rule ran the flow's abstract step twice, at ss and ff, on
the flow's one SPEF, so both timing views rested on a single extraction. The
rule now runs one session of ``scripts/timing_view.tcl`` a corner, each with
its own extraction by the kit's rules (max at ss, nominal at tt, min at ff),
its own cell library and the SRAMs' typical view, from the final SDC without
its driving cells. A further session of ``scripts/abstract_view.tcl`` writes
the LEF and the netlist. ``make views LAYOUT_THREADS=4`` on r40's routed
layout took 51 s, of which each corner took about 11 s with 57,401 nets
extracted. The router warns at every corner that the model leaves out the
exceptions with ``-through`` or ``-to``.

The ss session was run twice, and its Liberty, SPEF and LEF came out equal
byte for byte.

Extraction per corner
---------------------

On the same r40 layout, the views from the flow's SPEF (a session that reads
``6_final.spef`` in place of extracting) against the views of ``make views``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow's SPEF
     - Rules of the corner
   * - ``clk`` insertion at ss
     - 3.555 to 3.876 ns
     - 3.675 to 4.029 ns
   * - ``clk`` insertion at ff
     - 1.361 to 1.550 ns
     - 1.334 to 1.492 ns
   * - ``clk`` to ``out_valid``, ``out_data`` at ss, 10 fF
     - 4.85 to 5.65 ns
     - 5.01 to 5.87 ns
   * - ``clk`` to ``out_valid``, ``out_data`` at ff, 10 fF
     - 1.86 to 2.15 ns
     - 1.81 to 2.07 ns
   * - ``out_ready`` hold at ss
     - 2.74 ns
     - 2.90 ns

The one SPEF made the slow view's tree about 0.15 ns fast and the fast view's
up to 0.06 ns slow. The fast view's earliest output came 0.05 ns late, which
would hide that much of a hold miss at the chip's registers that take
``out_*``.

A session with ``unset_timing_derate`` before the model changed every setup,
hold, pulse-width and period table (127, 108, 3 and 3 of them) and none of
the 114 clock-to-output arcs or the six tree paths.

Pins in the GDS
---------------

``scripts/draw_pins.py`` on r40's GDS, then with ``--fault``, which draws one
pin of each layer at half the least spacing from its neighbour:

::

    met2: 113 pins, 113 not fully drawn before, width and spacing errors near the pins 0 before, 0 after
    met3: 133 pins, 133 not fully drawn before, width and spacing errors near the pins 0 before, 0 after
    pins drawn
    FAIL met2: drawing the pins added 1 width or spacing errors
    FAIL met3: drawing the pins added 1 width or spacing errors
    damaged copy: caught

Rebuilt views
-------------

``signoff run signoff/rsmp.toml --only rebuilt --out
build/signoff/views-rebuilt`` passed 4 of 4 items. A copy of the committed
views with one pin of the LEF moved by 1 um and the ss tree path of ``clk``
raised from 4.029 to 4.229 ns (``--out build/signoff/views-rebuilt-damaged``)
failed, and the committed files were restored:

::

    FAIL  rebuilt      2 of 4 items passed, 1 s
            fail views/base/rsmp.lef: differs from build/rsmp/views/rsmp.lef
            fail views/base/rsmp_ss_100C_1v60.lib: 1 entries differ from build/rsmp/views/rsmp_ss_100C_1v60.lib: rsmp/clk/timing/cell_rise/values (4.22908 against 4.02908)

Density
-------

The kit's ``met_min_ca_density.lydrc`` in KLayout on ``build/rsmp/views/rsmp.gds``
(169 s) gave no marker:

::

    li1_ca_density is 0.8381234357846723
    m1_ca_density is 0.7834285719042681
    m2_ca_density is 0.8649350641435363
    m3_ca_density is 0.9393441301433373
    m4_ca_density is 0.9121028434915662
    m5_ca_density is 0.883985308692357

ECO revisions
-------------

``make eco-views ECO=eco1`` and ``ECO=eco2`` ran on copies of the trial ECO
layouts then in progress (56 s and 47 s). Every view was built, and the
Liberty pins and LEF pins equal the base's by name. Those trial layouts start
from r29's base, not r40's, so their views are not committed.

Not checked
-----------

The views GDS had no DRC or LVS run. r40 itself had no ``drc``, ``lvs`` or
``ir`` check. Density in windows was not checked, and neither was any view of
the ECO revisions' own layouts.
