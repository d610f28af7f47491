r16 to r29: clock tree, output gate and electrical limits
=========================================================

These runs take r15's sign-off misses one at a time. Each is a full build
from synthesis to GDS (3 to 7 minutes on eight threads), judged by the
sign-off command's ``electrical``, ``clocks``, ``slack`` and ``antenna``
checks (about 5 minutes).

Cause and fix
-------------

- r16: the slab at 50% density, to leave room for clock buffers, and the
  output queue's clock gate. Overflow rose to 4,752 and the slew count did
  not fall, so the density went back to 60%. r17 kept the gate.
- r18: the unit regions are taken off after global placement. The legalizer
  had kept every cell outside its group out of the regions, so 514 of 706
  clock leaf buffers sat at region edges, up to 200 um from their registers.
  The tree's spread fell from 0.78 ns to 47 ps and no clock pin is over
  150 ps at tt.
- r19 and r20: sign-off still found 856 and then 817 pins over the 1 ns slew
  limit, on the nets of ``scan_en`` and ``scan_mode``. Both are held
  constant in both modes, so the flow's repairs do not see their slew.
  A repair of the held ports' nets after the tree and the router's own repair
  on extracted parasitics after detailed routing (``tools/README.rst``) were
  added. The count stayed, because the placer had already split ``scan_en`` into
  chains of small inverters, which the scan enable tree script then took
  for a tree (r21 confirmed it built nothing).
- r22: the script takes the placer's cells off ``scan_en`` and builds its
  own tree, kept from repair (``dont_touch``). 83 pins were left over, all
  at the inputs of the tree's upper levels, whose nets spanned the die.
- r23 to r27: the upper levels got four loads each on ``buf_16`` (10 pins
  left), then repair built them from the port (4 pins), then the leaves were
  held to 16 pins within 300 um (10 pins at 1.04 ns). What was left each
  time sat on nets that sign-off's extraction read 4 to 12% slower than the
  flow's estimate.
- r28: a fifth of the slew limit kept in hand by every repair left 13 pins,
  on logic behind ``scan_mode``, which the case analysis hides from repair.
- r29: the case analysis is lifted for one repair after the clock tree, and
  after detailed routing an antenna repair keeps a fifth in hand.
  ``electrical`` (19 of 19), ``clocks`` (22 of 22) and ``slack`` (45 of 45)
  pass. One SRAM address net still breaks sign-off's antenna rule: see
  ``runs/r29_signoff.rst``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - ``clk`` spread
     - Overflow
     - Final setup (flow)
     - Slew over limit (sign-off, ss)
   * - r15
     - first full pass
     - 0.78 ns
     - 410
     - +0.27 ns
     - electrical not run; 1,130 clock pins over 150 ps at tt
   * - r16
     - slab at 50%, output gate
     - 0.79 ns
     - 4,752
     - +0.07 ns
     - not run
   * - r17
     - slab back at 60%
     - 0.73 ns
     - 1,080
     - +0.28 ns
     - not run
   * - r18
     - regions off after global placement (r15's RTL)
     - 47 ps
     - 119
     - -0.01 ns
     - 11 pins
   * - r19
     - r18 with the output gate
     - 61 ps
     - 1,948
     - +0.49 ns
     - 856 pins
   * - r20
     - repair of held ports, repair after routing
     - 61 ps
     - 1,995
     - +0.28 ns
     - 817 pins
   * - r22
     - own scan enable tree
     - 47 ps
     - 188
     - +0.48 ns
     - 83 pins
   * - r27
     - scan enable leaves of 16 pins within 300 um
     - 83 ps
     - 185
     - +0.27 ns
     - 10 pins
   * - r29
     - repair with the case analysis lifted, antenna margin
     - 55 ps
     - 221
     - +0.50 ns
     - none

Every run routed with no router DRC violation and passed sign-off's
``slack`` check (45 items) from r18 on. The antenna check passed from r18 to
r27 and failed on one SRAM address net in r28 and r29. Placed timing of
r22: WNS -0.19 ns, TNS -0.65 ns, five endpoints (the tracker's first CORDIC
stage and two solver loops).

Placed timing was measured (``make timing``'s script on the placement
database) only for r22, r24 and r29 in this series; ``runs/runs.csv`` leaves
the timing columns empty for the other runs. Overflow is the global route's
last figure, and DRC the router's violation count after detailed routing.
