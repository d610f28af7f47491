Wimereux-RSMP interface
=======================

This is what the chip sees at the ports and registers of ``rsmp``. The
function behind them is in *Wimereux-RSMP specification*. ``LANES`` is 4.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 104 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - south
     - core reset, active low
   * - ``adc_clk``
     - in
     - 1
     -
     - west
     - ADC clock, 80 MHz, asynchronous to ``clk``
   * - ``adc_rst_n``
     - in
     - 1
     -
     - west
     - ADC-side reset, active low
   * - ``adc_aux_valid``, ``adc_aux_data``
     - in
     - 1, 12
     - ``adc_clk``
     - west
     - auxiliary-interferometer sample, two's complement
   * - ``adc_meas_valid``, ``adc_meas_data``
     - in
     - LANES, 12 LANES
     - ``adc_clk``
     - west
     - measurement samples; lane l in bits 12l+11:12l
   * - ``out_valid``, ``out_data``
     - out
     - 1, 16 LANES
     - ``clk``
     - east
     - output point; lane l in bits 16l+15:16l, Q14.2
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - east
     - framing block accepts the point
   * - ``cfg_clk``
     - in
     - 1
     -
     - north
     - configuration clock, 25 MHz, asynchronous
   * - ``cfg_rst_n``
     - in
     - 1
     -
     - north
     - configuration-side reset, active low
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 8, 32
     - ``cfg_clk``
     - north
     - register request
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - ``cfg_clk``
     - north
     - register acknowledge and read data
   * - ``scan_mode``, ``scan_en``
     - in
     - 1, 1
     -
     - north
     - test mode and shift enable; 0 in function
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - shift clocks
     - north
     - scan chains; ``scan_out[k]`` is the last flop of chain k, also in
       function

Timing budgets at the ports are in the constraints of each mode.

ADC lanes
---------

A sample is taken on every rising edge of ``adc_clk`` at which the valids are
high. ``adc_aux_valid`` and every bit of ``adc_meas_valid`` must be equal.
The outcome of each ADC cycle:

.. list-table::
   :header-rows: 1

   * - Valids
     - Outcome
   * - all high
     - the samples are the next sample of the current stream (or the first
       of a new one)
   * - all low
     - the current stream ends at the previous sample; sticky
       ``STREAM_BREAK`` is set
   * - unequal
     - the samples are dropped and ``LANE_SKEW`` is set; a running stream
       ends and ``STREAM_BREAK`` is set

Samples are dropped without any flag while ``adc_rst_n`` is low or the core
is in reset, which lasts until the third ``clk`` edge after ``rst_n`` rises.
They are also dropped during the two ``adc_clk`` edges after ``adc_rst_n`` is
released or the core leaves reset (the reset synchronizers), and during the
hold-off of 1,024 ``adc_clk`` cycles that follows every break word and every
release of the ADC side from reset. An ADC reset ends a running stream and
sets ``STREAM_BREAK``.

A stream's samples give output points only after the tracker has locked,
which takes at least 84 samples from the stream's start. The tracker locks
on an auxiliary fringe from about 6 to 34 MHz.

Output stream
-------------

``out_data`` and ``out_valid`` change only on ``clk``. A point is transferred
on each rising edge of ``clk`` at which both ``out_valid`` and ``out_ready``
are high. While ``out_valid`` is high and ``out_ready`` is low, ``out_valid``
and ``out_data`` hold. ``out_valid`` never depends on ``out_ready`` in the
same cycle. With ``out_ready`` high the block can give one point every cycle.

Points come out in grid order, one stream after the other. Holding
``out_ready`` low fills the 256-point FIFO and then stalls the selector. When
the stall outlasts the buffers' margins, whole remaining blocks of points are
dropped, ``OVERRUN`` is set and ``OVERRUN_COUNT`` counts the blocks. Every
point that does come out is one that the unstalled stream would also have
given, in the same order.

``out_valid`` is low while ``rst_n`` is low and after a core reset until the
next point.

Register port
-------------

Each access is a four-phase handshake on ``cfg_clk``:

1. The host sets ``cfg_addr``, ``cfg_write`` and, for a write, ``cfg_wdata``,
   and raises ``cfg_req``. It holds all of them until step 3.
2. The block raises ``cfg_ack``. For a read, ``cfg_rdata`` is valid while
   ``cfg_ack`` is high.
3. The host lowers ``cfg_req``.
4. The block lowers ``cfg_ack``. The next request may start at the next
   ``cfg_clk`` edge.

``cfg_ack`` changes only on ``cfg_clk``. The access takes effect in the core
domain about two ``cfg_clk`` cycles after ``cfg_req`` rises. No new request
is taken while either side is in reset. A request held across a reset of
``rst_n`` or ``cfg_rst_n`` waits, and is carried out once both sides are out
of reset. An access that the core made before ``rst_n`` fell can still raise
``cfg_ack`` at the first ``cfg_clk`` edge after the fall. The next edge clears
it, and the reset returns a written register to its reset value. ``cfg_rdata``
is 0 while ``cfg_ack`` is low.

A request raised in the first ``cfg_clk`` cycle after ``cfg_rst_n`` rises is
carried out normally; it is taken once the request side's reset synchronizer
has released, two ``cfg_clk`` edges later. An access made while ``rst_n`` is
low is acknowledged only after the core leaves reset.

Registers
---------

Addresses are word addresses on ``cfg_addr``. Unlisted addresses read 0, and
writes to them are ignored. RO fields ignore writes.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x52534D50
     - design identifier
   * - 0x01
     - ``STATUS``
     - RO and W1C
     - 0
     - see below
   * - 0x02
     - ``GRID_STEP``
     - RW
     - 0x00002000
     - grid step, unsigned Q16.16 cycles, below 0x80000000; 0 emits no
       point
   * - 0x03
     - ``LOOP_GAIN``
     - RW
     - 0x000C0703
     - KP in 4:0, KF in 12:8, KC in 20:16; other bits read 0
   * - 0x04
     - ``OVERRUN_COUNT``
     - RO, write clears
     - 0
     - abandoned blocks (``eco3``: blocks that lost points), 16 bits,
       saturating at 0xFFFF
   * - 0x05
     - ``POINT_COUNT``
     - RO
     - 0
     - points written to the output FIFO, 32 bits, wrapping
   * - 0x06
     - ``SPARE``
     - RW
     - 0
     - ``eco2`` revision: mode-hop threshold in 7:0, bits 31:8 stored only.
       No function in the base and ``eco1`` revisions

``STATUS`` fields:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Kind
     - Set when
   * - 0
     - ``LANE_SKEW``
     - sticky, W1C
     - an ADC cycle had unequal valids
   * - 1
     - ``STREAM_BREAK``
     - sticky, W1C
     - a running stream ended (valids low, unequal valids, ADC reset)
   * - 2
     - ``OVERRUN``
     - sticky, W1C
     - the selector abandoned a block
   * - 3
     - ``MODE_HOP``
     - sticky, W1C
     - ``eco2`` revision: a residual of the locked tracker exceeded the
       ``SPARE`` threshold. Never set in the base and ``eco1`` revisions
   * - 8
     - ``LOCKED``
     - live
     - the tracker is locked in the current stream
   * - 9
     - ``STREAM_ACTIVE``
     - live
     - a stream is running (between its first sample and its end)

Bits 7:4 and 31:10 read 0.

Ordering rules
~~~~~~~~~~~~~~

The core domain carries out one access at a time. Where an access meets the
core's own use of the same register in one core cycle:

- A sticky bit that is set in the same core cycle as a write of 1 to it stays
  set: setting wins over clearing.
- A read of ``STATUS`` returns the value before that cycle's updates. A bit
  set in the same cycle is seen by the next read.
- A write to ``OVERRUN_COUNT`` in the cycle in which the selector abandons a
  block leaves the count at 1.
- ``LOOP_GAIN`` takes effect at the next sample after the write.
- The selector keeps its own copy of ``GRID_STEP``, which follows the
  register one core cycle later. A write therefore reaches the selector in
  the second core cycle after it, and takes effect from the second point
  emitted from that cycle on, because the selector holds the next grid phase
  ahead. A ``GRID_STEP`` of 0 stops points from that same cycle to the
  stream's end. After it, the step may be written again only between
  streams.
- A write of either register during a stream changes the following points or
  the loop from then on. The reference vectors write them only between
  streams.
- ``STATUS.LOCKED`` is the tracker's lock while a stream runs, and 0 between
  streams.
- A read of ``POINT_COUNT`` returns the count before that cycle's point.

Mode-hop blanking (``eco2`` revision)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A mode hop of the laser is a jump of the auxiliary fringe's phase. The
``eco2`` revision compares every residual of the tracker, while ``LOCKED``
is set, with the threshold T in ``SPARE[7:0]`` and drops every point of a
block (224 samples) in which a residual exceeded it. The other points come
out unchanged and in order, so the output has a gap of whole blocks in every
lane at once. The specification gives the exact rule. For verification:

- The residual r is the phase error in 1/65,536 cycle. With T from 1 to 254
  it exceeds the threshold when r >= 128 (T + 1) or r < -128 (T + 1), that
  is, by more than about (T + 1)/512 cycle.
- T = 0 turns the check off, and no residual exceeds T = 255, so neither
  marks a block or sets ``MODE_HOP``. The reset value is 0, so the revision
  behaves as ``eco1`` until ``SPARE`` is written.
- Residuals before lock are not checked. The last block of a stream can
  hold up to 255 samples, and a residual of its samples from the 225th on
  marks no block that gives points, but still sets ``MODE_HOP``.
- A write of ``SPARE`` takes effect from the next residual that the core
  checks, about two ``cfg_clk`` cycles after ``cfg_req`` rises. Blocks
  already marked stay marked, also by a write of 0, and a block whose points
  are under way keeps the marks that its residuals gave. So a write during a
  stream changes which of the following blocks are marked, and which residual
  is the first to see the new threshold depends on the timing of the two
  clocks. The reference vectors write the threshold during a stream only
  where the residuals are far below both values.
- ``MODE_HOP`` is set in the core cycle in which a residual exceeds the
  threshold, also for a block that gives no point. It stays set until a write
  of ``STATUS`` with bit 3 high, and a residual in the same cycle as that
  write leaves it set. Writes that clear other sticky bits leave it alone.
- ``POINT_COUNT`` counts only the points given. ``OVERRUN`` and
  ``OVERRUN_COUNT`` are independent of blanking.

Overload recovery (``eco3`` revision)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the base, ``eco1`` and ``eco2`` revisions, a stall of ``out_ready`` that
costs a block at the workload's point density costs every later block of the
stream its last points, and ``OVERRUN_COUNT`` counts each abandoned block.
They keep this behaviour. The ``eco3`` revision resumes the walk where it can
keep pace with the ADC again (the specification gives the rule), so that:

- A stall costs the block being walked when the walk falls behind and at
  most the first part of the next one, unless ``out_ready`` returns 40 to 75
  cycles after that abandon. The walk then also loses the end of the next
  block and the start of the one after, so a stall of 300 to 600 cycles can
  cost up to four blocks. Later blocks come out whole, and every
  block whose back-substitution pass ends more than 582 core cycles (two
  block periods) after ``out_ready`` returns high is whole in every lane.
- A stall that lasts several block periods costs every block that the walk
  was held in or resumed into during it, one after the other.
- Every point that comes out is still one that the unstalled stream gives,
  in the same order, with the same value. The gap is the same in every lane.
- ``OVERRUN_COUNT`` counts each block that lost points once, whether it lost
  its end, its start or all of it. ``OVERRUN`` (``STATUS`` bit 2) is set at
  the first such block and stays set until cleared.
- ``POINT_COUNT`` counts only the points given, as before.

With ``out_ready`` high the ``eco3`` revision gives the same points as
``eco2``. The ports, the register map and the reset values do not change.

Stream start behind a stall (``eco4`` and ``eco5`` revisions)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A stream whose output is still held back when the next stream's first sample
arrives loses the rest of its points in every revision. ``OVERRUN`` is set,
``OVERRUN_COUNT`` counts that rest as one block, and the next stream starts
at its own first point.

In the ``eco4`` and ``eco5`` revisions the next stream then gives exactly the
points that it gives on its own, whatever the old stream's back-substitution
was doing. In the base, ``eco1``, ``eco2`` and ``eco3`` revisions this holds
except in a window of about 160 to 260 core cycles: where ``out_ready``
returns high shortly before the next stream's first sample, so that the old
stream's last pass is still running then, or where a grid that the selector
cannot keep up with has the same effect with ``out_ready`` high, the whole
next stream can come out wrong in every lane. Nothing at the ports or in the
registers marks those points. The specification gives the window
(*Pass at a stream's start*).

``eco4`` is ``eco3`` with this change, and ``eco5`` is the base with it.
Their ports, register map and reset values are those of the revision that
they start from.

Selector and status faults (``eco6`` and ``eco7`` revisions)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every revision up to ``eco5`` breaks the rules above in four cases, which
``eco6`` and ``eco7`` mend:

- A stall that holds the walk at a block's first interval while the next
  block's back-substitution pass ends can give one or two points of that
  interval that are no points of the stream, in every lane.
- On a grid of about 0.35 to 0.65 points an interval the selector falls
  behind with ``out_ready`` high, so the ends of some blocks are lost and
  ``OVERRUN`` is set.
- After an overrun, a ``GRID_STEP`` of one cycle (0x10000) or more that is
  not a power of two can resume the walk off the grid, so the first point
  after the resume is no point of the stream.
- A ``STATUS`` read whose core access falls in the cycle after a stream's
  first sample word reaches the core shows the previous stream's
  ``LOCKED``.

``eco6`` is ``eco4`` and ``eco7`` is ``eco5``, each with these mends. Their
ports, register map and reset values are those of the revision that they
start from, and with ``out_ready`` high on the workload's grid they give the
same points. They are the revisions offered for integration.
