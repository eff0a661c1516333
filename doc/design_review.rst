Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, each hunting one kind of failure: ordinary
operation, limits and mode changes, and the budgets. A second reading of the
plan added cases S1 to S4, a review of the clock gating added C1 to C3, and
a review of the closure's clock structure, scan order and hold margins added
L1 to L11, and a review of release 1.1's clock gating and wrapper change
added M1 to M5.
Each row gives the failing case as found, the fix now in the specification,
and the bench run or flow run that covers it. Bench runs are named by their
``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Only spill to the east reached a neighbour tile. With ``u = (-2, 0)``
       column 0 landed on cell -1 and was lost, and tile column 31 got no
       tap; at 3.75 samples 44% of a block's samples were lost.
     - high
     - Each tile gathers from its 3 x 3 neighbourhood out of a resent region.
       The scatter runs ``W + 2`` steps behind the matcher, with a vector line
       buffer in the current banks. Lane 1 walks east to west, so both lanes
       reach the seam in the same step and swap seam vectors.
     - ``spill`` (opposite vectors in every neighbour and across the seam)
   * - R2
     - The zero-weight fallback replicated sample 15 at tile column 31; with
       samples 100 and 900 on either side of a block edge it gave 100 where
       the bilinear upscale gives 500.
     - high
     - The fallback reads the region at the cell less the own vector, and
       samples are replicated only at the frame edges.
     - ``fallback`` (first frame, zero prior weight, ramps across block edges)
   * - R3
     - Accumulator entries were never cleared, so column 8 added onto column
       0 and the weight sum wrapped in band 4 of the first tile.
     - high
     - A valid bit per entry outside its clock gate, cleared by the drain; an
       invalid entry reads as zero.
     - ``still`` (several tiles of a still picture)
   * - R4
     - With ``u = +15`` on the west neighbour and ``-15`` on the own block, a
       fixed drain left columns short of taps, or stalled 4 to 16 cycles a
       band.
     - high
     - Each band merges all groups in order of first landing column and skips
       samples with no tap in the tile; the drain waits on the scatter's
       column.
     - ``divergent`` prints its pixels per cycle; ``workload`` holds the
       figure at 2.95 or more
   * - R5
     - The macros needed 161.7 um of a 152 um lane half, and mirroring turned
       lane 1's pins to the die edge.
     - high
     - One north row per lane: current SRAMs stacked, then four 16.72 um
       columns with 8 um channels, 150.1 um in all; pin edges face the
       centre line (MY in lane 0, R0 in lane 1).
     - floorplan run, its picture, and the floorplan check in CI
   * - R6
     - About 1,070 stream signals had to cross the accumulator regions with
       1.1 um left for the stream interface.
     - medium
     - Stream pins take the central 100 um of the south edge; long buses run
       on M6 and M7 over the accumulator region.
     - congestion map at global route
   * - R7
     - A 600 ps accumulate loop left 6 to 16 ps after clock to output, setup,
       OCV and uncertainty.
     - medium
     - The loop gets 520 ps of logic and 40 ps for skew.
     - placed timing of the loop path at SS
   * - R8
     - Port registers reset only at a clock edge, so a beat moved while the
       lane was in reset.
     - medium
     - Superseded by S2: the ports close at a clock edge one cycle before the
       logic behind them is reset.
     - ``reset_core``, ``reset_apb``, ``reset_both``
   * - R9
     - With three tiles in flight, the next frame's first window needed a
       centre that did not exist yet, and a snapshot at frame start changed
       the parameters of the last tiles.
     - medium
     - Frames do not overlap; the configuration holds for a whole frame.
     - ``frames`` (three frames, moving centre, configuration change)
   * - S1
     - The centre reached ``pclk`` only at frame end, so software programmed
       the fabric with the previous centre and a 3-sample pan was counted
       twice.
     - high
     - The core sends its status whenever it changes, so the centre crosses
       right after step ``N - 1`` with its frame number, and again after a
       reset of either domain.
     - ``frames`` reads ``CENTRE`` in the tail of each frame
   * - S2
     - An asynchronously asserted reset changed ``tready`` inside the
       fabric's capture window; no exception can align it with ``clk``.
     - high
     - Reset assertion is synchronized too. The third stage of each reset
       chain clears the port registers, the fourth resets the logic.
     - ``reset_both`` (reset just before an edge with a transfer offered)
   * - S3
     - After a core reset alone the rest of the old frame was taken as the
       start of a new one, and every later frame stayed shifted.
     - high
     - A core reset clears ``run``, and the core restarts only after seeing
       ``run`` at 0 and then 1; every ``tready`` stays low until a frame
       starts.
     - ``reset_core``
   * - S4
     - With ``ux = -15`` the fallback of column 31 needs region sample 20,
       which a 24 x 24 region lacks.
     - medium
     - The region is 25 x 25 (samples -4 to 20), sent as 4 beats a row
       (100 beats). The low-res stream load rises to 52%.
     - ``fallback`` (extreme vectors on both axes)
   * - C1
     - Each SRAM's clock buffer is fed from the net above the nearest leaf
       buffer found by walking the tree, and the walk stops at clock gates.
       ``u_lane0/u_win0`` was then clocked 41.5 ps after the gated register
       ``u_load/win_beat[15]`` that writes it, and its input hold at FF
       came out at +5.5 ps, below the flow's 10 ps repair margin.
     - medium
     - Closed by the closure (runs/closure.rst). Each SRAM's buffer is fed
       from the tree net at which its clock pin lands nearest the mean
       arrival of its own launching registers, chosen in two rounds. In the
       closure run hold at FF passes with +9.0 ps; three SRAM clock pins
       arrive 44 to 67 ps before the registers' mean at SS once extracted,
       which the clock report gives.
     - sign-off ``slack`` (hold at FF); ``make final-checks`` (clock report)
   * - C2
     - The fusion unit's issue and position registers (15 bits, one group of
       7) are gated on ``launch``, which arrives late in the cycle, against
       the rule that late enables keep their multiplexer. The gate's early
       clock leaves that enable 154 ps less than a register path.
     - low
     - The specification now names the exception. Setup meets at SS.
     - sign-off ``slack`` (setup at SS)
   * - C3
     - Gated branches arrive apart from the free ones, and hold repair adds
       about 20,000 buffers at a 10 ps margin (38,000 at the 20 ps now
       used); utilization reaches 74% at the finish against the frozen 62%.
     - low
     - Closed by the closure (runs/closure.rst). The cause was the 20 ps
       margin and the scan order more than the tree: chains now follow the
       clock tree, the margins come from the correlation with extraction,
       and hold repair uses delay cells. The closure run has 7,116 hold
       buffers and 68.9% utilization, and the registers' arrivals spread
       53.4 ps at SS.
     - ``checks/hold_buffers.tcl``; ``make final-checks``
   * - L1
     - The SRAM clock buffer stood at the clock pin, near the macro's top,
       45 to 100 um from the nearest tree net, so the feed search within
       40 um found nothing and the buffer kept its first feed, with nothing
       said.
     - high
     - The buffer now stands in the channel at the top of the logic band,
       a feed out of reach stops the flow, and a second round corrects the
       choice on the measured delay. The flow log gives each SRAM's arrival
       against its launch mean.
     - flow log of the tree step; clock report at SS; sign-off ``slack``
   * - L2
     - The SRAM's target is the mean arrival of its launching registers at
       SS, so launchers earlier than the mean still see skew at FF.
     - medium
     - None. An earlier SRAM clock costs setup on the SRAM read paths, which
       had 3.5 ps at SS in the placed timing of run exp4. Hold repair pads
       the rest, counted as SRAM inputs in the hold table.
     - sign-off ``slack``; ``checks/hold_buffers.tcl``
   * - L3
     - The scan order ranks sibling branches by the arrival at their own
       driver, not at their leaves, so a link between branches can capture
       later than it launches.
     - medium
     - None in this closure. The scan links left with hold buffers are
       counted by ``checks/hold_buffers.tcl`` (916 in run exp4, against
       24,482 before).
     - ``checks/hold_buffers.tcl``; sign-off ``slack`` in shift
   * - L4
     - A chain read after the tree stopped at the first link that the
       placement's repair had buffered, and the rest of the chain kept its
       old order without a word.
     - medium
     - The reorder follows links through buffers and stops the flow when a
       chain's length differs from the stitched one (run exp6 stopped on
       chain 3, 2,091 of 3,873 flops).
     - flow log of the tree step; ``make scan-sim``
   * - L5
     - The rule that no chain ends on a synchronizer's first stage knows
       only first stages whose source is a scan flop.
     - medium
     - None. The reset synchronizers are not scan flops, and the chain's
       last flop is kept from the stitching.
     - sign-off ``crossings``
   * - L6
     - A 50 ps bound on the tree's own skew does not keep every sink within
       40 ps of the mean.
     - medium
     - The clock report measures it on the extracted layout (see the run
       record of the closure).
     - ``make final-checks`` (clock report)
   * - L7
     - Port registers for pins beyond the centre channel had to stand inside
       the accumulate regions' lowest rows, where the overflow stayed.
     - medium
     - The regions start 8 um above the core's bottom edge.
     - global routing overflow in the flow log
   * - L8
     - The 7 ps margin on extracted wires is 0.7 to 1.6 ps above the largest
       gap to the sign-off's extraction, and flat chip timing reads hold a
       few ps worse than the block alone.
     - medium
     - None. The block's hold slack at FF is stated in the integration
       notes, and its Liberty model carries it to the chip.
     - sign-off ``slack``; Liberty read-back of ``make views``
   * - L9
     - The SRAM clock pins' extra 6 ps of hold uncertainty stays in the
       repair on extracted wires, which then aims at 13 ps, not 7.
     - low
     - The specification now says so.
     - ``checks/hold_buffers.tcl``
   * - L10
     - The specification's floorplan figures (channel, stack heights) were
       not the scripts'.
     - low
     - Corrected in the specification.
     - ``make checks`` (floorplan check)
   * - L11
     - A lane without accumulator cells got no region, and the SRAM clock
       pattern of the flow's constraints was not checked, both silently.
     - low
     - Both now stop the flow.
     - flow log
   * - M1
     - Synthesis gated every enable of 8 bits or more, the stream port
       registers (``tdata`` behind ``port_load``, which reads
       ``m_fus_tready``) and the crossings' receivers (``cfg_taken``,
       ``status_taken``) among them, where the plan keeps multiplexers:
       the port registers must be clocked with the tree's mean, and the
       receivers keep the structure of their crossing scheme.
     - minor
     - Synthesis leaves the stream and APB units and the crossings on their
       multiplexers.
     - synthesis log (77 gates over 475 bits); sign-off ``crossings`` and
       ``clocks``
   * - M2
     - Moving every gate's test enable onto the ``scan_en`` net left the
       port buffer and the buffers that had carried ``scan_en`` to the RTL's
       gates without a load.
     - minor
     - The scan swap removes tie cells and buffers without a load until none
       is left (78 cells).
     - floorplan log; sign-off ``structure``
   * - M3
     - The specification still gave 302 RTL gates (288 stand), the chain
       lengths of the old register count and the enables that the wrapper
       change replaced; the synthesis change was missing from the freeze
       table.
     - minor
     - Corrected in the specification.
     - ``make checks`` (floorplan check, chain lengths)
   * - M4
     - The hold margins were derived from the error of the old estimate,
       which the extraction rules now replace.
     - minor
     - The correlation was measured again on the release 1.1 layout with
       the flow's own estimate settings (runs/release_1_1.rst): 3.9 ps at
       registers and 10.7 ps at SRAM inputs at the 90th percentile, against
       3.2 and 8.6 ps before. The margins before routing follow the
       specification's rule, 11 ps and 18 ps instead of 10 and 16.
     - ``checks/hold_correlation.tcl``; sign-off ``slack``
   * - M5
     - Repair to 12 ps before routing, plus the 5.5 ps by which the sign-off
       read above the flow, leaves 2.7 ps over 14.8 ps for what routing and
       the routed hold repair cost.
     - minor
     - None in the flow. The flow's routed figure is read against 9.3 ps in
       the run record, and the sign-off measures the target.
     - sign-off ``slack``; runs/release_1_1.rst
   * - E1
     - A frame ends 10 ns after ``presetn`` rises, before the core has seen
       the APB logic leave reset: ``STATS`` reads 0 for it, while the
       interface note said only frames that end with ``presetn`` low are
       lost.
     - minor
     - The interface note now gives the window in edges (up to 3 ``pclk``
       and 3 ``clk`` edges after the release).
     - ``stats_window`` (the release swept across the frame end)
   * - E2
     - The frozen check's start database is the rebuilt base, so a changed
       layout setting after release 1.1 would rebuild another base and still
       pass the check.
     - major
     - The ECO stage stops unless the rebuilt ``5_route.def`` has the hash of
       release 1.1's release run (``eco/base_route.sha256``).
     - ``make eco``; runs/release_1_2.rst
   * - E3
     - Three of the four nets named as the rejection test already include
       ``W > 0``; the comments said all four leave it out.
     - minor
     - Comments reworded; the patch takes ``W > 0`` for all four, which is
       right either way.
     - equivalence proof; runs/release_1_2.rst trial e5
   * - E4
     - The run record gave 501 cells and 86 new ``clk`` flops against 513
       and 87 in the patch.
     - minor
     - Figures corrected.
     - runs/release_1_2.rst
   * - E5
     - A spare flop used by a metal-only change would stay off the scan
       chains, with its scan input and enable on the tie.
     - minor
     - The specification's section on spare cells says how it joins a
       chain.
     - none (no metal-only change made yet)
   * - E6
     - The island 11 rewiring (``spare_11_nor0``, ``spare_11_inv0`` into
       ``u_apb/_225_`` B) changes no function. With ``core_up`` 0 and
       ``copy_ready`` 1 (the third ``pclk`` edge), a ``STATUS`` read access
       gives ``prdata`` next state 0 on bits 0, 1, 16 and 31 already in
       release 1.2's netlist, because the ``prdata`` path zeroes on its own
       fault term and the patch changes only ``error_q``'s next state. With
       ``_225_`` B put back on ``_1701_``, the next state of all 75 ``u_apb``
       flops and the 34 APB outputs still matches release 1.3's RTL over
       12,288 biased random vectors. A check with ``_225_`` B tied low fails
       on 32 ``prdata`` bits, so the check does see that pin. The RTL's
       ``status_ready`` changes no ``prdata`` value either, since the old
       ``fault`` zeroed the read for ``!core_up``. The two spares make island
       11 partial, and the specification's worst distance from an island
       with the full mix (51.87 um at (163.32, 26.73), beside island 11)
       comes from that. With island 12 alone partial it would be 35.85 um.
     - minor
     - Fixed: the metal patch leaves ``_225_`` on ``_1701_`` and no longer
       uses island 11, and its ``STATUS MASK`` comment says why no
       connection is needed. The full-mix distance is now 35.85 um.
     - equivalence proof, both steps proved on the patch without the mask
   * - E7
     - After release 1.3, the 30 um reach holds only per island, not per
       function. Island 12 has given up both of its NAND2 and its only
       AO21. The row point (58.32, 29.97) is 35.85 um from the nearest free
       NAND2x1 and from the nearest free AO21x1. The spare check still passes
       with 29.27 um: it counts a partial island toward the bound, counts
       used cells in the mix, and only reports the full-mix distance. The
       specification says "The 30 um reach holds with 29.27 um, as before",
       which a later metal change needing a NAND2 or AO21 there would not
       find to be true.
     - minor
     - The specification (section Spare cells) now says that the reach is
       held per island and gives the full-mix distance, 35.85 um, which is
       the distance to a free NAND2 or AO21 near island 12. No bound per
       function is set, since a metal-only release cannot add spares.
     - the spare check reports the full-mix distance; no check fails on it
   * - E8
     - Holding the new wiring to M2 to M4 does not limit the masks that
       change. Removing a wire changes a mask as much as adding one. The DEF
       difference against release 1.2 has wire changes on M2 to M7 (146,
       174, 101, 42, 14 and 6 segments) and via changes on VIA12 to VIA67.
       ``eco_0162``, ``eco_0164`` and ``net449`` only gained a pin, yet they
       lost all of their M5 to M7 wiring. ``eco_0165`` gained a new VIA45 at
       (52.380, 26.652), with its M5 wire split there, so the claim that
       the upper layers "only lose old wires" does not hold either. The
       router also moved ``u_cdc/_0143_``, a net that the patch does not
       touch (an M2/M3 jog and a VIA12 near (161.4, 29.0)), and
       ``metal_nets.txt`` does not list it. The metal log gives 17 nets
       touched.
     - minor
     - The specification and the metal script's comment now say that above
       M4 the change is mostly removal, and the run record lists the
       changed layers from ``make metal-layers``. With the patch of E6,
       12 nets change, all of them touched. Routing only the new branches,
       with the old wiring held, was not tried.
     - ``make metal-layers`` (reports, never fails); sign-off DRC and LVS
       for soundness
   * - E9
     - ``STATUS`` read around a core reset, by ``pclk`` edge. The core logic
       is reset at the fourth ``clk`` edge after ``rst_n`` falls. At
       ``pclk`` edges 1 and 2 after that, ``core_up`` is still 1, so
       ``prdata`` and ``error_q``, both sampled at the edge that ends the
       first access cycle, take the last status. At edge 3, ``core_up`` is
       0 and ``copy_ready`` is 1: the mask gives 0, and ``fault`` is only
       ``pwrite``, so there is no ``pslverr``. From edge 4 on, both are 0.
       ``copy_ready`` can rise again only through ``status_commit``, which
       needs ``core_up`` and ``status_core_stayed``, so ``core_ready`` never
       reads 1 before the first status after the release. After the
       release, ``core_up`` is seen at the third ``pclk`` edge after the
       core logic's release, and ``CENTRE`` and ``STATS`` then read 0
       without ``pslverr`` until a status arrives. The draft note's table
       matches this. No fault.
     - none
     - none needed. The note's claim that the first status has ``busy`` and
       ``frames`` at 0 rests on the core's control, which this review did
       not read.
     - ``status_core``, ``reset_core``
   * - E10
     - Both resets together, and ``apb_port_en`` masking. ``pready`` and
       ``pslverr`` are masked from the third ``pclk`` edge. An access in
       flight is held (``ready_q`` is not set while the port is closed)
       and resampled at the edge that sets ``ready_q``, where
       ``apb_rst_n`` is already high. ``core_up`` rises at about the third
       ``pclk`` edge, and the port opens at the fourth, so the first
       ``STATUS`` read gives 0 without ``pslverr`` whichever side of that
       edge ``core_up`` falls on. ``copy_ready`` is cleared by the APB
       logic reset, so an APB reset alone also reads 0 until the status
       is sent again, as in release 1.2. No fault.
     - none
     - none needed
     - ``status_both``, ``status_apb``, ``reset_both``
   * - E11
     - The metal patch against the RTL difference. ``_1700_`` is the QN of
       ``u_core_state/q`` (DFFHQN, holds ``!core_up``). ``_1701_`` is the QN
       of ``copy_ready`` (SDFH, ``!copy_ready`` with ``scan_en`` 0). The
       NOR2 of the two gives ``copy_ready && core_up`` (since dropped, E6).
       ``eco_0161`` holds
       ``!pwrite`` and ``access`` (through ``_1699_``, ``!ready_q``), so a
       ``STATUS`` write keeps ``pslverr``. ``eco_0162``, ``eco_0164``,
       ``eco_0165`` and ``paddr[4]`` decode word 0x004 exactly. The revision
       pair is right: the high tie was open and now drives
       ``eco_revision_0`` (into ``eco_0535``), the low tie's output is open,
       and the two stand side by side. The next-state cones of all 75
       ``u_apb`` flops and the 34 APB outputs were simulated in four ways.
       Release 1.3's netlist against release 1.3's RTL gave no mismatch over
       61,440 biased vectors, unreachable states included, and exhaustively
       for ``error_q`` (19 inputs), ``prdata[8]`` (21), ``reg_run`` (22) and
       ``ready_q``. Release 1.2's netlist against release 1.2's RTL also
       matched. Release 1.2's netlist against release 1.3's RTL differed in
       exactly 8 ``error_q`` points (a ``STATUS`` read access with
       ``core_up`` 0 and the APB logic out of reset) and in ``prdata[8]`` on
       ``ID`` reads. The ``CENTRE`` and ``STATS`` reads, the ``CTRL`` and
       other writes, and the ``ERROR`` flags are unchanged. No fault (see
       E6).
     - none
     - none needed
     - sign-off ``equiv``. Bench runs on the final netlist.
   * - E12
     - Spares and ties. In each used spare, every input has left the tie and
       the output drives the new net. Every other cell of islands 11 and 12
       is still on ``spare_11_low`` or ``spare_12_low`` (island 11 is no
       longer used, E6), which reach no
       other cell. The spare flops' clock, D, SI and SE stay on the tie.
       ``eco_0215`` now drives only ``spare_12_ao0`` B, and ``eco_0573``
       takes the AO21's output. All new paths are ``pclk`` paths. The
       longest runs are from ``paddr`` decoders near x = 3 um to island 12
       at x = 68 um, and from there to ``eco_0573`` at (97.8, 8.6). They
       fall within a 5 ns period. No slack figure was read in this
       review. No fault.
     - none
     - none needed
     - ``make spare-check`` (used spares and ties); sign-off ``slack`` and
       slew/capacitance
   * - E13
     - Frozen settings. ``start`` is release 1.2's rebuilt final DEF, which
       the metal stage checks against ``eco/eco_final.sha256`` before it
       copies the database. ``keep`` holds ``base_layers`` (the same cells
       in the same places, fill included), the pins, the pin order and the
       outline. The stage runs no placement, repair or fill. It compares
       name, master, place and orientation of every instance, fillers
       included, before writing. The report step adds only ``global_connect``
       and removes routing obstructions. In the final DEF, COMPONENTS, PINS,
       SPECIALNETS, BLOCKAGES, ROWS and REGIONS are byte for byte those of
       release 1.2. NETS differed in 18 nets: 17 touched and ``u_cdc/_0143_``
       (12, all touched, after E6)
       (E8). No fault. ``[frozen]`` sets no ``layers``, so nothing bounds
       the wiring layers (E8).
     - none
     - none needed
     - sign-off ``frozen``; metal stage's own cell check

   * - G1
     - The plan's run r1 figures disagree: the flow's routed repair read
       +15.0 ps, the project's endpoint table on the same extraction
       +9.7 ps (global vector) and +11.4 ps (scatter), below the 12 ps that
       the repairs aim at. The target margin at 666.7 ps was not stated.
     - medium
     - The target is no negative slack at SS on the sign-off's extraction
       (Release 2.0 speed grade, Path budgets). The flow's figure differs
       because its constraints add the free scan controls and the SRAMs'
       hold margin. The specification now says which figure is which.
     - sign-off slack check of run r1: +18.9 ps at SS, every endpoint
   * - G2
     - The 40 ps skew allowance is about the mean, so two sinks may be
       80 ps apart. In release 1.3's layout a drain-to-blend path already
       used 39.2 ps. The loop's +56.0 ps rests on a measured 5.0 ps of skew,
       and with a 40 ps allowance it would keep 21.0 ps.
     - medium
     - The budget now takes skew as measured per path class, 5 to 40 ps
       after pessimism removal, and states the loop's figure with both.
       The derate is in every figure, since the tables read the functional
       constraints with their 5% derates.
     - sign-off slack check (every loop endpoint); clock report
   * - G3
     - Clock-gate enable paths have no budget row. They were the repair's
       worst endpoint after the tree in run r1 (-190 ps before sizing) and
       failed in release 1.3's layout at 666.7 ps (matcher -31.2 ps).
     - medium
     - The specification says that the sign-off's slack check times them
       (gating checks), and no separate budget is set.
     - sign-off slack check of run r1 and the release, gating items
   * - G4
     - The flow leaves a reset pin's path through its test-mode bypass
       untimed because it failed (interpolation token -42.2 ps,
       ``m_fus_tvalid`` -40.5 ps at placement). The reviewer read this as an
       exception that hides a real path.
     - low
     - No sign-off mode has the path: ``func`` holds ``test_mode`` at 0,
       which holds the bypass gate's output, and ``shift`` holds both reset
       pins at 1. Only the flow's constraints leave ``test_mode`` free, to
       repair its buffer tree. The specification now gives that reason.
     - sign-off constrained and exceptions checks
   * - G5
     - The repairs close the matcher with sizing and Vt, but the plan gave
       no SLVT count against the 28% limit.
     - medium
     - Counted on every run.
     - ``make final-checks`` (SLVT share)
   * - G6
     - Hold at FF, SRAM hold and the shift mode are not reported for run r1,
       and release 1.3's loop carried 45 ps of hold cells on its data pins.
     - medium
     - Reported from the sign-off.
     - sign-off slack check of run r1: hold +8.8 ps at FF in ``func`` and
       ``shift``, shift setup +6.20 ns
   * - G7
     - The output paths have 274.7 ps inside, less the port registers'
       allowed spread of 33.3 ps, which leaves 241.4 ps, less than release
       1.3's 246.1 ps on ``m_fus_tvalid``.
     - low
     - The output budget counts from the mean arrival, so the spread is
       already in the slack. The sign-off holds the spread and the slack.
     - sign-off clocks and slack checks
   * - G8
     - The specification said that only hold repair used the delay cells,
       but release 1.3's ``u_pwgt1`` write data carried 335.7 ps of
       HB1xp67 from routed repairs, and SRAM read paths have no row.
     - low
     - The specification now says that every repair from global routing on
       may use the delay cells. SRAM paths are estimates, since the SRAMs
       have a typical view only, and the sign-off marks them so.
     - sign-off slack check, its note on the SRAMs
   * - G9
     - The plan's table named the wrong worst stages: the matcher's -50.1 ps
       is the interpolated samples, the fusion's -60.9 ps the blend's
       rejection flag, the scatter's -56.3 ps the current-block address.
     - low
     - Table corrected from the endpoint table by stage.
     - project endpoint tables (runs/release_2_0.rst)
   * - G10
     - The budget took the best case of clock-to-output (72 ps) and setup
       (15 ps); the trial's paths show 72 to 91 ps and 15 to 30 ps. The old
       loop budget (520 ps of logic and 40 ps of skew) no longer fits the
       period.
     - low
     - The budget now gives the range, 460 to 540 ps of logic and wire.
     - sign-off slack check
   * - G11
     - Static IR drop is not checked again at 1.5 GHz, with 11% more
       switching current and more buffers.
     - low
     - The sign-off's drop runs at the signed-off period on the workload.
     - sign-off ir check
   * - G12
     - The fallback for the loop (a buffer on the entries' branch of the
       last sum bit) moves delay onto the entry writes, which the plan does
       not report, nor whether the crossings' bounds follow the period.
     - note
     - The fallback was not needed. The crossings' bounds take the core
       period from the constraints' own clock definition.
     - sign-off slack and constrained checks
   * - D1
     - The bench and the netlist benches still ran the two-lane block: the
       bench instantiated ``woodpecker_tsr`` with two lanes, its model fixed
       ``LANES = 2`` and a width limit of 120, and the workload's bar was
       2.95. Ported as it was, ``stats_reset`` stalled in 3 of 4 seeds,
       because its waits counted the fused beats of a two-lane frame.
     - high
     - The bench define ``TSR_8K60`` picks the derivative as ``dut`` and sets
       the bench's and model's lane count, width limit and bar (1.475). Waits
       that count a frame's beats scale with the lanes. One-lane cases are
       written by the model, and the netlist benches take the top from the
       design.
     - the derivative's bench, mutants and coverage (12 runs); scan shift
       and four-state runs on its netlists
   * - D2
     - The band outside the accumulate region was too dense: after the scan
       swap some 5,220 um2 of cells had 6,750 um2 of free rows outside the
       region, the halos and the soft-blocked channels, 77% against release
       2.0's 70%, which ended with 66 tracks of overflow.
     - high
     - The channels beside the current and window SRAMs take cells at a
       reduced density during global placement (partial blockages, made
       soft for legalization), and the accumulate region is filled to 62%.
       Run records of the trial list the overflow of each change.
     - global-route overflow at the end of the final run; router DRC
   * - D3
     - The shared layout scripts could not build the derivative: the
       revision ties, the SRAM clock-pin count, the reset-bypass false path,
       the region's place, the outline file and the reset-chain patterns of
       the scan swap and stream pins all named the two-lane block.
     - high
     - Every script takes the instance prefix, the lane count and the
       floorplan rules from the design's settings, and queries the
       database for the rest.
     - the derivative's full flow in CI; the two-lane flow rebuilt byte for
       byte
   * - D4
     - Synthesis clock-gated registers that must keep their multiplexers:
       the exception named ``u_stream``, ``u_apb`` and ``u_cdc``, which match
       nothing under ``u_tsr``, and the trial netlist had 187 gates on the
       stream port registers, the crossing's held words and ``prdata``.
     - high
     - The exception takes the design's prefix, and the build stops on an
       exception that names no register. The outline was derived again from
       the corrected synthesis (48,565 cells).
     - synthesis log check; sign-off crossings check
   * - D5
     - The project's own checks still checked the two-lane block: the
       floorplan check held a 2:1 aspect, 16 SRAMs and two lanes, the box
       and route checks two lanes and 16 SRAMs, and the make targets named
       the two-lane configuration. The derivative's pin file was missing.
     - medium
     - The checks take the aspect, SRAM count, lanes, top and configuration
       from the design's settings, and the pin file is written from the
       routed layout.
     - the derivative's checks in CI and their self-tests
   * - D6
     - The plan's drop estimate compared 45 mW with the two-lane block's
       154.5 mW, which charges each SRAM its Liberty power too (103.4 mW for
       16). On one basis the derivative has the same power density.
     - low
     - The plan now states 78.6 mW on 27,555 um2 and expects a drop near the
       two-lane's, and reads the drop map at the accumulate region.
     - sign-off drop check of the derivative
   * - D7
     - Figures that did not follow from their inputs: 47,418 cells times the
       two-lane growth of 1.163 is 55,160, not 53,000; the one-lane workload
       steps take 546 to 549 cycles, not 520; the finish utilization was not
       given.
     - low
     - The plan gives 56,500 placed cells and 68.6% at the finish from the
       corrected synthesis, and the 8K figure at the measured step.
     - run table of the derivative; the bench's workload figure

The reviewers found sound: the per-tile stream beats against the interleaved
streams, the single-port bank schedule, the matcher's cycle count, the pin
count and the accumulator widths.

Rows C1 to C3 come from a later review of the clock gating and the clock
tree of the RTL freeze, by a reviewer with only the requirements, the
specification, the RTL and the clock scripts. It also listed weaknesses that
it could not turn into a failing case. The ``scan_en`` path to the clock
gates' test enable is untimed, since both modes hold ``scan_en`` constant,
which matters only for capture at speed. Equivalence is proved with
``scan_en`` at 0, and the gates' test enable is covered only by the
zero-delay scan shift run. A mutant that forces the enable of an accumulator
port or drain gate to 1 changes nothing visible, so it survives by
construction. The accumulate loop now crosses two gated subtrees against its
40 ps skew allowance, though setup meets.

Rows L1 to L11 come from a review of the closure's clock structure, scan
order, hold margins and congestion changes, by a reviewer with only the
requirements, the specification and the changed scripts and constraints.
Three doubts stayed without a failing case: whether the port-register bar is
5% of the period or 30 ps (the clock report holds the registers to both),
whether a tree buffer not named ``clkbuf_*`` would cut the walk of the tree
short, and whether the scan-input figures of the hold correlation, taken on
the frozen layout, hold for the reordered chains.

Rows M1 to M5 come from a review of release 1.1's changes: the RTL gates on
the pipelines, the SRAM wrappers without the read-data hold, clock gating in
synthesis and the estimates that foretell extraction, by a reviewer with
only the requirements, the specification and the changed RTL and scripts.
It worked every changed register group through cycle by cycle and found no
functional fault: each reader takes its data only in cycles in which the
group was loaded with the right value, the banks switch only with no read in
flight, and every new enable is a register or a small gate of registers,
reset to 0. It did not run the tools or check what their settings do.

Rows E1 to E5 come from a review of release 1.2's ECO, by a reviewer with
only the requirements, the specification, the RTL difference, the netlist
patch and the ECO scripts. It worked the new counters and the status
crossing through frame end and every reset, simulated each mapped net's cone
against the RTL over random and boundary vectors (including unreachable
register contents), measured the spare coverage at 29.39 um, and compared the
final DEF with the base: every base cell kept its name, master, place,
orientation and status, and the pins and die are unchanged. It found no
fault in the function.

Rows E6 to E13 come from a review of release 1.3's metal change, by a
reviewer with only the requirements, the specification, the RTL
difference, the metal patch, the metal stage's scripts, the spare check and
the ``[frozen]`` settings. It worked ``STATUS`` reads through both resets
edge by edge, simulated the next state of every ``u_apb`` flop and APB
output of the patched netlist against release 1.3's RTL (61,440 random
vectors, and exhaustively for ``error_q``, ``prdata[8]``, ``reg_run`` and
``ready_q``), and compared the final DEF with release 1.2's. It found no
functional fault. Its three findings were a rewiring without effect (E6,
removed), the reach of the spares per function (E7) and the layers that
the rerouting changes (E8). It read no slack figure.

Rows G1 to G12 come from a review of release 2.0's speed-grade plan, by a
reviewer with only the requirements, the plan and the trial's path reports
(release 1.3's layout timed at 666.7 ps, the RTL placed at that period, and
the first full run). It worked the accumulate loop, the matcher, fusion,
global vector, port, SRAM and crossing paths through the budgets. It found
no functional fault and no requirement that the plan breaks. Its findings
were figures that the plan did not state or gave from the wrong report, and
checks that had not yet run on the new layout. It confirmed the trial's
counts, the loop's sum, the ports' inside budgets, the repair's figures,
and that the loop stays one cycle with no change of latency. It did not read
the RTL, the scripts or the sign-off's reports.

Rows D1 to D7 come from a review of the 8K60 derivative's plan, by a
reviewer with the requirements, the plan, the RTL, the trial synthesis and
release 2.0's build. It ran the two-lane bench adapted by hand to one lane:
10 of its 11 run groups passed, the workload gave 1.645 pixels a cycle, and
a 240 x 8 frame passed at 1.658. It found no functional fault at
``LANES = 1``. Its findings were the bench, scripts, checks and synthesis
settings that still served only the two-lane block, the band's density, and
figures of the plan.

