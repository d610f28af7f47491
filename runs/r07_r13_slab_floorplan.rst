r07 to r13: the slab floorplan
==============================

r05 and r06 showed that the west and east strips beside the lane columns
could not carry the broadcasts to the lanes in a 1.3:1 core at 58%. These
runs move the shared units into a slab across the middle channel and then
follow the global-route congestion from run to run. Each run is synthesis,
floorplan, placement, clock tree and global routing (about three minutes on
eight threads). r07 to r10 use r05's RTL, and r11 to r13 add the RTL changes
as they were made.

Causes and fixes
----------------

- r07: the tracker, ADC crossing and selector go into a slab between lanes 1
  and 2, and the strips keep only the 40 um keep-outs. Placed WNS went from
  -2.54 to -1.20 ns and the overflow from 19,760 to 1,599. The rest sat at
  the mouths of the middle gap beside the slab.
- r08: the evaluator gets the east part of each channel, and each FIFO's
  write pins face the channel of its lane pair.
- r09: the FIFOs are turned by R270, which narrows the east column by 82 um
  and widens both gaps to 151 um. The traffic then collected in the east gap
  at the phase buffer's top corner. Tracing the nets there found the weight
  broadcast, the output queue, the register file's core-side fields and the
  FIFO write data.
- r10: the output queue moves into its own 80 um strip by the east pins, and
  the register port's pins move over the middle gap. The broadcast then
  collected in the middle gap instead, and global routing stopped
  (GRT-0116).
- r11 and r12: the evaluator's carry-save form has more wires. Fenced under
  the knot buffer alone it reached 0.72 density and overflowed horizontally.
- r13: the phase buffer's top edge is level with the slab's, so the east
  column above the slab is open and the northbound traffic has 500 um of
  width. A trial detailed route of r13 finished with no violations in 72 s,
  so the remaining overflow is within the router's reach.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Change
     - Overflow
     - ``clk`` skew after the tree
   * - r07
     - r05
     - slab in the middle channel
     - 1,599
     - 1.48 ns
   * - r08
     - r05
     - evaluator east of the middle gap, FIFOs by their channels
     - 1,422
     - 1.13 ns
   * - r09
     - r05
     - FIFOs turned, gaps 151 um
     - 1,869
     - 0.96 ns
   * - r10
     - r05
     - output strip, register pins over the middle gap
     - 2,808 (stopped)
     - 0.99 ns
   * - r11
     - new evaluator
     - evaluator under the knot buffer only
     - 4,809
     - 0.79 ns
   * - r12
     - all changes
     - evaluator from the middle gap to the east end
     - 3,585
     - 1.68 ns
   * - r13
     - all changes
     - phase buffer level with the slab top
     - 2,748
     - 1.01 ns

r13's placement timing went back to -2.60 ns. Its worst paths were reset
recovery paths of 6 mm of buffered wire from the one core reset
synchronizer, and forward-elimination loops spread over 1.8 mm by their wide,
shallow regions. r14 fixes both.

Not run in this series: detailed routing (except the r13 trial),
extraction and sign-off.
