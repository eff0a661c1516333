woodpecker_tsr interface
========================

This note gives everything that is seen at the pins and in the register map of
``woodpecker_tsr``. A bench that drives the pins and reads the registers as
described here, and compares the fused planes with the rules of the block
specification, verifies the block. Times are core cycles (``clk``) unless they
name ``pclk``.

Ports
-----

Stream ports lie on the south edge, in the order of the tables below from west
to east, each bus in ascending bit order. APB, clocks, resets and scan lie on
the west edge.

.. list-table:: Streams (AXI4-Stream, ``clk`` domain)
   :header-rows: 1

   * - port
     - width
     - direction
     - use
   * - ``s_lr_tdata``
     - 80
     - in
     - low-res samples, 8 samples of 10 bits
   * - ``s_lr_tvalid``
     - 1
     - in
     -
   * - ``s_lr_tready``
     - 1
     - out
     -
   * - ``s_lr_tlast``
     - 1
     - in
     - last beat of a lane's packet
   * - ``s_win_tdata``
     - 160
     - in
     - previous-frame window samples, 16 samples of 10 bits
   * - ``s_win_tvalid``
     - 1
     - in
     -
   * - ``s_win_tready``
     - 1
     - out
     -
   * - ``s_win_tlast``
     - 1
     - in
     -
   * - ``s_pri_tdata``
     - 144
     - in
     - prior value and weight, 8 cells of 18 bits
   * - ``s_pri_tvalid``
     - 1
     - in
     -
   * - ``s_pri_tready``
     - 1
     - out
     -
   * - ``s_pri_tlast``
     - 1
     - in
     -
   * - ``m_fus_tdata``
     - 144
     - out
     - fused value and weight, 8 cells of 18 bits
   * - ``m_fus_tvalid``
     - 1
     - out
     -
   * - ``m_fus_tready``
     - 1
     - in
     -
   * - ``m_fus_tlast``
     - 1
     - out
     -

.. list-table:: APB3 (``pclk`` domain), clocks, resets and scan
   :header-rows: 1

   * - port
     - width
     - direction
     - use
   * - ``clk``
     - 1
     - in
     - core clock, 1.5 GHz in release 2.0, 1.35 GHz in releases 1.0 to 1.3
   * - ``rst_n``
     - 1
     - in
     - core reset, active low, asynchronous to ``clk``
   * - ``pclk``
     - 1
     - in
     - APB clock, 200 MHz, asynchronous to ``clk``
   * - ``presetn``
     - 1
     - in
     - APB reset, active low, asynchronous to ``pclk``
   * - ``psel``, ``penable``, ``pwrite``
     - 1 each
     - in
     -
   * - ``paddr``
     - 12
     - in
     - byte address, bits 1:0 ignored
   * - ``pwdata``
     - 32
     - in
     -
   * - ``prdata``
     - 32
     - out
     -
   * - ``pready``
     - 1
     - out
     -
   * - ``pslverr``
     - 1
     - out
     -
   * - ``scan_en``
     - 1
     - in
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - 1
     - in
     - bypasses the reset synchronizers
   * - ``scan_in``
     - 8
     - in
     - chain inputs, chains 0 to 6 on ``clk``, 7 on ``pclk``
   * - ``scan_out``
     - 8
     - out
     - chain outputs

In functional use ``scan_en`` and ``test_mode`` are held at 0. ``scan_out`` is
driven low in the RTL and carries the chains once the netlist is stitched.

Beat formats
------------

Sample ``i`` of a beat lies in bits ``10*i+9 : 10*i``. Cell ``i`` of a prior or
fused beat lies in bits ``18*i+17 : 18*i``, with the value (10 bits) in the low
bits and the weight (8 bits) above it. Rows run north to south and samples west
to east in every lane, so lane 1 sees the same layout as lane 0.

.. list-table::
   :header-rows: 1

   * - packet
     - beats per lane
     - contents
   * - block
     - 32
     - the 16 x 16 current block, row by row, 2 beats a row (samples 0 to 7, then 8 to 15)
   * - region
     - 100
     - the 25 x 25 current samples from -4 to 20 around the block, 4 beats a row;
       beat ``4r+k`` holds samples ``x = 8k-4`` to ``8k+3`` of row ``y = r-4``;
       only slot 0 of the fourth beat (``x = 20``) is used, slots 1 to 7 are ignored
   * - window
     - 36
     - the 24 x 24 previous-frame samples from -4 to 19 around the block plus
       the centre, in raster order, 16 samples a beat
   * - prior
     - 128
     - the prior tile at the block plus the centre, band by band (8 bands of
       4 high-res rows), 2 columns a beat, west to east; cells 0 to 3 are
       rows 0 to 3 of the even column, cells 4 to 7 of the odd column
   * - fused
     - 128
     - the fused tile, in the order of the prior packet

Outside the frame the fabric sends the nearest sample inside the frame, both in
regions and in windows (it clamps its addresses). Samples that lie in the other
stripe are real samples of that stripe. Where the fabric stores the fused tiles
for the next frame's prior is its own choice, which the block never sees.

Packet order
------------

A frame of ``N = W x R`` blocks per lane takes ``N + W + 2`` steps (numbered 0
to ``N + W + 1``) and one load phase ahead of step 0. The data for step ``j``
arrive during step ``j - 1`` (during the load phase for ``j = 0``). Each
input port holds up to three beats ahead of the lanes, so while a frame is in
progress a stream can take up to three beats beyond the packets of the next
step, the first beats of the next frame included. Beats taken for a frame
that does not start wait for the next frame, and only ``rst_n`` discards
them.

.. list-table::
   :header-rows: 1

   * - stream
     - packet for step ``j``, in each lane
   * - low-res
     - block ``j`` (if ``j < N``), followed in the same packet by the region of
       tile ``j - W - 2`` (if ``0 <= j - W - 2 < N``)
   * - window
     - window of block ``j`` (if ``j < N``)
   * - prior
     - prior tile ``j - W - 2`` (if ``0 <= j - W - 2 < N``)
   * - fused (out)
     - fused tile ``j - W - 2``, sent during step ``j``

Block ``k`` of a lane is row ``k / W`` and walk column ``k mod W``. Lane 0 walks
its stripe west to east, lane 1 east to west, so walk column ``c`` of lane 1 is
physical column ``W - 1 - c`` of the east stripe. Tile ``k`` covers the
high-res cells of block ``k``.

On each stream the beats of the two lanes alternate, lane 0 first: lane 0's
beat 0, lane 1's beat 0, lane 0's beat 1 and so on. Both lanes' packets have
the same length. ``tlast`` is high on the last beat of each lane's packet. With
one lane (``LANES = 1``) every beat belongs to lane 0 and ``W`` counts the
blocks of the whole width.

The block takes beats by count. A ``tlast`` on any other beat, or a missing
``tlast`` on the last one, sets the stream's bit in ``ERROR`` and changes
nothing else.

Registers
---------

APB3 with one wait state: ``pready`` rises in the second cycle of the access
phase, with ``prdata`` and ``pslverr``. Addresses are byte offsets, bits 1:0
ignored.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields (reset value)
   * - 0x00
     - ``CTRL``
     - RW
     - [0] ``run`` (0)
   * - 0x04
     - ``GEOM``
     - RW
     - [7:0] ``width``, blocks per stripe (16); [15:8] ``rows``, block rows (8)
   * - 0x08
     - ``MATCH``
     - RW
     - [3:0] ``sad_shift`` (8); [11:8] ``reliable_min`` (8)
   * - 0x0C
     - ``FUSE``
     - RW
     - [2:0] ``decay_shift`` (2); [25:16] ``threshold`` (64)
   * - 0x10
     - ``STATUS``
     - RO
     - [0] ``core_ready``; [1] ``busy``; [31:16] ``frames``, frames started;
       reads 0 while the core is in reset
   * - 0x14
     - ``CENTRE``
     - RO
     - [7:0] ``centre_x``, [15:8] ``centre_y`` (signed whole samples);
       [31:16] ``frame``, the frame whose vectors gave this centre
   * - 0x18
     - ``ERROR``
     - RW1C
     - [0] low-res ``tlast``; [1] window ``tlast``; [2] prior ``tlast``
   * - 0x1C
     - ``ID``
     - RO
     - [3:0] lanes (2 or 1); [15:8] ``revision``, 0x13 in releases 1.3 and 2.0;
       [31:16] 0x7452
   * - 0x20
     - ``STATS``
     - RO
     - [25:0] ``rejected``, cells of the last finished frame whose prior
       was rejected (0)

Fields not listed read as 0 and ignore writes. An access to any other offset,
and a write to a read-only register, completes with ``pslverr`` and changes
nothing. ``width`` is used as ``max(1, min(width, MAXW))`` with ``MAXW`` 120 for
two lanes and 240 for one; ``rows`` as ``max(1, rows)``.

``CTRL.run`` starts frames. While it is 1 and the core is idle, the core takes
a configuration snapshot and starts a frame; frames then follow each other
until ``run`` is cleared, which stops the core at the end of the frame in
progress. A core reset clears ``run``. After a core reset the core starts only
once it has seen ``run`` at 0 and then at 1.

``STATUS``, ``CENTRE`` and ``ERROR`` are copies in the ``pclk`` domain of the
core's status. The core sends its status whenever it changes: at each frame
start (``busy``, ``frames``), when the centre is computed after step ``N - 1``,
at each frame end, when a ``tlast`` error is seen, and after a reset of either
domain. A frame ends, and ``busy`` falls, once its last fused tile has left
the lanes; up to two of its beats can still wait in the ``m_fus`` port.
``core_ready`` is 1 once the first status has arrived after a core
reset, and 0 while the core is in reset. Software reads the centre for frame
``f + 1`` once ``CENTRE.frame`` equals ``f``, during steps ``N`` to
``N + W + 1`` of frame ``f``, and programs the fabric's fetches for frame
``f + 1`` from it.

``STATS.rejected`` counts, over both lanes, the cells of one frame whose
decayed prior weight ``Wd`` was above zero and which the rejection test of
the fusion dropped (specification, Fusion, step 2). Cells with ``Wd = 0`` are
not counted, whether or not they fail the test. The count of frame ``f`` is
sent with the status of the end of frame ``f``, in the same transfer that
clears ``busy``. A read therefore gives the count of frame ``STATUS.frames``
while ``STATUS.busy`` is 0, and of frame ``STATUS.frames - 1`` while it is 1,
and it belongs to the same status as ``STATUS`` and ``CENTRE`` read after
or before it, unless a status arrived between the reads. ``STATS`` reads 0
after a reset of either domain until the first frame that ends after the
reset, and after an APB reset the core counts a frame end only once it has
seen the APB logic leave reset, up to 3 ``pclk`` edges and 3 ``clk`` edges
after ``presetn`` rises; a frame that ends earlier reads 0. A frame of the largest geometry has 62,668,800 cells, within 26 bits.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - APB write during a configuration snapshot
     - The snapshot takes the registers as they stood before the ``pclk`` edge
       that captures it. A write that completes on that edge or later applies
       from the next frame.
   * - ``run`` cleared in mid-frame
     - The frame in progress completes, then the core is idle.
   * - ``run`` cleared around a frame end
     - a clear that completes at least three ``clk`` cycles before the frame
       ends stops the core after that frame; a later one lets the next frame
       start
   * - read of ``STATUS`` while the core is in reset
     - completes without ``pslverr`` and returns 0 (``core_ready``, ``busy``
       and ``frames`` 0), from the pclk edge given under Resets until the
       first status after the release
   * - read of ``CENTRE`` or ``STATS``, or write of ``CTRL``, while the core is in reset
     - completes with ``pslverr``; reads return 0, the write changes nothing
   * - read of ``STATS`` in the ``pclk`` cycles around the arrival of a frame-end status
     - the read returns either the old count with the old ``STATUS`` and
       ``CENTRE``, or the new count with the new ones; ``STATS``, ``STATUS``
       and ``CENTRE`` change at the same ``pclk`` edge
   * - ``ERROR`` write of 1 in the cycle a new error arrives
     - the new error stays set
   * - current-block bank wanted by several units in one cycle
     - served by fixed priority: fusion, scatter, block matcher, vector line
       buffer, stream writes; the others wait, so a long wait shows only as
       backpressure on the low-res stream
   * - misplaced or missing ``tlast``
     - sticky bit in ``ERROR``; data are taken by count
   * - core reset (``rst_n``) alone, in mid-traffic
     - every ``tready`` and ``m_fus_tvalid`` falls at the third ``clk`` edge
       after ``rst_n`` falls and the core logic is reset at the fourth; the
       beats taken up to then are discarded; ``run`` is cleared, the centre,
       frame count and ``STATS`` return to 0; the APB registers keep their values;
       ``ERROR`` keeps its bits; an error seen in the last cycles before the
       reset may be lost
   * - APB reset (``presetn``) alone, in mid-traffic
     - ``pready`` and ``pslverr`` fall at the third ``pclk`` edge; registers return to their
       reset values, so ``run`` is 0 and the core stops at the end of the
       frame in progress with the snapshot it took; the core clears the
       rejection count of the last finished frame and then sends its status
       again, so ``STATS`` reads 0 until the next frame end; a frame that
       ends while ``presetn`` is low is not counted in ``STATS``; a ``tlast``
       error seen while ``presetn`` is low sets its bit in ``ERROR`` after the
       release; one seen in the last cycles before ``presetn`` falls may be
       lost
   * - first transfer after ``rst_n`` rises
     - ``tready`` can rise at the fifth ``clk`` edge after the release, and
       only once a frame has started; a beat offered earlier waits
   * - first access after ``presetn`` rises
     - ``pready`` stays low until the fifth ``pclk`` edge after the release; an
       access started earlier is extended and completes normally

Resets
------

Each reset must stay asserted for at least 20 ns (4 ``pclk`` cycles, 30
``clk`` cycles at 1.5 GHz) with both clocks running. That covers the four stages of each
reset chain, the synchronizers of the other domain, and the abort of any
handshake between the clocks.

The APB side sees a core reset through a two-stage synchronizer on ``pclk``
from the core logic's reset, which follows ``rst_n`` at the fourth ``clk``
edge after its fall. An access is sampled at the ``pclk`` edge that ends its
first access cycle, and completes as follows:

.. list-table::
   :header-rows: 1

   * - ``pclk`` edge that samples the read
     - ``STATUS``
     - ``CENTRE``, ``STATS`` and a ``CTRL`` write
   * - before the core logic is reset, and the first and second edge after it
     - the last status
     - as outside reset
   * - third edge after it
     - 0, without ``pslverr`` (release 1.2 gave ``pslverr``)
     - ``pslverr``
   * - fourth edge and later, while the core is in reset
     - 0, without ``pslverr``
     - ``pslverr``

From the third edge on, ``STATUS`` never reads ``core_ready`` = 1 until the
first status after the release has arrived, and ``core_ready`` rises with
that status, which has ``busy`` and ``frames`` at 0. The core logic leaves
reset at the third ``clk`` edge after ``rst_n`` rises, and reads sampled
from the third ``pclk`` edge after that see the core out of reset, so
``CENTRE`` and ``STATS`` read 0 without ``pslverr`` until the first status
arrives. A ``pclk`` edge that comes close after the ``clk`` edge at which
the core logic changes may see the change one edge later.
