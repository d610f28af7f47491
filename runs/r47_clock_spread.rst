r47 to r50: clk spread on r40's floorplan
=========================================

r47 and r48 take r40's floorplan back (the register file in the east
column under a configuration port above the east gap, the evaluators sized
from their area), which had the least global-route overflow of r30 to r41,
and close the clock spread that kept it from being the base. Both are built
from the committed files to GDS on four threads, RTL ``f70c770``. r47 took
6.2 minutes from synthesis and r48 3.6 minutes from the tree. r49 and r50
then mend a slew miss that sign-off found in r48, from the routing stage on
(about 4 minutes each).

r47 is r40 rebuilt. It gives r40's figures exactly: 51 tracks of overflow at
the last global route, router DRC 0, and the target check fails on the tree::

    FAIL clk skew 0.321 ns at slow, the spread of latency over its clock pins
         (worst setup pair 1.493 ns, clock gate enables included); limit 0.30 ns

Cause
-----

We compared the latency of every ``clk`` pin at ss, without derates, once
with the placement estimate on ``4_cts.odb`` and once with the flow's
extraction on ``6_final.odb`` (a scratch OpenSTA session with the clock
report's settings). The tree builder balanced its own estimate well (4.009
to 4.156 ns, 0.148 ns). Extraction shortens every branch, but not evenly:

.. list-table::
   :header-rows: 1

   * - Sinks (r47)
     - Estimate at the tree (ns)
     - Extracted (ns)
     - Mean change (ns)
   * - lane 2 forward elimination
     - 4.054 to 4.057
     - 3.770 to 3.779
     - -0.281
   * - lane 3 forward elimination
     - 4.064 to 4.068
     - 3.786 to 3.796
     - -0.275
   * - lane 3 evaluator
     - 4.055 to 4.067
     - 3.769 to 3.837
     - -0.245
   * - lane 2 evaluator
     - 4.054 to 4.068
     - 3.798 to 3.840
     - -0.227
   * - knot selector
     - 4.056 to 4.074
     - 3.892 to 3.945
     - -0.147
   * - lane 0 evaluator
     - 4.071 to 4.094
     - 3.931 to 3.992
     - -0.105
   * - lane 1 evaluator
     - 4.058 to 4.071
     - 3.922 to 4.050
     - -0.051

The south half, which is near the ``clk`` pin and sparsely filled, gains
0.23 to 0.28 ns, and the compacted evaluators of lanes 0 and 1 gain 0.05 to
0.1 ns. Stage by stage the difference lies in the wire load. On the path to
``tag_data[17]`` (the earliest pin, 3.729 ns) the extracted load of the
branch buffers is 0.089 to 0.114 pF where the estimate had 0.133 to 0.147 pF,
while in lane 1's gated tree the extracted load is at or above the estimate
(0.197 pF against 0.165 pF at its second level). The estimate prices a clock
wire the same everywhere, so the tree that it balances comes out early in the
south and late in the dense north.

The early pins fall into two groups. Lanes 2 and 3 behind their clock gates
(1,664 pins, 3.768 to 3.840 ns) and eight free-running leaves near the root
with 14 pins (3.729 to 3.783 ns): ``tag_data[14]``, ``tag_data[17]``, lane 2's
reset leaf and ``forward_sample``, lane 2's solve buffer ``clk0`` and
``clk1``, lane 2's knot buffer ``clk0`` and lane 3's solve buffer ``clk0``.
Every other pin is at 3.807 ns or later, and the latest are lane 1's
evaluator at 4.050 ns.

Fix
---

``flow/post_cts.tcl`` now inserts one ``sky130_fd_sc_hd__clkbuf_2`` with
``insert_buffer -load_pins``, one net at a time, after the port budgets and
ahead of repair: before the ``CLK`` pin of lane 2's and lane 3's clock gates,
and before all loads of each of the eight early leaves, found by their sink
pins. At ss the pins behind the new buffers arrive 0.17 to 0.22 ns later, lanes 2
and 3 at 3.94 to 4.02 ns and the eight leaves at 3.91 to 3.98 ns. Repair
and its placement moved the other pins by 0.04 ns at most. Timing repair then sees
the new clock arrivals.

r48 is r47 with the hook. The target check passes::

    PASS clk skew 0.245 ns at slow, the spread of latency over its clock pins
         (worst setup pair 1.432 ns, clock gate enables included); limit 0.30 ns

The earliest pins are now the output FIFO's write pointer (3.820 ns) and the
latest the block scheduler's ``write_next`` at the west edge (4.065 ns).
Insertion delay at ss is 3.820 to 4.065 ns, and the spread at ff fell from
0.190 to 0.145 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow (tracks)
     - clk spread at ss (ns)
     - Setup WNS / TNS (ns)
     - Hold (ns)
     - Router DRC
   * - r46 (kept base)
     - 218
     - 0.286
     - +0.551 / 0 (sign-off)
     - +0.111 (sign-off)
     - 0
   * - r40
     - 51
     - 0.321
     - +0.221 / 0 (sign-off)
     - +0.129 (sign-off)
     - 0
   * - r47
     - 51
     - 0.321
     - +0.10 / 0 (flow)
     - +0.13 (flow)
     - 0
   * - r48
     - 47
     - 0.245
     - +0.359 / 0 (sign-off)
     - +0.133 (sign-off)
     - 0
   * - r50
     - 47
     - 0.245
     - +0.358 / 0 (sign-off)
     - +0.140 (sign-off)
     - 0

Overflow is that of the last global route before detailed routing. The flow's
figures are those of its final report, on its own extraction at both
corners. Sign-off's are from ``signoff run signoff/rsmp.toml --only
slack,electrical,antenna,routing,clocks`` on that run's layout.

Slew at sign-off
----------------

On r48 those groups passed except ``electrical``. Five pins in lane 1's
evaluator were over the 1 ns slew limit at ss in both modes, the worst
``g_lane[1].u_lane.u_evaluator._6925_/A`` at 1.065 ns. Its net is a repair
buffer's (``net2455``, a ``bufinv_16``) that runs about 1.5 mm from x = 1,553
um to gates in both lane 0's and lane 1's evaluator, with 0.32 pF of wire. The flow's own extraction read 0.794 ns on that pin, just inside its 20%
margin, so the routed repair had nothing to mend. Sign-off extracts ss with
the kit's max rules, which raise both the resistance and the capacitance of
such a wire.

- r49: the routed repair's slew margin from 20% to 35%. Nothing changed,
  because that repair calls ``repair_design`` only where a limit is broken,
  whatever the margin. The change was not kept.
- r50: the routed repair extracts with the kit's max rules
  (``rules.openrcx.sky130A.max.calibre``), the same as sign-off at ss. It
  found 11 slew violations, added 15 buffers and resized 10 cells, and kept
  its first round at 0.135 ns of setup slack and 0.146 ns of hold. The tree,
  the spread and the overflow are those of r48.

Sign-off on r50
---------------

::

    PASS  antenna      1 of 1 items passed, 200 s
    PASS  electrical   19 of 19 items passed, 446 s
    PASS  slack        45 of 45 items passed, 446 s
    PASS  routing      5 of 5 items passed, 578 s
    PASS  clocks       22 of 22 items passed, 719 s
    figures: wire_length_um=3.1437e+06 period_ns=9.62 setup_slack_ns=0.35831 hold_slack_ns=0.1399

r50 meets the spread, timing, DRC and antenna, and has 47 tracks of overflow
against r46's 218. DRC, LVS, IR drop and the rest of sign-off were not run on
it, and no whole sign-off was run.

Open points
-----------

- The routed repair now judges hold at ff on the max rules too, which sign-off
  reads with the min rules. Hold still passed at sign-off (+0.140 ns).
- The placement estimate at the tree does not show the gain. On ``4_cts.odb``
  it gives 0.148 ns for r47 and 0.267 ns for r48, because it never saw the
  south half early. This trial is therefore judged on the extracted clock
  report of the finished layout, and the tree step's own report can't tell a
  better tree from a worse one here.
- The hook names its sinks. They are those of this placement of r40's
  floorplan, so any change to the netlist, the floorplan or placement needs a
  new look at the extracted clock report before the list is trusted.
- Overflow is 47 tracks, not zero. It is spread over the lanes' evaluators
  (x = 800 to 1,400 um), most of it between y = 1,400 and 2,200 um, one or
  two tracks an edge, and detailed routing clears it.
- The tree builder warns that the ways from the clock to two registers differ
  by 21 cells. Plain table timing, and so this check, does not charge for it.

Not adopted in this release
---------------------------

r50 was finished while the release run of r46 and its ECO revisions was
under way, and a new base would have needed the ECO layouts and all three
whole sign-offs again. The release therefore stays on r46, and r50 is the
candidate for the next base. The committed flow builds r46, so r50 is kept
here in enough detail to be rebuilt:

- the floorplan and pins of r40 (``flow/floorplan.py`` and ``flow/pins.tcl``
  as they were before commit ``91d1bdc`` took them back to r29's);
- the routed repair extracting with the kit's max rules, as above;
- this block in ``flow/post_cts.tcl``, after the port budgets and before
  repair::

      # LATENCY OF THE SOUTH HALF
      # The tree is balanced on placement estimates, but extracted wires in the sparse south half (lanes 2
      # and 3, and the free-running leaves near the clk pin) come out 0.23 to 0.28 ns faster, against 0.05 to
      # 0.15 ns in the compacted evaluators of lanes 0 and 1. One clock buffer ahead of each south lane's
      # clock gate, and one on each early leaf near the root, takes that back before the data paths are repaired.
      proc delay_leaf {sink} {
          set net [get_nets -of_objects [get_pins $sink]]
          set loads [get_pins -of_objects $net -filter "direction == input"]
          insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins $loads \
              -buffer_name clk_delay -net_name clk_delay
      }
      
      foreach lane {2 3} {
          delay_leaf "g_lane\\\[$lane\\\].u_lane.u_clock_gate.u_cell/CLK"
      }
      foreach sink {
          {tag_data\[14\]$_DFF_P_/CLK}
          {tag_data\[17\]$_DFF_P_/CLK}
          {g_lane\[2\].u_reset_leaf.release_n$_DFF_PP0_/CLK}
          {g_lane\[2\].forward_sample\[0\]$_DFF_P_/CLK}
          {g_lane\[2\].u_lane.u_solve_buffer.u_macro/clk0}
          {g_lane\[2\].u_lane.u_solve_buffer.u_macro/clk1}
          {g_lane\[2\].u_lane.u_knot_buffer.u_macro/clk0}
          {g_lane\[3\].u_lane.u_solve_buffer.u_macro/clk0}
      } {
          delay_leaf $sink
      }
      estimate_parasitics -placement
      
