woodpecker_tsr specification
============================

``woodpecker_tsr`` upscales the luma plane of a 4K frame to 8K. Each new
low-res frame is matched block by block against the previous low-res frame,
its samples are splatted onto the 2x grid at their block's vector, and the
splat is fused with the high-res history that the fabric sends back in. The
block is one flat ASAP7 macro clocked at 1.5 GHz (666.7 ps) in release 2.0,
and at 1.35 GHz (740.7 ps) in releases 1.0 to 1.3, with two stripe lanes that each own half of the frame width. Release 3.0 adds the 8K60 derivative, a second macro with one lane at
1.35 GHz (Release 3.0 8K60 derivative). The ports, beat formats and registers are in the interface note
(woodpecker_tsr interface); this note gives the function, the schedule and the
implementation plan.

The top parameter ``LANES`` (1 or 2, default 2) sets the lane count. Pins and
the register map do not change with it.

Samples and vectors
-------------------

Samples and values are 10-bit unsigned. Vectors are in quarter low-res
samples. A high-res cell is half a low-res sample, so a vector ``u`` moves a
sample by ``u / 2`` high-res cells. Block coordinates ``(x, y)`` count
low-res samples from the block's north-west sample, tile coordinates
``(X, Y)`` count high-res cells from the tile's north-west cell (0 to 31).

The fabric fetches each block's window and each tile's prior at the block
position plus the centre ``c``, the global vector in whole samples. The block
works only with local vectors ``u`` around that centre, within plus or minus
15 quarter samples. ``c`` is reported for the fabric and carried from frame to
frame.

Bilinear sample
~~~~~~~~~~~~~~~

The matcher and the fallback read samples at quarter positions. For a
position ``(qx, qy)`` in quarter samples, with ``ix = qx >> 2``,
``fx = qx & 3`` (arithmetic shift, so ``ix`` is the floor) and likewise for
``y``::

    B(qx, qy) = ( (4-fx)(4-fy) s(ix,iy) + fx(4-fy) s(ix+1,iy)
                + (4-fx)fy s(ix,iy+1) + fx fy s(ix+1,iy+1) + 8 ) >> 4

At a whole-sample position ``B`` is the sample itself.

Block matcher
-------------

The current block ``C(x, y)`` is 16 x 16. The window holds the previous frame
at ``(x, y)`` from -4 to 19 around the block, ``P(x, y) = window(x+4, y+4)``.
The cost of a candidate ``u = (ux, uy)`` is::

    SAD(u) = sum over x, y in 0..15 of | C(x, y) - B(4x + ux, 4y + uy) |

with ``B`` taken over ``P``. The search has three passes, and in each a
candidate replaces the best only if its SAD is strictly lower, so ties go to
the earlier candidate:

1. Integer pass: ``u = (4 dx, 4 dy)`` for ``dy`` from -3 to 3 (outer) and ``dx``
   from -3 to 3 (inner), 49 candidates.
2. Half pass: the best so far first, then its 8 neighbours at a step of 2, in
   raster order (``ky`` from -1 to 1 outer, ``kx`` from -1 to 1 inner, skipping
   0, 0).
3. Quarter pass: the same around the best of the half pass, at a step of 1.

The result is ``u`` in -15 to 15 on each axis, its SAD (18 bits) and the
confidence ``conf = max(0, 15 - (SAD >> sad_shift))``. Positions reach -4 to
19 on each axis, which the window covers.

Scatter and accumulation
------------------------

Tile ``t`` gathers the splat of every current sample that lands in it. Those
come from its own block and its eight neighbours, all inside the 25 x 25
region of the tile (samples -4 to 20). A region sample at ``(x, y)`` belongs
to the neighbour group ``g = (gx, gy)``, with ``gx = -1`` for ``x < 0``, 0 for
``x`` in 0 to 15 and +1 for ``x >= 16``, likewise ``gy``. Its vector and
confidence are those of block ``g``. A group outside the frame contributes
nothing. Across the stripe seam the group is the other lane's block.

In half-cell units the sample lands at ``hx = 4x + ux``, ``hy = 4y + uy``. On
each axis it touches cell ``hx / 2`` with weight 2 when ``hx`` is even, and
cells ``(hx - 1) / 2`` and ``(hx + 1) / 2`` with weight 1 each when it is odd.
A tap's weight, in quarter units, is the product of its two axis weights
(4, 2 or 1) times ``conf`` of the group, at most 60. Taps outside cells 0 to 31
are dropped. The tile's current sums for each cell are::

    S = sum of weight x sample         (20 bits)
    W = sum of weight                  (10 bits)

Four groups can overlap on a cell, so ``W`` stays within 240 and ``S`` within
245,520. Only samples from -4 to 19 can reach the tile. The order in which taps
are added changes no sum.

Accumulator ring
~~~~~~~~~~~~~~~~

The tile is accumulated in 8 bands of 4 high-res rows. The global column of
cell ``(X, Y)`` is ``g = 32 * (Y / 4) + X``, and its entry in the register file
is ``(g mod 8) * 4 + (Y mod 4)``. For each band the scatter visits, in order of
first landing column, every sample of every group that has a tap inside the
band, and adds its taps in the band. A visit writes the entries of its 2 x 2
cells, up to four at once. The drain takes two cells a cycle, rows 0 and 1 of
a column and then rows 2 and 3, so one column every two cycles, and waits
while the scatter has not passed the column. The scatter in turn waits while a
visit would reach a column 8 or more ahead of the drain.

Each entry has a valid bit. The drain clears it, and a visit reads an invalid
entry as zero, as it does an entry that the drain takes in the same cycle. A
visit reads its four entries in one stage and adds and writes in the next. A
tap that hits an entry written in the cycle before takes the adder's result
through the bypass, so the bypass select, the 20-bit add and the write select
are one single-cycle loop.

Fusion
------

For each cell, with the prior value ``P0`` and weight ``Wp0`` of the prior
tile and the current sums ``S`` and ``W``:

1. Decay: ``Wd = Wp0 - (Wp0 >> decay_shift)``; a shift of 0 drops the prior.
2. Rejection: where ``|S - P0 * W| > threshold * W`` the prior is dropped,
   ``Wp = 0``; otherwise ``Wp = Wd``. With ``W = 0`` the prior is kept.
3. With ``D = W + Wp`` greater than zero, the output value is
   ``min(1023, floor((2 * (S + P0 * Wp) + D) / (2 * D)))``, the weighted mean
   rounded half up, and the output weight is ``min(255, D)``.
4. With ``D = 0`` the output is the bilinear upscale of the current frame at the
   cell less the own block's vector, ``B(2X - ux, 2Y - uy)`` over the region,
   with weight 0. The positions reach samples -4 to 20, which the region
   holds.

Each fusion unit flags the cells with ``Wd > 0`` that step 2 drops, two a
cycle, with the pair's stage-3 valid. ``tsr_stats`` registers the four flags
of both lanes, adds them into a 26-bit frame count and takes the count as the
last finished frame's figure in the cycle before ``busy`` falls, so it leaves
with the frame-end status. Software reads it as ``STATS`` (interface note,
Registers) to find scene cuts and to tune ``threshold``.

Global vector
-------------

A block is reliable when ``conf >= reliable_min``. Over the blocks of frame
``f`` in both lanes, the core sums the reliable local vectors ``sx``, ``sy``
and counts them (``n``). After step ``N - 1`` of the frame, when the last block
has been matched, the centre becomes::

    cx' = clamp(cx + floor((sx + 2n) / (4n)), -64, 64)

and likewise for ``cy``. This is the mean absolute vector rounded half up to
whole samples. With ``n = 0`` the centre is kept, and its frame number still
moves to frame ``f``, since software waits for it. A core reset sets the
centre to 0.

Frame, stripes and steps
------------------------

A frame is two stripes of ``W`` blocks and ``R`` rows, ``N = W x R`` blocks a
lane. Lane 0 walks its stripe west to east and lane 1 east to west, row by row,
so both lanes reach the seam at the end of every row. The scatter of tile
``t`` needs the vectors of block ``t + W + 1``, so it runs ``W + 2`` steps
behind the matcher:

.. list-table::
   :header-rows: 1

   * - step ``j``
     - block matcher
     - scatter and fusion
   * - load phase
     - idle
     - idle
   * - 0 to ``W + 1``
     - block ``j``
     - idle
   * - ``W + 2`` to ``N - 1``
     - block ``j``
     - tile ``j - W - 2``
   * - ``N`` to ``N + W + 1``
     - idle
     - tile ``j - W - 2``

During step ``j`` the streams load the data of step ``j + 1`` into the free
banks and send the fused tile of step ``j``. A step ends when every unit of
both lanes has finished, the loads for the next step are complete and the
fused tile has left the lane. The fusion takes 510 cycles of each step at two
cells a cycle, and steps take 572.3 cycles on average in steady state (steps
``W + 4`` to ``N - 2`` of the bench's workload). The other 62 fall before the
tile's first fused beat and after its last, because each step reads the nine
group vectors of its tile before the scatter and fusion start, the scatter
runs ahead of the first fused beat, and the next step starts only after both
lanes report done. Frames do not overlap, so the tail of each frame
costs ``W + 2`` steps (0.75% on an 8K frame). The configuration is snapshot
at the start of each frame and holds for all its steps.

Throughput
~~~~~~~~~~

With step length ``L`` cycles, two lanes retire ``2048 N / ((N + W + 2) L)``
pixels a cycle. On an 8K frame (``W = 120``, ``R = 135``) at the steady-state
``L = 572.3`` that is 3.55; 8K120 needs 2.95. A lane retires 1024 / 572.3 =
1.79 high-res pixels a cycle in steady state, short of the two that the
requirements ask for. The bench's sustained workload (``W = 16``, ``R = 8``)
gives ``2048 x 128 / (146 L)``, which must be at least 2.95 with every stream
at full rate, and its steady-state steps may average at most 580 cycles.

Lane
----

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - work in a step
   * - block matcher
     - ``u_match``
     - 49 integer, 8 half and 8 quarter candidates, at most 450 cycles
   * - scatter unit
     - ``u_scatter``
     - one sample visit a cycle, four taps each
   * - accumulator register file
     - ``u_accum``
     - 32 entries of 20-bit value sum and 10-bit weight sum, 4 read and 4 write ports for the splat, 2 read ports for the drain
   * - fusion unit
     - ``u_fuse``
     - two cells a cycle, 512 cycles
   * - lane control
     - ``u_lane_ctrl``
     - stream write repacking, bank selection, block position, vector line buffer, current-bank arbitration

Shared units
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - function
   * - stream interface
     - ``u_stream``
     - port registers and skid buffers of the four streams, lane demultiplexing, output merging, ``tlast`` checks
   * - tile scheduler
     - ``u_sched``
     - run control, snapshot request, frame geometry, step counter, step start and end
   * - global vector
     - ``u_gvec``
     - sums of reliable vectors, the centre update after step ``N - 1``
   * - APB registers
     - ``u_apb``
     - register file in the ``pclk`` domain
   * - clock-domain crossing
     - ``u_cdc``
     - configuration snapshot into ``clk``, status into ``pclk``, ``run``
   * - resets
     - ``u_reset``
     - the reset chain of each domain, and each domain's reset state to the other

Memories
--------

Every SRAM sits behind a wrapper (``tsr_sram_256x128``, ``tsr_sram_64x256``,
``tsr_sram_256x64``). The macros register their read data and give X while
``ce_in`` is low. Read data are valid only in the cycle after the read, and
the wrappers keep no copy, so every reader takes the word into its own
registers in that cycle. Writes replace the whole word.

.. list-table::
   :header-rows: 1

   * - instance (each lane)
     - macro
     - contents
   * - ``u_win0``, ``u_win1``
     - fakeram_256x128
     - window of block ``k`` in bank ``k mod 2``: words 0 to 47, 12 samples a
       word, sample ``i`` at bits ``10i+9 : 10i``, two words a window row
   * - ``u_cur0``, ``u_cur1``
     - fakeram7_64x256
     - see the bank map below
   * - ``u_pval0``, ``u_pval1``
     - fakeram_256x64
     - prior values of tile ``t`` in bank ``t mod 2``: word ``g`` (the global
       column) holds rows 0 to 3 at bits ``10r+9 : 10r``
   * - ``u_pwgt0``, ``u_pwgt1``
     - fakeram_256x64
     - prior weights of tile ``t`` in bank ``t mod 2``: word ``g`` holds rows 0
       to 3 at bits ``8r+7 : 8r``

.. list-table:: Current bank ``k mod 2``
   :header-rows: 1

   * - words
     - contents
   * - 0 to 15
     - block ``k``, row ``y`` in word ``y``, sample ``x`` at bits ``10x+9 : 10x``
   * - 16 to 40
     - region of tile ``k``, row ``y`` (-4 to 20) in word ``20 + y``, sample
       ``x`` at bits ``10(x+4)+9 : 10(x+4)``
   * - 41 to 63
     - vector line buffer: entry ``e`` in word ``41 + e / 18`` at bits
       ``14(e mod 18)+13 : 14(e mod 18)``, as ``{conf, uy, ux}``

The vector of block ``k`` goes into bank ``k mod 2`` at entry
``(k / 2) mod (W + 2)``, so the two banks hold the last ``2W + 4`` blocks, one
more than the ``2W + 3`` that a tile needs (blocks ``t - W - 1`` to
``t + W + 1``). A write of a vector reads its word first. Each lane keeps the
other lane's seam vectors (walk column ``W - 1``) of the last four rows in
registers, by row modulo 4.

A current bank takes about 140 accesses in a step: 16 block and 25 region
writes, the matcher's block reads, the neighbour reads and the vector write,
and the region reads of the scatter and the fusion. They are served by fixed
priority: fusion, scatter, matcher, vector line buffer, stream writes.

Unit boundaries
---------------

All units of a lane run on ``clk`` with the core logic reset ``rst_n`` from
``u_reset`` (active low). Inside the core every reset is synchronous to its
clock, because the reset chain already synchronizes assertion and the kit has
no scan flip-flop with an asynchronous reset. Pulses last
one cycle. Signed fields are two's complement.

.. list-table:: Step control (``u_sched`` to each lane)
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``step_start``
     - 1
     - pulse: a step begins; the fields below hold until the next pulse
   * - ``step_load``
     - 1
     - this is the load phase (no unit works, only loads for step 0)
   * - ``match_en``
     - 1
     - the matcher works on block ``j`` in this step
   * - ``tile_en``
     - 1
     - the scatter and fusion work on tile ``j - W - 2`` in this step
   * - ``load_block``, ``load_tile``
     - 1 each
     - the loads of this step bring block ``j + 1`` and tile ``j - W - 1``
   * - ``block_row``, ``block_col``
     - 8 each
     - row and walk column of block ``j``
   * - ``tile_row``, ``tile_col``
     - 8 each
     - row and walk column of tile ``j - W - 2``
   * - ``cfg_width``, ``cfg_rows``
     - 8 each
     - ``W`` and ``R`` after clamping
   * - ``cfg_sad_shift``, ``cfg_decay_shift``, ``cfg_threshold``
     - 4, 3, 10
     - snapshot fields
   * - ``lane_done``
     - 1, from each lane
     - level: the lane has finished every unit and load of this step, and
       its fused tile has left for the stream interface; low from the
       ``step_start`` pulse on

.. list-table:: Inside a lane
   :header-rows: 1

   * - from, to
     - signals
   * - lane control to matcher
     - ``start`` pulse, window bank select; block rows through the current-bank port
   * - matcher to lane control
     - ``vec_valid`` pulse with ``vec_ux``, ``vec_uy`` (5 each), ``vec_conf`` (4), ``vec_sad`` (18)
   * - lane control to scatter
     - ``start`` pulse, nine groups of ``{exists, conf, uy, ux}`` in raster order
       (north-west first); region rows through the current-bank port
   * - scatter to accumulator
     - four taps a cycle: ``valid``, ``entry`` (5), ``weight`` (6), ``value`` (16, weight times sample)
   * - scatter to fusion
     - ``scatter_column`` (9): every tap of the global columns below it has
       been written and is visible to the drain
   * - fusion to scatter
     - ``drain_column`` (9): the global columns below it have been drained
   * - fusion to accumulator
     - two drain ports: ``read``, ``entry`` (5); the accumulator returns ``S``
       (20) and ``W`` (10) in the next cycle and clears the valid bits
   * - lane control to fusion
     - ``start`` pulse, own vector ``ux``, ``uy``; prior bank select; region rows through the current-bank port
   * - fusion to stream interface
     - fused beat (144) with ``valid`` and ``ready``, and ``last`` on beat 127

.. list-table:: Lane boundary (``tsr_lane``, parameters ``LANE`` and ``LANES``)
   :header-rows: 1

   * - signals
     - meaning
   * - ``lr_valid``, ``lr_data`` (80), ``lr_ready``
     - this lane's low-res beats, in packet order
   * - ``win_valid``, ``win_data`` (160), ``win_ready``
     - this lane's window beats
   * - ``pri_valid``, ``pri_data`` (144), ``pri_ready``
     - this lane's prior beats
   * - ``fus_valid``, ``fus_data`` (144), ``fus_last``, ``fus_ready``
     - this lane's fused beats
   * - ``vec_valid``, ``vec_ux``, ``vec_uy``, ``vec_conf``
     - each matched block's result, to ``u_gvec``
   * - ``seam_out_valid``, ``seam_out`` (14); ``seam_in_valid``, ``seam_in`` (14)
     - the vector ``{conf, uy, ux}`` of each block at walk column ``W - 1``,
       to and from the other lane, with its row in ``seam_out_row`` and
       ``seam_in_row`` (8)

The lane takes at most the beats of its step's packets and holds its
``*_ready`` low after them until the next ``step_start``.

A current-bank port is ``req``, ``addr`` (6) and ``grant`` in the same cycle,
with the word in the next cycle. A unit keeps ``req`` and ``addr`` until it
sees ``grant``.

Resets and clocks
-----------------

``clk`` and ``pclk`` are asynchronous. Each reset runs through a chain of four
flip-flops in its own domain. The first two synchronize the pin, the third
clears the port registers (every ``tready`` and ``m_fus_tvalid``, or
``pready``), and the fourth resets the logic behind them. Assertion is
synchronized too, so a port changes only at a clock edge, and the logic is
reset one cycle after the ports have closed. On release the logic comes out
first and the ports a cycle later. ``test_mode`` bypasses the chains, so scan
drives the resets from the pins. Each pin reaches the bypass through an AND
gate with ``test_mode`` that synthesis keeps as a cell of its own, so that in
functional mode the raw pin reaches no register but the first stage of its
chain.

What each reset alone clears:

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
   * - ``rst_n``
     - every ``clk`` register: scheduler, lanes, stream buffers, snapshot,
       centre, frame count, status; in ``pclk`` it clears ``CTRL.run`` and
       marks the status invalid (``core_ready`` = 0)
     - the APB registers but ``run``; ``ERROR`` keeps its bits; an error
       seen in the last cycles before the reset may be lost
   * - ``presetn``
     - every ``pclk`` register: the register file, the status copies
     - the frame in progress, with its snapshot; the core stops at its end,
       since ``run`` is 0, and sends its status again

Each reset lasts at least 20 ns with both clocks running: 4 ``pclk`` cycles,
enough for the 4-stage chain in ``pclk`` and for the ``clk`` domain to see
the other side's reset state through 2 synchronizer stages and abort any
handshake in flight.

Crossings
~~~~~~~~~

The configuration crosses into ``clk`` by a four-phase handshake that the
scheduler starts at each frame start. ``pclk`` captures the registers into a
holding register at the edge where it sees the request, and raises the
acknowledge; ``clk`` takes the holding register when it sees the acknowledge.
The snapshot is committed only if the ``pclk`` domain stayed out of reset from
the request until three ``clk`` cycles after the capture; otherwise the
previous configuration stays and the frame does not start. The status crosses
into ``pclk`` the same way, started by the core whenever its status word has
changed and no transfer is in flight. ``run`` and each domain's reset state
cross as levels through two-stage synchronizers.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``pclk``
     - case analysis
   * - ``func``
     - 666.7 ps (release 2.0), 740.7 ps (releases 1.0 to 1.3 and the 8K60
       derivative)
     - 5 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - ``scan_en`` = 1, ``test_mode`` = 1

Full scan uses 8 chains of SDFH flip-flops, 0 to 6 on ``clk`` and 7 on
``pclk``. The ``clk`` flops are cut by height into seven strips of equal count
after the first global placement, and each chain runs east and back west
through its strip. Once the clock tree is built, each chain is put in the
order of a walk down the tree (see Clock tree). The two clocks are
asynchronous in shift, so the 226 ``pclk`` flops keep a chain of their own and
no chain crosses between the clocks. The seven ``clk`` chains hold 3,618 or
3,619 flops each. The reset chains stay outside them. Clock gates are ICG cells behind ``tsr_clock_gate``,
with the test enable on ``scan_en``. Each group of eight or more register
bits that loads behind one enable is clock-gated, by the RTL or by
synthesis, so that no hold multiplexer is built for it. Smaller groups,
control state and registers whose enable comes late in the cycle keep their
multiplexer, and so do the stream and APB port registers, whose clock must
arrive with the tree's mean, and the receiving registers of the crossings. One
exception stands: the fusion unit's issue column (8 bits) and issue position
(7 bits) are gated on ``launch``, which comes late in the cycle; their gates'
enable path meets setup at SS. Synchronizers sit
behind ``tsr_sync``.

Timing budget
-------------

The budget below is that of releases 1.0 to 1.3 at 740.7 ps. Release 2.0's
budget at 666.7 ps is in Release 2.0 speed grade.

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - ``s_lr_*``, ``s_win_*`` inputs, ``m_fus_tready``
     - 333 ps outside, 385 ps inside after 22 ps of uncertainty
   * - ``s_pri_*`` inputs
     - 296 ps outside, 422 ps inside
   * - ``m_fus_*`` outputs and every ``tready``
     - 370 ps outside, 348 ps inside
   * - APB
     - 2.5 ns outside each way on ``pclk``, 2.35 ns inside
   * - SRAM read
     - 218 ps clock to output plus 10% derate, then one register
   * - accumulate loop
     - bypass select, 20-bit add and write select in 520 ps of logic, 40 ps for skew

Every stream port is registered within 20 um of its pin. ``tready`` comes from
a register through a two-entry skid buffer. Buses from the port registers to a
lane get a second register stage at the lane. OCV is 5%, setup uncertainty
22 ps on ``clk`` and 150 ps on ``pclk``, hold uncertainty 8 ps, hold also at FF.
Port drivers are BUFx4_ASAP7_75t_L, loads 4 fF on stream outputs and 10 fF on
APB and scan outputs. In ``shift`` every port has 30% of the period each way.

Hold margins
~~~~~~~~~~~~

Hold is repaired three times: after the tree and after global routing on the
flow's estimated wires, and after detailed routing on the flow's own
extraction. The margins come from timing at FF at every endpoint within
40 ps of its hold limit. The estimate's error was measured on the frozen
layout with the platform's plain wire values (run record of the closure),
and again on the release 1.1 layout with the estimates that foretell
extraction, which the flow now uses (run record of release 1.1):

.. list-table::
   :header-rows: 1

   * - difference at FF
     - scan inputs
     - register data
     - SRAM inputs
   * - estimate from global routes less sign-off extraction, 90th
       percentile, release 1.1
     - 1.2 ps
     - 3.9 ps
     - 10.7 ps
   * - same, largest, release 1.1
     - 18.9 ps
     - 16.0 ps
     - 22.0 ps
   * - same, 90th percentile, frozen layout
     - 2.4 ps
     - 3.2 ps
     - 8.6 ps
   * - flow's extraction less sign-off extraction, largest, frozen layout
     - 5.6 ps
     - 5.4 ps
     - 6.3 ps

Hold repair pads with the delay cells HB1xp67 to HB4xp67, which the platform
bars with its other weak cells. The tree, the port buffers and the repairs
of placement and of the tree stage keep to full-size buffers. From global
routing on, the delay cells are free to every repair, so a routed repair
can also use one as a setup or slew buffer (release 1.3's ``rebuffer2309``
on the write data of ``u_pwgt1``).

The repair on extracted wires must cover the largest gap between the flow's
extraction and the sign-off's, so it aims 7 ps past zero. The repairs before
routing aim that far plus the 90th percentile of the estimate's error, 11 ps
at registers and 18 ps at SRAM inputs (the flow's constraints give the SRAM
clock pins 7 ps more hold uncertainty, which the repair on extracted wires
keeps, so SRAM inputs end at 14 ps there). Release 1.0 aimed at 10 and
16 ps from the frozen layout's figures. The rest of the estimate's error, up
to 22 ps at a few endpoints, is left to the repair on extracted wires, which
sees it. A margin that covered the largest error before routing would pad
some 30,000 endpoints that extraction finds safe.

Setup margin
~~~~~~~~~~~~

Releases 1.1 to 1.3 had to close setup at SS with 2% of the period
(14.8 ps) to spare, and release 2.0 with no negative slack. The repairs
before routing aim 12 ps past zero. The sign-off's slack came out
5.5 ps above the flow's last figure on the release 1.0 layout and 5.8 ps
above it on the first trial with gated pipelines, so a repair that just
reaches 12 ps leaves some 3 ps over the target at sign-off.

Floorplan
---------

The die is a 2:1 rectangle with the long edge south. Lane 0 takes the west
half and lane 1 mirrors it in the east half. Each lane has one row of macro
columns along the north edge, from the outer edge inward: the two current
SRAMs stacked (33.25 x 94.6 um with their 1 um gap) with a 26 um channel,
then four columns 16.72 um wide (``u_win0`` and ``u_win1`` 84 um tall,
``u_pval0`` over ``u_pval1`` and ``u_pwgt0`` over ``u_pwgt1`` 85 um), each
followed by a channel, 12 um after ``u_win0`` and 8 um after the others,
162.1 um of the lane's half. Every macro's pin edge faces the die's vertical
centre line: MY in lane 0, R0 in lane 1. Logic takes the south band below
the macros and the channels. The matcher sits below the window SRAMs, and
the accumulator, scatter and fusion below the prior SRAMs, next to the
stream interface at the centre. Each lane's three share a region about 100 um
wide and 57.9 um tall, 58% full, which keeps them within the 110 x 110 um box.
The two regions stand 24 um apart, so that the stream unit and the buses from
its port registers to both lanes have a channel between them, and they start
8 um above the core's bottom edge, above the rows of port registers. Stream
pins sit five M5 tracks apart and take the central 130 um of the south edge.
Soft placement blockages keep global placement out of the channels beside
the current and window SRAMs, whose pins take the routing at their edge. Long buses from
the port registers run on M6 and M7 over the accumulator region. The power grid has M1 and M2 rails and straps on M5, M6 and M7; the
supply pins are the M7 straps, and M8 and M9 are left to the chip's grid.
The outline was fixed at the RTL freeze from 62% utilization (see RTL freeze
below).

Clock tree
~~~~~~~~~~

The tree of ``clk`` is planned as follows.

* The clock gates stand among their registers, where the placer puts them,
  and are sinks of the main tree. Each drives a subtree of its own
  registers. The tree builder balances every gated branch against the free
  ones, so a gated register is clocked later only by what the gate's own
  subtree lacks in depth. The RTL places 288 gates (see RTL freeze), and
  synthesis turns each group of 8 or more register bits that share an
  enable into gates, in place of the hold multiplexer, outside the stream
  and APB units and the crossings: 77 gates over 475 bits. Their test
  enables are tied to ``scan_en`` after synthesis, as the RTL's are, so
  every gate passes the clock in shift.
* The estimates from placement to global routing foretell the extraction of
  the routed wires from the kit's extraction rules, and inputs of one gate
  on one net are timed one by one, as at sign-off. With the platform's
  plain wire values, the SRAM clock feeds chosen on placement came out 40
  to 60 ps earlier once extracted (release 1.0 and the first trial of
  release 1.1 in runs/release_1_1.rst).
* The tree is built to a skew of its own of at most 50 ps, which leaves room
  for routing within the target below.
* The SRAM clock pins are taken off ``clk`` before the tree is built. Each
  SRAM then gets a BUFx6f of its own, 3 um outside its pin edge. The buffer
  is fed from the tree net, within 40 um, at which the SRAM's clock pin lands
  nearest the mean arrival of the registers that launch into its inputs. The
  SRAM is thus clocked with its own input registers, by arrival and not by
  tree position. Its inputs need 50 ps of hold.
* The scan chains are put in tree order once the tree stands. The flops of
  one leaf net follow each other, then the next leaf of the same branch,
  the later-clocked branch first. A shift path between two flops of one leaf
  has the whole clock path in common, so its hold check sees no on-chip
  variation of the tree, and a link between leaves captures no later than it
  launches.
* ``pclk`` has a small tree of its own over 232 registers, behind a BUFx6f
  at its pin. Its tree's root stands among the APB registers, some 120 um
  from the pin, and a Liberty view lumps a port's wire into the pin, which
  put the APB ports 4 ps off flat timing. Every other input's first buffer
  stands at its pin too, for the same reason.

Target, held by the project's clock report on the extracted layout at SS
and FF: every ``clk`` sink, SRAM clock pins included, within 40 ps of the
mean arrival, which is the accumulate loop's skew allowance in the timing
budget. The registers on port paths stay within 5% of the period of their own
mean arrival, from which the port budgets count (the constraints read the
mean once the tree is built, and the repair after the tree works against
it).

Static IR drop is held to 2% per rail, with 2.0 mW for each 256x64 and 64x256
SRAM and 3.0 mW for each 256x128.

Spare cells
~~~~~~~~~~~

Islands of spare cells let a later fix be made in metal alone. Releases 1.2
and 1.3 had them from the ECO stage; in release 2.0 the floorplan places
them, ahead of global placement. Each island holds two NAND2x1, two NOR2x1,
two INVx1, one BUFx2, one AO21x1, one OA21x2, one XOR2x2 and one SDFHx1, the
smallest LVT master of each function that the flow allows, and one TIELOx1.
The tie cell drives every input of its island, the flop's clock, data, scan
input and scan enable included, so the spare flop is on no scan chain and no
clock tree. Outputs are left open, and the spares and their tie nets are
marked dont_touch.

Every point of the standard-cell rows must lie within 30 um, Manhattan, of
an island's bounding box. A diamond lattice (points at ``(i a, j a)`` with
``i + j`` even) leaves no point farther than ``a`` from its nearest point,
so the pitch is ``a = 30`` um and one island serves 1800 um2, or at least 18
islands for the 31,580 um2 of rows. The rows above the macros are channels
4 to 26 um wide, which the lattice does not fit. Lattice points on a macro
are left out, islands are added where they cover the most rows still out of
reach, and islands that no row needs are dropped. Islands go into the soft
blockages of the channels only where no other room is within reach. Every
cell takes a free site, and no placed cell moves. In release 2.0 the
islands are placed once the macros, taps and port registers stand and are
held FIRM, so that placement flows around them. Placed after the tree, in
the full layout, they found no compact room in the accumulator regions: on
run r2 one island spread over 18 x 17 um and a point lay 41 um from any
island (runs/release_2_0.rst).

On the release 1.1 layout this gave 47 islands (11 of them in soft
blockages), 564 cells and 59.6 um2, and utilization rose from 66.51% to
66.62%. The farthest point of the rows was 29.27 um from an island. On the
release 2.0 floorplan it gives 54 islands, 648 cells and 68.5 um2, and the
farthest point of the final layout's rows is 29.40 um from an island. The
project's spare check measures this on a 0.5 um grid and also checks each
island's mix and ties.

A metal-only change takes the nearest spare of the function it needs,
lifts its dont_touch, moves its inputs from the tie net to the wanted nets
and takes its output to the load. The base layers stay as they are. A spare
flop joins ``clk`` as an unbalanced sink, so its skew and hold must be
checked on the changed layout. It must also join the scan chain: its scan
enable moves to the nearest net of the ``scan_en`` tree, and it takes the
scan input of the nearest flop of its clock, whose scan input then takes the
spare's output, as the ECO stage does for the patch's flops.

Release 1.3 takes four spares of island 12 into use (``spare_12_nand0``,
``spare_12_nand1``, ``spare_12_nor0`` and ``spare_12_ao0``), so that a
``STATUS`` read access holds the error flag low. The spare check takes the
list from the metal patch. A spare in use must have every pin on a net and
no input on its island's tie, and every other spare keeps the rules above.
An island that has given up a cell still counts toward the 30 um reach,
since its other cells stay free, so the reach is held for islands and not
for each function. The check also reports the worst distance from an
island that keeps its full mix, which is how far a point may now be from a
free cell of the functions that island 12 has used up. On release 1.3's
layout (spare check of the metal stage's final DEF) the reach to any island
is 29.27 um, as before, and to a full island 35.85 um, at (58.32, 29.97).
A later change near island 12 that needs a NAND2 or an AO21 takes it from
a neighbouring island.

Each bit of ``ID.revision`` has a tie-high and a tie-low cell of its own, so
that a metal-only change can set the revision. Releases 1.2 and 1.3 added
these pairs by ECO. In release 2.0 the RTL takes the revision from
``tsr_revision``, a wrapper that drives each bit from one tie cell of the
kit, because synthesis folds a plain constant into the read logic and
leaves no net for the bit. The floorplan holds these eight cells where
synthesis put them, since its tie repair would otherwise give each load a
new tie named after the load. The clock tree stage then replaces each cell
with a pair, ``revision_tie_<n>_high`` (TIEHIx1) and
``revision_tie_<n>_low`` (TIELOx1), on free sites beside the bit's loads. The bit's net stays on the cell of
its value, the other output is open, and both cells are marked dont_touch.

A metal change flips bit ``n`` by moving the bit's net from the output of
the connected cell to that of the other cell of its pair. The base layers
stay as they are. The spare check requires all eight pairs, each within
4 um, every bit's net driven by exactly one cell of its pair and reaching
no port, and the connected levels equal to ``REVISION`` in the RTL.

Release 1.2 ECO
---------------

Release 1.2 changes the function of the routed layout of release 1.1 without
moving or removing any of its cells. The layout stages rebuild release 1.1's
database from ``rtl/`` with ``eco/rtl.patch`` taken back out, and its routed
DEF must match the release run's byte for byte. The change is written once
more on that netlist's nets in ``eco/patch.sv``; ``eco/patch_map.txt`` names
the nets, and synthesis turns it into the cells and connections of
``eco/netlist.patch``. Where the RTL's signal is no single net of the base
(the rejection test of each fusion cell), a random simulation of the cone
found the net, and the equivalence proof of the whole netlist against
release 1.2's RTL holds every such choice.

The ECO stage lifts the fill, locks the base cells, legalises the new cells
into free sites near the cells that they connect to, adds the spare islands,
joins each new flop to the nearest leaf of its clock tree and to its scan
chain just ahead of its nearest flop of that clock, routes only the nets
whose pins changed, repairs with the base cells held, and lays fill again.
The setup, hold and slew margins are those of the routed repair of the
release 1.1 flow (hold 7 ps on extracted wires), and nothing is given away.

Release 1.3 metal patch
-----------------------

Release 1.3 lets software read ``STATUS`` while the core is in reset
(interface note, "Where requests meet") and sets ``ID.revision`` to 0x13. It
is made on release 1.2's final layout by connections alone. The layout
stages rebuild release 1.1, the ECO stage rebuilds release 1.2, and its final
DEF must match release 1.2's release run byte for byte
(``eco/eco_final.sha256``). ``eco/metal.patch`` lists the spares that the
change takes into use and each pin that moves to another net. It is written
by hand on release 1.2's nets:

- The error flag's next state was the inverse of ``eco_0215``. Two NAND2,
  a NOR2 and an AO21 of island 12 decode a read access of word 0x004 from
  the access term ``eco_0161`` and the address terms ``eco_0164``,
  ``eco_0165``, ``eco_0162`` and ``paddr[4]``, and OR it into ``eco_0215``
  ahead of the inverter ``eco_0573``, so that such a read never sets the
  flag.
- The RTL masks ``STATUS`` with ``core_up`` as well, because its read no
  longer ends in an error in core reset. The netlist's read data path keeps
  release 1.2's own fault term, which zeroes a ``STATUS`` read while
  ``core_up`` is low, so the mask needs no connection of its own.
- Revision bit 0 moves from its low tie to its high tie.

The stage loads release 1.2's final database with every cell and the fill
where they stand, applies the patch, lifts the wires of each net that lost a
pin, and routes the touched nets again by incremental global and detailed
routing. It stops if any cell was added, removed, moved or changed master,
and it repairs nothing. The router takes every touched net up again, so the
new wiring is held to M2 to M4. Above M4 the change is then mostly the
removal of old wiring from the nets that the router laid again lower down.
``make metal-layers`` compares the routed DEFs by layer. The equivalence
proof (release 1.3's RTL against its synthesis, and that against the final
netlist) covers the patch.

Release 2.0 speed grade
-----------------------

Release 2.0 runs ``clk`` at 666.7 ps (1.5 GHz) at SS, 0.63 V, 100 C, with
release 1.3's function, register map, outline, pins and SRAMs. It is built
again from the RTL, with the new period in every stage from synthesis on.
The APB side, the scan shift at 100 MHz and every margin other than the
period stay as they were.

Trial at the new clock
~~~~~~~~~~~~~~~~~~~~~~

Two measurements set the plan (runs/release_2_0.rst, trials s1 and s2):

- Release 1.3's routed layout, timed at 666.7 ps at SS on its sign-off
  parasitics, fails 1,537 endpoints, worst -67.9 ps and -25.8 ns in total.
  The matchers hold 1,008 of them (worst -50.1 ps), the fusion units 397
  (-60.9 ps), the scatter units 76 (-56.3 ps). The rest lie in the global
  vector's sums and quotients (17, -67.9 ps), the rejection counter (11,
  -47.7 ps), the status holding register of the crossing (20, -17.7 ps),
  the SRAM writes (4, -14.8 ps) and one stream output (-3.3 ps). The
  accumulate loop misses by 29.0 ps on 3 endpoints.
- The same RTL synthesized and placed at 666.7 ps, with wires estimated from
  the placement and the clocks still ideal, fails 358 endpoints, worst
  -62.1 ps. The matcher's absolute-difference stage takes 188 of them, and
  its worst path spends 215 ps in a scan flop and an inverter that drive a
  long net, before any repair of timing. The accumulate loop has 18.7 ps
  to spare.

The misses in release 1.3's layout are those of a layout sized for
740.7 ps. Synthesis at the new period and the flow's repairs after the tree
close every class in the first full run (r1): the repair after the tree
starts at -190 ps and ends at +19 ps with 0.3% more area, and routing ends
at +15.0 ps in the flow's extraction with no failing endpoint.

Path budgets
~~~~~~~~~~~~

The grade must meet setup at SS with no negative slack, on the sign-off's
extraction, with 5% OCV on cells and wires. The repairs before routing still
aim 12 ps past zero and the closure stage 6 ps (Setup margin above). A
register-to-register path has 644.7 ps after 22 ps of setup uncertainty, for
clock-to-output, logic, wire, setup and the skew between its two registers.
The SDFHx1 takes 72 to 91 ps from clock to output and 15 to 30 ps of setup
on the trial's paths, and two sinks may be up to 80 ps apart, since each is
held within 40 ps of the mean. On a path whose registers share a leaf or a
region the skew after pessimism removal was 5 to 40 ps in the trial. That
leaves 460 to 540 ps for logic and wire, against 534 to 614 ps at 740.7 ps.

.. list-table::
   :header-rows: 1

   * - unit
     - worst stage in release 1.3 at 666.7 ps
     - release 1.3 at 666.7 ps
     - run r1
   * - matcher
     - interpolated samples, then the absolute differences (-49.8 ps) and
       the vertical blends (-45.9 ps)
     - -50.1 ps
     - +21.0 ps
   * - scatter
     - the current-block address, then the request row (-35.4 ps)
     - -56.3 ps
     - +11.4 ps
   * - fusion
     - the blend's rejection flag and dividend, then its divisor
       (-45.6 ps) and the bilinear pairs (-45.2 ps)
     - -60.9 ps
     - +19.2 ps
   * - accumulator
     - the accumulate loop (below)
     - -29.0 ps
     - +56.0 ps
   * - global vector
     - 21-bit sums, then the quotient steps (-23.3 ps)
     - -67.9 ps
     - +9.7 ps
   * - shared units
     - the rejection counter (-47.7 ps) and the status holding register of
       the crossing (-17.7 ps)
     - -47.7 ps
     - +44.4 ps
   * - SRAM wrappers
     - write data and address from the lane's registers
     - -14.8 ps
     - +25.5 ps

The columns are each unit's worst endpoint at SS with the functional
constraints: release 1.3 on its sign-off parasitics, run r1 on the flow's
own extraction (project endpoint tables, runs/release_2_0.rst). The flow's
own constraints add the scan controls left free and the SRAMs' hold margin,
so its figure differs from these by a few ps. The sign-off's figures of run
r1 and of the release are in the run record. Clock-gate enables, hold at FF
and the shift mode have no budget of their own here. The sign-off's slack
check times every one of them.

No path is pipelined in the RTL. A register stage in the matcher's
difference path, the class with the most failing endpoints, would cost 560
flops a lane and a cycle of latency on every matcher pass, while the repair
closes it with sizing and Vt alone. The only RTL change of the grade gives
the revision bits nets of their own (Spare cells).

Accumulate loop
~~~~~~~~~~~~~~~

The loop must stay one cycle: a tap's sum is its entry's value plus the
tap, and the next tap to the same entry, one cycle later, takes that sum
through the bypass. Its worst path in run r1 (lane 1, port 0, bit 0 to
bit 14), at SS:

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - delay
   * - clock to output
     - SDFHx1 ``base_sum``
     - 72.0 ps
   * - add
     - OR2, three full-adder carries and four OA21 carry terms
     - 279.0 ps
   * - add, last sum bit
     - FAx1 sum output with 9 loads (the bypass and the port's 8 entries)
     - 121.1 ps
   * - bypass and write select
     - INV, OA332, AND3, INV
     - 96.4 ps
   * - wire
     - within the cell delays, all in the accumulator's region
     - 
   * - setup
     - SDFHx1
     - 15.3 ps
   * - skew
     - launch 5.0 ps after capture, after pessimism removal
     - 5.0 ps
   * - uncertainty
     - 
     - 22.0 ps

That is 610.8 ps, 56.0 ps inside the period, with the 5% derate of the
functional constraints in every cell delay. The skew here is that of two
flops of one port, which sit on one leaf of the tree. Were the loop to take
the 40 ps that the old budget allowed for skew, it would keep 21.0 ps. The loop is cut by synthesis
at the new period, which maps the 20-bit add with SLVT carry terms, and by
the repair, which keeps hold padding off the loop's data pins (release
1.3's layout carried two HB1xp67 there, 45 ps). The sum bit that drives the
eight entries and the bypass is the next part to cut if the loop falls
short. A buffer on the entries' branch would take the FAx1 from 121 ps to
about 40 ps and leave the bypass on the adder's own output.

Ports
~~~~~

The fabric's and the bridge's delays do not shrink with the period, so the
inside share of every stream port path shrinks by 74 ps. The timing budget
above gives the figures at 740.7 ps. At 666.7 ps:

.. list-table::
   :header-rows: 1

   * - path
     - outside
     - inside, after 22 ps of uncertainty
   * - ``s_lr_*``, ``s_win_*`` inputs, ``m_fus_tready``
     - 333 ps
     - 311.7 ps
   * - ``s_pri_*`` inputs
     - 296 ps
     - 348.7 ps
   * - ``m_fus_*`` outputs and every ``tready``
     - 370 ps
     - 274.7 ps
   * - APB
     - 2.5 ns each way on ``pclk``
     - 2.35 ns

Every stream port is a register within 20 um of its pin, so each such path
is one register, the wire to the pin and the port buffer. The worst of them
has 46.9 ps to spare in run r1. The port registers must be clocked within
33.3 ps (5% of the period) of their own mean arrival.

A reset pin reaches the logic and the stream ports through its test-mode
bypass gate as well. In ``func`` the gate's output is held by ``test_mode``
at 0, and in ``shift`` both reset pins are held at 1, so neither sign-off
mode has that path. The flow's own constraints leave ``test_mode`` free,
and at 666.7 ps that path set a reset pin's bound of one period against a
370 ps output budget (trial s2), so they leave it untimed. The paths from
the crossings' exceptions are bounded by the core period, which the
constraints take from the clock's own definition.

Floorplan and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan, the regions and the channels are release 1.1's. The only
paths between units that fail in the trial run from the accumulator's drain
registers into the fusion unit's blend (worst -32.6 ps), which share one
region, and into the status holding register of the crossing (-17.7 ps),
which the shared units drive. No failing path crosses between the two
lanes' regions. The clock tree keeps its
plan, with every ``clk`` sink within 40 ps of the mean at SS. The spare
islands go in with the floorplan and the revision ties with the clock tree
(Spare cells), so the repairs and the router see them.

Release 3.0 8K60 derivative
---------------------------

The 8K60 product takes the same RTL with one stripe lane as a macro of its
own, ``woodpecker_tsr_8k60``. The wrapper holds ``woodpecker_tsr`` with
``LANES = 1`` as ``u_tsr``, so every flat instance name starts with
``u_tsr/``. Function, register map, clocks, modes, ports and their bit order
are the two-lane block's, and ``ID`` reads one lane with revision 0x13. The
derivative has eight SRAMs (``u_cur0``, ``u_cur1``, ``u_win0``, ``u_win1``,
``u_pval0``, ``u_pval1``, ``u_pwgt0``, ``u_pwgt1`` of lane 0) and runs
``clk`` at 740.7 ps (1.35 GHz) at SS with the uncertainties, derates and
port budgets of releases 1.0 to 1.3 (Timing budget). Scan shift runs at
100 MHz with 8 chains.

With one lane the frame is one stripe of up to ``W = 240`` blocks, and
``1024 N / ((N + W + 2) L)`` pixels retire a cycle for steps of ``L``
cycles, half the two-lane figure. The reference model gives 1.753 for the
bench's workload (``W = 16``, ``R = 8``, ``N = 128``) at ``L = 512``, the
fusion's two cells a cycle. The bench measures 1.645 on the RTL, with
steady-state steps of 567.0 cycles on average, so the lane retires 1.81
high-res pixels a cycle against the two of the requirements. An 8K frame
(``W = 240``, ``R = 135``, ``N = 32,400``) at ``L = 567.0`` gives 1.79,
against the 1.475 that 8K60 needs.

Trial synthesis
~~~~~~~~~~~~~~~

The first synthesis at 740.7 ps gives 48,565 cells, 13,957 of them
registers, and 7,662.9 um2 of cell area (runs/release_3_0.rst, trial t1).
The plan was about 47,000 placed cells, 55% of the two-lane block's 85,000.
The two-lane RTL synthesized at the same period gives 90,933 cells, so the
derivative has 53.4% of it:

.. list-table::
   :header-rows: 1

   * - unit
     - two lanes
     - one lane
     - ratio
   * - matcher
     - 38,817
     - 18,879
     - 0.49
   * - fusion
     - 16,431
     - 8,024
     - 0.49
   * - scatter
     - 11,539
     - 5,675
     - 0.49
   * - accumulator
     - 6,539
     - 3,221
     - 0.49
   * - lane control
     - 4,582
     - 2,261
     - 0.49
   * - lane top and SRAM wrappers
     - 3,806
     - 1,852
     - 0.49
   * - stream unit
     - 5,022
     - 4,612
     - 0.92
   * - crossing, APB, reset, scheduler, statistics, global vector
     - 3,098
     - 3,090
     - 1.00
   * - top logic and port buffers
     - 1,099
     - 951
     - 0.87
   * - total
     - 90,933
     - 48,565
     - 0.53

The lane's units halve. The stream unit keeps its port registers and skid
buffers and loses only its lane interleave (0.92), and the shared units
stay. The two-lane block grew 16.3% from synthesis to the placed layout in
release 2.0 and its cell area 22.8%, so the derivative should place some
56,500 cells, 20% over the plan's figure, and finish near 68.6%
utilization. Nothing is padded or cut to meet the plan.

Outline
~~~~~~~

The two-lane block's 2:1 outline came from its area, with two rows of
SRAM columns side by side along the north edge. One lane has one row, and
its height, not its area, sets the outline:

- The current SRAMs stand upright with their pins on M4 on one vertical
  edge. The pair stacked is 94.6 um tall with its 1 um gap, the tallest
  column (a window SRAM is 84 um).
- Below the SRAMs a logic band holds the stream port registers (the lowest
  8 um), the accumulate region and the stream unit. The accumulate region
  holds about 3,400 um2 of cells at 58%, so within the 110 um cap it must
  be at least 53.3 um tall. With 2 um under the SRAMs and 8 um of port
  rows, the band is 64 um.
- The core height is therefore 94.6 + 64 = 158.6 um, 588 rows (158.76 um).
- The core area at 62% utilization of 7,662.9 um2 of cells and 8,730.1 um2
  of SRAMs is 26,440 um2, so the core is 166.590 um wide (3,085 sites). The
  SRAM row needs 154.1 um with its channels, and the 12.5 um left at its
  east end is the last column's channel.

At 2:1 the same core area would be 230 x 115 um. The current pair would
leave a band of 18 um under it, too low for the accumulate region, and the
row would cover two thirds of the north edge. A wider, lower die also puts
the matcher farther from the window SRAMs' pins. The outline is therefore
near square with the long edge south:

.. list-table::
   :header-rows: 1

   * -
     - width
     - height
   * - core
     - 166.590 um
     - 158.760 um
   * - die
     - 171.234 um
     - 160.920 um

The core starts 2.322 um from the west and east die edges and 1.080 um from
the south and north. The die area, 27,555 um2, is a goal of the derivative's
sign-off configuration, fixed from the trial on.

Floorplan
~~~~~~~~~

The SRAM row is lane 0's row of the two-lane block: from the west edge of
the core, the current pair with a 26 um channel, ``u_win0`` with 12 um,
``u_win1`` with 8 um, the ``u_pval`` pair with 8 um and the ``u_pwgt`` pair
with the rest, all MY, so every pin edge faces east into its channel. The
data flows as in each lane of the two-lane block: the streams come in at
the south edge, the stream unit writes the banks from the band, the matcher
reads the current and window SRAMs from the channels and the band below
them, and the accumulator, scatter and fusion read the prior SRAMs from the
band below those. Their region is 54.2 um tall and about 108 um wide,
8 um above the core's bottom edge, with its east edge 4 um inside the
core's. The stream unit and the matcher take the band west of it. Soft
placement blockages keep global placement out of the channels beside the
current and window SRAMs, as in the two-lane block.

The pins keep the two-lane block's order and rules at new positions
(doc/woodpecker_tsr_8k60.pins): the 540 stream pins five M5 tracks apart,
centred on the south edge, and APB, clocks, resets and scan four M4 tracks
apart on the west edge, centred at a fifth of its height, inside the band.
The same scripts place pins, macros, regions, spare islands, revision ties
and scan chains for both macros, from each design's settings and queries of
the netlist.

Power grid
~~~~~~~~~~

The grid is the two-lane block's: M1 and M2 rails, straps on M5, M6 and M7,
supply pins on the M7 straps, M8 and M9 left to the chip. The eight SRAMs
are charged their Liberty power and the limits' 3.0 mW for each 256x128
and 2.0 mW for each of the others, about 51.7 mW as in the two-lane block's
sign-off (103.4 mW for 16). The standard cells may take 26.9 mW, release
1.3's 44.38 mW times 0.55 plus 10%. That is 78.6 mW on 27,555 um2, the
two-lane block's power density (154.5 mW on 54,261 um2) with straps no
farther apart, so the static drop should come near the two-lane's 1.44%,
within the 2% bar per rail. The accumulate region is the densest part of
the logic and is read in the drop map of the first routed layout.

Clock tree and scan
~~~~~~~~~~~~~~~~~~~

The tree follows the two-lane plan (Clock tree): the SRAM clock pins are
taken off the tree and hung on their own buffers, the tree is built to a
skew of its own of at most 50 ps, and every ``clk`` sink must lie within
40 ps of the mean at SS. About 14,000 registers and 8 SRAMs hang on
``clk``, half the two-lane tree. The port registers stay within the sign-off
clocks check's 5% of their own mean. Scan keeps 8 chains: seven on ``clk``
of about 1,950 flops each, and the ``pclk`` chain, which cannot balance
with them (two clocks asynchronous in shift and no lockup latch).

Spare islands are placed with the floorplan on the same 30 um diamond
lattice, and the tree stage builds a tie pair for each revision bit
(Spare cells).

RTL freeze
----------

The RTL is frozen at the netlist of 98,529 cells, 27,354 of them registers.
The outline is fixed from it at 62% utilization of 15,244.8 um2 of cells and
17,460.2 um2 of SRAMs:

.. list-table::
   :header-rows: 1

   * - 
     - width
     - height
   * - core
     - 324.810 um
     - 162.540 um
   * - die
     - 329.454 um
     - 164.700 um

The long edge is south. The core starts 2.322 um from the west and east die
edges and 1.080 um from the south and north, whole sites and rows, which keeps
the die 2:1 to within one site. A later RTL change needs a reason from a
report, a review or a failing test, and it keeps this outline.

Changes since the freeze:

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - cells after
   * - test-mode reset gates ``tsr_test_reset`` in front of the bypass
       choice of each reset chain
     - the sign-off crossing check found ``rst_n`` wired to 1,023 registers
       through the mapped bypass choice, with ``test_mode`` at 0
     - 97,877
   * - clock gates on the pipeline registers that loaded in every cycle
       but are read only behind a valid (table below)
     - registers on the free clock used 21.2 mW of the 153.7 mW in the
       sign-off power report of release 1.0
     - 96,349
   * - SRAM wrappers without the read-data hold register ``held_rdata``,
       its multiplexer and ``read_last``: 895 registers fewer per lane
       (table below)
     - utilization at the finish of release 1.0 was 68.9% against 67%,
       and its area table gives 0.366 um2 per free-running register
     - 89,420
   * - synthesis turns each group of 8 or more register bits that share an
       enable into a clock gate, outside the stream and APB units and the
       crossings: 77 gates over 475 bits (not an RTL change)
     - 3,878 registers with a hold multiplexer ran on the free clock in
       release 1.0
     - 90,685
   * - release 1.2: the ``STATS`` register with the rejection count of the
       last finished frame, and ``ID.revision``; made as an ECO on the routed
       layout of release 1.1
     - software finds scene cuts and tunes ``FUSE.threshold`` from the share
       of the history that the fusion rejects, which release 1.1 did not
       report
     - see runs
   * - release 1.3: a ``STATUS`` read while the core is in reset completes
       without ``pslverr`` and reads 0, because ``STATUS`` masks its copies
       with ``core_up`` as well as ``copy_ready``, and ``ID.revision`` reads
       0x13; made as a metal-only ECO on the final layout of release 1.2
     - a ``STATUS`` read in core reset completed with ``pslverr``, so
       ``core_ready`` = 0, the one value that exists then, could never be
       read cleanly. A driver that polls ``core_ready`` after it has
       asserted and released ``rst_n`` took a bus error on every read until
       the APB side saw the core leave reset, and on the chip's processor an
       APB slave error is a data abort.
     - see runs
   * - release 2.0: each bit of ``ID.revision`` comes from a tie cell of
       its own in ``tsr_revision`` (section Spare cells), with no change of
       function
     - the revision ties are designed into the layout by the flow, and
       synthesis had folded the constant into the read logic of ``u_apb``,
       which left no net for a bit
     - 95,308

The sign-off power report of release 1.0 (per instance, TT, on the workload
run) gave 10,800 registers on the free clock 21.2 mW, about 2.0 uW each,
against 0.38 uW for each of the 16,554 registers behind clock gates. Most of
the free ones were plain pipeline flip-flops with no enable. We put each
such stage group behind one gate, enabled by the valid of the stage whose
data it carries, where every reader of the group takes it only under that
valid. A group then holds a stale value while its stage is empty, and no
port sees it. The enables are registers, or a gate of two or three
registers, so that they meet the gate's setup at the clock edge. On the
synthesized netlist at SS, with ideal clocks, the worst of them has 397 ps
of slack at its gate. The change adds 44 clock gates to the 258 of the
clock tree plan and 6 registers. Synthesis gives 96,349 cells, 27,360 of
them registers. On every run of the testbench the ports matched those of
the release RTL in every cycle after the reset.

The duties below were measured on the workload run of the testbench, over
the 81,870 cycles after the reset, in lane 0 (lane 1 differs by at most
0.01). Bits are those of the synthesized netlist. A gate in the fusion
unit on ``stage_valid[k]`` clocks the registers that take the pair out of
stage ``k``.

.. list-table::
   :header-rows: 1

   * - unit
     - register group
     - bits per lane
     - enable
     - duty
     - reason
   * - matcher
     - window words ``word_last``, ``word_before``, ``word_tail``
     - 270
     - a window read in one of the last three cycles; ``word_last`` alone
       on ``read_flight[0]`` since the wrapper change
     - 0.52
     - matcher pipeline, 3.8 mW a lane on the free clock
   * - matcher
     - vertical blends ``vertical``
     - 216
     - ``sub_run``
     - 0.18
     - matcher pipeline
   * - matcher
     - interpolated samples ``sample``
     - 528
     - interpolation token valid, outside the integer pass
     - 0.15
     - matcher pipeline
   * - matcher
     - absolute differences ``difference``
     - 560
     - SAD token valid
     - 0.50
     - matcher pipeline
   * - matcher
     - group sums ``sum``
     - 91
     - tree token valid
     - 0.50
     - matcher pipeline
   * - matcher
     - compare queue entries 0 to 6
     - 126
     - ``queue_load`` or ``compare_run``
     - 0.12
     - matcher pipeline
   * - fusion
     - prior word ``prior_values``, ``prior_weights``
     - 72
     - first half of an issued column; ``prior_arrive`` since the wrapper
       change
     - 0.40
     - fusion pipeline, 2.0 mW a lane on the free clock
   * - fusion
     - split products of both cells (``sum_1`` to ``limit_high_1``),
       fallback sample pairs
     - 258
     - ``stage_valid[1]``
     - 0.80
     - fusion pipeline
   * - fusion
     - ``dividend``, ``divisor``, ``horizontal``
     - 88
     - ``stage_valid[2]``
     - 0.80
     - fusion pipeline
   * - fusion
     - divider stage a, ``horizontal_previous``
     - 90
     - ``stage_valid[3]``
     - 0.80
     - fusion pipeline
   * - fusion
     - divider stage b, ``upper_pair``, ``lower_pair``
     - 106
     - ``stage_valid[4]``
     - 0.80
     - fusion pipeline
   * - fusion
     - divider stage c, ``lower_pair_late``
     - 86
     - ``stage_valid[5]``
     - 0.80
     - fusion pipeline
   * - fusion
     - divider stage d
     - 66
     - ``stage_valid[6]``
     - 0.80
     - fusion pipeline
   * - scatter
     - ``tap_weight``, ``tap_value``
     - 88
     - ``visit_valid``
     - 0.46
     - tap stage on the free clock
   * - current-block SRAM wrappers
     - ``held_rdata`` of both
     - 504
     - ``read_last``
     - 0.06
     - 0.4 mW a wrapper on the free clock
   * - window SRAM wrappers
     - ``held_rdata`` of both
     - 240
     - ``read_last``
     - 0.23
     - the same hold as the current-block wrappers
   * - prior SRAM wrappers
     - ``held_rdata`` of all four
     - 144
     - ``read_last``
     - 0.20
     - the same hold as the current-block wrappers

A wrapper's hold register only ever reloaded its own value while no read
was in flight, so its contents are unchanged in every cycle. The prior word
was then taken in the first half of a column only, because the bank held the
word that both halves use. The fusion stages carry a pair in 80% of the
workload's cycles, so their gates save least. The tap entry stays on the
free clock, since it selects the register file's read ports just ahead of
the accumulate loop. The accumulate loop, the reset chains and the
crossings are unchanged.

The wrappers' hold registers were the largest group that served no reader
of its own, so the next change removed them from all eight wrappers of each
lane. We traced every reader of each wrapper's read data to the cycle in
which it takes the word:

.. list-table::
   :header-rows: 1

   * - wrapper
     - reader
     - takes the word in
   * - ``u_cur0``, ``u_cur1``
     - matcher block load (``g_block_row[15]``)
     - ``load_arrive``, the cycle after its grant
   * - 
     - scatter row segments
     - ``arriving``, the cycle after its grant
   * - 
     - fusion row store
     - ``fill``, the cycle after its grant
   * - 
     - neighbour group registers and the vector update write
     - ``read_valid`` and ``write_valid``, the cycle after the grant
   * - ``u_win0``, ``u_win1``
     - matcher ``word_last``
     - ``read_flight[0]``, the cycle after the read
   * - ``u_pval0`` to ``u_pwgt1``
     - fusion ``prior_values``, ``prior_weights``
     - ``prior_arrive``, the cycle after the read

The current-block readers already took the word only in the cycle after
their grant. ``word_last`` used to load on every cycle with a window read in
flight, but while no read arrived it reloaded the held copy of its own value,
so it now loads only in the cycle after a read, behind a gate of its own,
and the older window words still move on as before. The prior word is the
one reader that used the hold: it is read in the second half of a column
and was taken in the first half of the next, which the fusion may launch
many cycles later. The fusion now takes it in the cycle after the read
(``prior_arrive``, a new register). That is also the cycle in which stage 1
takes the second half of the column before, and both loads happen at the
same edge, so the pair still sees the old word. The bank switches only at a
step start, when no read is in flight.

Per lane the change removes 888 hold bits (252 and 252 of the current-block
wrappers, 120 and 120 of the window wrappers, 40, 40, 32 and 32 of the prior
wrappers, as synthesis keeps only the bits that a reader uses), the eight
``read_last`` registers and eight clock gates, and adds ``prior_arrive`` and
the gate of ``word_last``. Against the RTL before it, synthesis gives 89,420
cells instead of 94,474, 25,570 registers instead of 27,360, 546 clock gates
instead of 560 and 31,172.6 um2 instead of 32,026.4 um2 of cells. With the
scan swap at 0.073 um2 a register, that is about 980 um2, or 1.9 points of
utilization, an estimate until a layout measures it. On every run of the
testbench the ports matched those of the RTL before the change in every
cycle, with the macros' unknown read data drawn at random in two states. In
the four-state simulation of seven runs, the matcher's window words, row
buffer, block rows and sums, the fusion's prior word, row store and results,
the scatter's taps and the neighbour vectors were unknown in exactly the same
cycles as before, except the prior word, which is known a few cycles earlier
at the start of each tile.
