woodpecker_tsr integration notes
================================

``woodpecker_tsr`` is one flat ASAP7 macro of 329.454 x 164.700 um with 16
SRAMs inside, clocked by ``clk`` at 1.5 GHz in release 2.0 (1.35 GHz up to
release 1.3) and ``pclk`` at 200 MHz. The
chip has one instance. Its streams enter and leave on the south edge, along
the memory fabric, and APB, clocks, resets and scan on the west edge. Signal
routing and the block's power grid end on M7, so the chip's grid runs over
the block on M8 and M9.

``make views`` builds the hand-off views from the routed layout into
``build/views/`` and reads each one back. ``make signoff`` builds them
before the sign-off run. The views are not committed, except the pin-order
file. Every figure below comes from the release 2.0 record run, the recorded
sign-off run of the release 2.0 layout (run record of release 2.0), unless
a release is named. It gave SIGNOFF PASS, and the netlist simulations, the
checks of the routed layout and the equivalence proof that follow it passed
too. Release 2.0 is a drop-in for release 1.3: the outline, every pin and
the pin order are the same, so a chip that placed release 1.3 keeps its
floorplan, pins and grid and re-times the block at its faster clock.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/views/``
     - made from, and read back by
   * - GDS
     - ``woodpecker_tsr.gds``
     - the flow's GDS. Each SRAM is an empty cell named exactly as its LEF
       macro, at the place and orientation of the routed DEF
       (``checks/gds_cells.py``).
   * - LEF abstract
     - ``woodpecker_tsr.lef``
     - the routed DEF (``flow/abstract.tcl``). Read into a fresh database with
       the kit's technology LEF and compared pin by pin with the routed DEF
       (``checks/lef_readback.tcl``).
   * - Liberty
     - ``woodpecker_tsr_ss.lib`` (0.63 V, 100 C), ``woodpecker_tsr_ff.lib``
       (0.77 V, 0 C)
     - the routed netlist with its parasitics, one session a corner, in the
       functional mode (``flow/timing_model.tcl``). Timed in a chip stand-in
       and compared with flat timing of the block (``checks/liberty_readback.tcl``).
   * - netlist
     - ``woodpecker_tsr.v``
     - the final netlist with the scan chains stitched, without fill, tap or
       decap cells
   * - parasitics
     - ``woodpecker_tsr.spef``
     - the flow's extraction of the routed layout. The kit has one set of
       extraction rules, so the same SPEF serves SS and FF.
   * - constraints
     - ``sdc/woodpecker_tsr_func.sdc``, ``sdc/woodpecker_tsr_shift.sdc``
     - the block's own constraints of each mode, as signed off, resolved on
       the routed block (``flow/view_sdc.tcl``): the core period written
       out, the clocks propagated, and each port budget counted from the
       clock pin of a named reference register, whose arrivals the file's
       header gives. Read back in a plain Tcl shell with no environment and
       every SDC command empty (``checks/sdc_readback.tcl``)
   * - pin order
     - ``woodpecker_tsr.pins``, committed as ``doc/woodpecker_tsr.pins``
     - the routed DEF (``flow/pin_order.tcl``), which fails where the south
       pins differ from the order of the interface note
   * - placement box
     - ``box_report.txt``
     - the placed database (``checks/box_report.tcl``)

In the release 1.1 record run ``make views`` took about 4 minutes on 4
threads, most of it in the flat timing of the block at the two corners. In
the release 2.0 record run every read-back passed too.
Every read-back passed.
The abstract matched the routed DEF at all 645 pins, the GDS holds the 16
SRAMs as the DEF places them, and the pin order follows the interface note.

Outline and pins
----------------

The die is 329.454 x 164.700 um with its long edge south, and the macro is
placed unrotated (R0). The core starts 2.322 um inside the west and east
edges and 1.080 um inside the south and north edges. The abstract gives no
symmetry, because a mirror would reverse the order of the stream pins.

Every signal pin is a 0.024 x 0.084 um shape at the die edge. The full list,
with layer and centre of each pin, is ``doc/woodpecker_tsr.pins``. The south
pins follow the order of the interface note, west to east, each bus in
ascending bit order, 0.240 um apart (5 M5 tracks). The west pins run south to
north, each bus in ascending bit order, 0.192 um apart (4 M4 tracks).

.. list-table:: Pin spans (releases 1.1 to 2.0)
   :header-rows: 1

   * - pins
     - edge, layer
     - from
     - to
   * - ``s_lr_tdata[0]`` to ``s_lr_tlast``
     - south, M5
     - x = 100.044 um
     - x = 119.724 um
   * - ``s_win_tdata[0]`` to ``s_win_tlast``
     - south, M5
     - x = 119.964 um
     - x = 158.844 um
   * - ``s_pri_tdata[0]`` to ``s_pri_tlast``
     - south, M5
     - x = 159.084 um
     - x = 194.124 um
   * - ``m_fus_tdata[0]`` to ``m_fus_tlast``
     - south, M5
     - x = 194.364 um
     - x = 229.404 um
   * - ``pclk`` to ``pslverr`` (APB)
     - west, M4
     - y = 23.148 um
     - y = 38.892 um
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - west, M4
     - y = 39.084 um
     - y = 42.732 um

Power
-----

The supply pins are the block's M7 straps, 30 for ``VDD`` and 30 for
``VSS``, each 0.544 um wide at a pitch of 10.8 um, running the height of the
core (y = 1.071 to 163.629 um for ``VDD``, to 163.737 um for ``VSS``). Each
``VSS`` strap lies 1.024 um west of its ``VDD`` strap, the left edges of
the first pair at x = 3.050 and 4.074 um. Below them the grid has straps on M6 and M5 and rails
on M1 and M2, and the SRAMs' M4 supply bars join the M5 straps.

The chip's M8 straps cross the M7 pins at right angles and connect to every
one of them by V7 vias. The block's drop was computed with every M7 pin held
at the supply along its whole length, so the chip should reach every strap,
and its own drop down to the M7 pins adds to the block's. Static IR drop is
limited to 2% per rail at the block. In a hierarchy the drops of the levels
add, so the block takes its own share, given below, from the chip's limit.

.. list-table:: Power and IR drop (release 2.0)
   :header-rows: 1

   * - figure
     - value
   * - power on the workload at 1.5 GHz
     - 154.5 mW, 51.1 mW of it in standard cells and 2.5 mW leakage at TT
   * - static IR drop inside the block, fed at its M7 pins
     - 1.44% on ``VDD`` and 1.32% on ``VSS``, of the 2% limit

Clocks
------

Both clocks have their own buffered tree inside the block, and every SRAM
has a buffer of its own, fed from the register tree next to it. ``pclk``
enters its tree through a BUFx6f at its pin (``pclk_port_buffer``). The port
budgets of the specification count from the mean clock arrival of the
block's registers, so at the chip the fabric's port registers must be
clocked that much after the block's clock pin. The reference arrival is
that of the register nearest the mean, late for setup and early for hold. It
includes the 5% derates and the BUFx4 driver that the constraints assume at
the clock port. The sign-off times each corner in a session of its own and
takes the register nearest the mean at that corner. The view constraints
name one register for each clock, the one nearest the mean at SS and FF
together, and its arrivals are within 0.5 ps of the table's (2.2 ps in the
8K60 derivative).

.. list-table:: Clock insertion from the clock pin, in ps (release 2.0)
   :header-rows: 1

   * - clock, corner
     - registers: least to most, mean (late)
     - port registers: mean, worst offset (5% window)
     - reference arrival, early to late
     - Liberty clock-tree path: shortest minimum to longest maximum
   * - ``clk``, SS
     - 276.3 to 332.4, 293.8
     - 294.0, -7.7 (33.3)
     - 252.4 to 293.7
     - 243.1 to 363.1
   * - ``clk``, FF
     - 180.7 to 214.2, 193.3
     - 189.3, +4.7 (33.3)
     - 166.9 to 193.7
     - 160.9 to 245.0
   * - ``pclk``, SS
     - 131.3 to 133.2, 132.1
     - 132.0, +1.2 (250.0)
     - 114.1 to 132.1
     - 113.7 to 174.3
   * - ``pclk``, FF
     - 86.1 to 88.5, 87.4
     - 87.1, +1.4 (250.0)
     - 76.0 to 87.3
     - 76.3 to 121.7

The register columns come from ``checks/clock_report.tcl`` with the block's
constraints, and the Liberty column from the clock-tree paths of the views,
which are written without a port driver, over the whole range of their
slew tables. At SS and at FF every ``clk`` sink, the 16 SRAM clock pins
included, is within 40 ps of the registers' mean. The accumulate loop's
registers stay within 34.5 ps of the mean at SS and 20.9 ps at FF. The
sign-off measured a mean latency of 276.4 ps at SS, 54.5 ps of skew, and
the port registers within 8.7 ps of their mean (33.3 ps allowed).

Timing at the chip
------------------

The Liberty views describe the functional mode, with ``scan_en`` and
``test_mode`` at 0. Every port but these two and the unread inputs
(``paddr[1:0]``, ``pwdata[31:26]``) carries an arc: setup and hold against
its clock for inputs, clock to output for outputs, and the pins'
capacitance. The chip times the block with it as follows:

- Hold ``scan_en`` and ``test_mode`` at 0 at the instance, by case analysis.
- Derate the block's cell like every other cell (5%). The setup and hold arcs
  already hold the block's own derates and the clock-to-output arcs do not.
- Count the port budgets from the reference arrival of the table above. The
  model has no reference register, so an input's launch and an output's
  capture must be moved that much later than the model's clock pin.
- Bound the paths to ``rst_n`` and ``presetn`` as the block does, by one
  period of their own clock without clock latency and with no hold check.
  Inside the block ``rst_n`` takes 125.4 ps of its 666.7 ps at SS. The
  model's arcs for the reset pins count from the clock pin and are too
  optimistic by the clock latency.
- A session that re-times the block flat reads the view constraints as
  they are. They name the reference registers from the block's top and need
  no file outside the views.

The read-back times the Liberty in a top of its own (``tests/cases/views_top.v``)
under the block's functional constraints, with the budgets moved to the
reference arrival, and compares each class of port paths with flat timing of
the routed block and its parasitics at the same corner. It fails where the
two differ by more than 3 ps or a slack is negative.

.. list-table:: Worst slack in ps, Liberty against flat timing (release 2.0)
   :header-rows: 1

   * - paths
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - stream inputs
     - 46.13 / 46.05
     - 31.97 / 32.12
     - 151.87 / 151.94
     - 14.09 / 14.10
   * - prior-plane inputs
     - 128.93 / 128.85
     - 41.38 / 41.55
     - 227.80 / 227.81
     - 14.83 / 14.83
   * - stream outputs
     - 66.28 / 66.66
     - 105.38 / 105.63
     - 168.56 / 168.89
     - 49.93 / 50.00
   * - APB inputs
     - 1666.03 / 1665.91
     - 88.27 / 88.37
     - 1965.62 / 1965.57
     - 47.10 / 47.13
   * - APB outputs
     - 2095.91 / 2095.55
     - 148.68 / 148.93
     - 2189.89 / 2189.84
     - 89.75 / 89.81
   * - scan outputs
     - 74.31 / 74.85
     - 98.84 / 99.05
     - 146.80 / 146.93
     - 48.39 / 48.30

The views are written with the inputs of a gate taken one by one, as the
sign-off timer takes them, through a setting of the layout tool's own
(``TIMING_MODEL_SETTINGS``). Timed as switching together, two inputs on one
port net made the views pessimistic, most of all at hold of the APB and
prior-plane inputs.

The model puts the whole capacitance of a port's net on the pin and times
the port's wire from an ideal ramp there, so its error grows with the wire
between the pin and the first cell. Every input's first buffer therefore
stands at its pin, and so does the ``pclk`` buffer. In the chip stand-in the
driver reaches the ``clk`` pin in at most 4.4 ps at SS and the ``pclk`` pin
in 2.3 ps. Every class of port paths reads within 0.54 ps of flat timing at
SS and 0.33 ps at FF, and no Liberty slack is better than the flat one by
more than 0.36 ps.

Scan shift is not in the Liberty, so the chip times it flat: the block's
netlist and SPEF read under the instance (``read_spef -path``), with the
block's shift constraints, in which ``scan_en``, ``test_mode``, ``rst_n`` and
``presetn`` are held at 1 and every port has 30% of the 10 ns period each
way. The record run's figures are in the table below.

.. list-table:: Block timing (release 2.0)
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, functional, at 666.7 ps
     - +20.2 ps
   * - hold at FF, functional and shift
     - +9.4 ps
   * - setup at SS, shift at 100 MHz
     - +6.17 ns

Resets
------

``rst_n`` and ``presetn`` are active low and asynchronous. Each runs through
a four-stage chain in its own clock domain, which also synchronizes its
assertion. Each must stay asserted for at least 20 ns with both clocks
running (4 ``pclk`` cycles, 30 ``clk`` cycles at 1.5 GHz). Either can be asserted or
released alone, in either order, and both together. What each clears and
when the ports close and open again are given in the interface note, section
Resets. In scan shift ``test_mode`` bypasses the chains, and both reset pins
are held inactive.

The four-state simulation of the record run's netlist, from an unknown start,
left no control output unknown in the 549 ``clk`` cycles after the release,
and none of 12 register reads returned an unknown ``prdata`` or ``pslverr``.

Scan
----

Full scan uses 8 chains of SDFH flip-flops, with ``scan_in[i]`` and
``scan_out[i]`` on the west edge. The chains are stitched after global
placement and put in clock-tree order once the tree is built, so the flops of
one leaf net follow each other. Shift runs at 100 MHz with ``scan_en`` and
``test_mode`` at 1 and both resets inactive. ``scan_en`` is also the test
enable of every clock gate.

.. list-table:: Scan chains (release 2.0)
   :header-rows: 1

   * - chains
     - clock
     - flip-flops each
   * - 0 to 2, 4, 5
     - ``clk``
     - 3,631
   * - 3, 6
     - ``clk``
     - 3,632
   * - 7
     - ``pclk``
     - 278

A full load takes 3,632 shift cycles, 36.3 us at 100 MHz. The spare flops
are on no chain. The shift
simulation of the record run's netlist, without cell delays, passed every
chain with no mismatch and no unknown bit.

In releases 1.2 and 1.3 the seven ``clk`` chains held 3,618 to 3,677 flops
and the ``pclk`` chain 278, since each flop of the release 1.2 ECO went into
its clock's chain ahead of its nearest flop. The record
runs of releases 1.2 and 1.3 built the views and read them back (their run
records); release 1.3's Liberty views read every port class within 0.56 ps
of flat timing at SS and 0.29 ps at FF.

Release 1.2 changes
-------------------

- ``STATS`` (0x20) and ``ID.revision`` (0x12) are new; the interface note
  gives the register and which frame a read belongs to. No port, pin, beat
  or cycle count changed, and the pin-order file is the same.
- The layout keeps every cell and wire of release 1.1 but the nets that the
  ECO touched, so a chip integration that placed release 1.1 keeps its
  floorplan, pins and grid.
- 47 spare islands lie in the rows, each within 30 um of every point of the
  standard-cell area, with the mix in the specification, section Spare
  cells. Their inputs are on each island's own tie cell and their outputs
  are open; they are off the scan chains and the clock trees. A later change
  of metal alone may use them, and need not touch the base layers.
- Each bit of ``ID[15:8]`` has a tie-high and a tie-low cell of its own
  beside its read gate, one of them connected, so the revision can be set by
  metal alone.

Release 1.3 changes
-------------------

- A ``STATUS`` read while the core is in reset completes without
  ``pslverr`` and reads 0, so a driver can poll ``core_ready`` across the
  assertion and release of ``rst_n``. A ``STATUS`` write, ``CENTRE`` and
  ``STATS`` reads and ``CTRL`` writes in core reset still end in
  ``pslverr``. The interface note, section Resets, gives what a read returns
  at each ``pclk`` edge. ``ID.revision`` reads 0x13.
- The change is made in metal alone on release 1.2's final layout: every
  cell and the fill stand where they stood, and the pins, their order and
  the outline are unchanged, so the pin-order file and the floorplan of a
  chip that placed release 1.2 stay. Four spare cells of island 12 are
  taken into use (specification, section Spare cells); the other 46
  islands keep their full mix.
- The scan chains are those of release 1.2. No port, pin, beat or cycle
  count changed.

Release 2.0 changes
-------------------

- ``clk`` runs at 1.5 GHz (666.7 ps). The port budgets outside the block
  are those of the earlier releases in absolute time (333 ps in for samples
  and windows, 296 ps for prior planes, 370 ps out, 2.5 ns on APB), so the
  chip's fabric keeps its delays, and the block's inside share shrank by
  74 ps.
- The function, the register map (``ID.revision`` 0x13), the pins, their
  order, the outline and the grid are release 1.3's. The layout is new, so
  the chip re-times the block with the new views and repeats its
  verification over it.
- 54 spare islands and a tie-high and a tie-low cell for each revision bit
  are built into the layout by the flow, with the same mix and rules as
  before (specification, section Spare cells).

Keep-outs and halos
-------------------

The abstract blocks M1 to M7 over the whole die, except a cut-out of one
spacing around each pin on its own layer, so the chip can reach every signal
pin from outside the outline and drop V7 vias onto every supply pin. M8 and
M9 carry no shape of the block. The chip needs no keep-out of its own beyond
the outline, but the 540 south pins take the central 129.4 um of the edge at
0.240 um, so the fabric's port wires arrive on M5 at that pitch.

Inside the block, hidden by the abstract:

- Each SRAM has a 2 um halo free of cells and of the core grid.
- Soft placement blockages cover the channels beside the current and the
  two window SRAMs of each lane, from the foot of each column to the top of
  the core. The channel after the current SRAMs is 26 um wide, the one after
  ``u_win0`` 12 um and the one after ``u_win1`` 8 um. Global placement keeps
  out of them, and legalization and the repairs may still use them.
- Each lane's accumulator, scatter and fusion units are held in a region
  about 100 um wide (99.8 um in lane 0, 99.5 um in lane 1) and 57.9 um tall,
  58% full, which starts 8 um above the core's bottom edge, so that the rows
  of stream port registers run beneath it. The two regions stand 24 um
  apart. In the release 2.0 record run the placed cells of each region
  spanned 101.20 x 57.78 um in lane 0 and 101.14 x 57.78 um in lane 1, from
  y = 9.18 um.

Physical verification
---------------------

The kit's SRAM models have no layout. In the GDS each SRAM is an empty cell
with exactly its LEF name: 4 of ``fakeram_256x128``, 4 of ``fakeram7_64x256``
and 8 of ``fakeram_256x64``. The block's DRC therefore sees nothing inside
them, and its LVS takes them as black boxes with the pins of their LEF. In
the release 2.0 record run:

- DRC found no violation in the rules that it judges. It ran on 113 of the
  die's 561 windows, so the rest of the die was not checked, and it left
  64,659 markers in 13 rules that stock blocks break too.
- The kit has no LVS deck, so the GDS's metal and vias were traced to the
  cells' pins and no device was extracted. No net of 116,495 was open, none
  was shorted, and each of the 645 ports had its label on its pin.
- The kit has no antenna rules, so antennas were not checked.

The chip must merge the SRAM layouts into these cells and run DRC and LVS
again over them.

Estimates
---------

The SRAMs have one timing view, typical, used at every corner with a 10%
derate. Every slack of the block through an SRAM is therefore an estimate.
The record run's worst setup at SS and worst hold at FF lie between
registers and pass no SRAM. No port arc of the Liberty passes an SRAM, since
every port is registered next to its pin, so the Liberty's arcs rest on the
cells' own corner views.

The SRAMs take 103.4 mW of the block's power at 1.5 GHz, the sum of their
typical Liberty (67.4 mW) and the specification's SRAM power (2.0 mW for
each 256x64 and 64x256, 3.0 mW for each 256x128). The power and the IR drop are therefore
estimates too. The workload's activity comes from a simulation without cell
delays, so glitch power is left out.

Known limits
------------

- The Liberty is functional only, and shift is timed flat.
- The model's arcs for ``rst_n`` and ``presetn`` count clock latency, which
  the block's own bound for these pins leaves out.
- The model writer leaves out the exceptions that name their end by clock,
  the bounds between ``clk`` and ``pclk``, which cover only paths between
  the block's own registers.
- The SPEF is the flow's extraction, one set of rules for both corners.
  Sign-off extracts afresh.
- DRC covered a sample of the die's windows, not the whole die.

8K60 derivative
---------------

``woodpecker_tsr_8k60`` (release 3.0) is the same design with one stripe
lane, hardened as a macro of its own with eight SRAMs, for the 8K60 product.
It is integrated as the two-lane block is, with the differences below. Its
ports, their names, widths, bit order and sides, the register map, the
resets, the modes and the rules for using the views are the same. Every
figure in this section comes from the derivative's record run, the recorded
sign-off run of commit ``71df7fd`` (run record of release 3.0). It gave
SIGNOFF PASS, and the netlist simulations, the checks of the routed layout
and the equivalence proof that follow it passed too.

``make views DESIGN=woodpecker_tsr_8k60`` builds its views into
``build/woodpecker_tsr_8k60/views/`` and reads each one back, as for the
two-lane block. Every file is named after the derivative
(``woodpecker_tsr_8k60.gds``, ``.lef``, ``_ss.lib``, ``_ff.lib``, ``.v``,
``.spef``, ``.pins``, ``sdc/woodpecker_tsr_8k60_func.sdc`` and
``_shift.sdc``, ``box_report.txt``), and the macro in the LEF, GDS and
Liberty is ``woodpecker_tsr_8k60``. The committed pin-order file is
``doc/woodpecker_tsr_8k60.pins``. The abstract matched the routed DEF at
all 645 pins, and the GDS holds the 8 SRAMs as the DEF places them.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 171.234 x 160.920 um, placed unrotated (R0), with the long edge
south. The core starts 2.322 um inside the west and east edges and
1.080 um inside the south and north edges. Pins have the shape, layers and
pitches of the two-lane block's, in the same order, at these positions:

.. list-table:: Pin spans of the 8K60 derivative
   :header-rows: 1

   * - pins
     - edge, layer
     - from
     - to
   * - ``s_lr_tdata[0]`` to ``s_lr_tlast``
     - south, M5
     - x = 20.940 um
     - x = 40.620 um
   * - ``s_win_tdata[0]`` to ``s_win_tlast``
     - south, M5
     - x = 40.860 um
     - x = 79.740 um
   * - ``s_pri_tdata[0]`` to ``s_pri_tlast``
     - south, M5
     - x = 79.980 um
     - x = 115.020 um
   * - ``m_fus_tdata[0]`` to ``m_fus_tlast``
     - south, M5
     - x = 115.260 um
     - x = 150.300 um
   * - ``pclk`` to ``pslverr`` (APB)
     - west, M4
     - y = 22.380 um
     - y = 38.124 um
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - west, M4
     - y = 38.316 um
     - y = 41.964 um

The 540 south pins take the central 129.4 um of the 171.2 um edge, so the
fabric's port wires arrive on M5 at 0.240 um over most of the edge.

Power
~~~~~

The supply pins are 16 ``VDD`` and 16 ``VSS`` straps on M7, 0.544 um wide
at a pitch of 10.8 um, from y = 1.071 to 159.849 um. The first ``VSS``
strap's left edge is at x = 3.050 um and the first ``VDD`` strap's at
4.074 um. The grid below them and the chip's M8 connection are the two-lane
block's.

.. list-table:: Power and IR drop of the 8K60 derivative
   :header-rows: 1

   * - figure
     - value
   * - power on the workload at 1.35 GHz, TT
     - 72.2 mW, 23.8 mW of it in standard cells and 1.2 mW leakage; the
       SRAMs 48.4 mW, an estimate
   * - static IR drop inside the block, fed at its M7 pins
     - 1.01% on ``VDD`` and 1.06% on ``VSS``, of the 2% limit

Clocks
~~~~~~

Both trees are built as in the two-lane block. The tree builder put the
``clk`` root at the centre of the sinks, 100 um from the pin, so ``clk``
also enters through a BUFx6f at its pin (``clk_port_buffer``), as ``pclk``
does.

.. list-table:: Clock insertion from the clock pin in ps, 8K60 derivative
   :header-rows: 1

   * - clock, corner
     - registers: least to most, mean (late)
     - port registers: mean, worst offset (5% window)
     - reference arrival, early to late
     - Liberty clock-tree path: shortest minimum to longest maximum
   * - ``clk``, SS
     - 237.0 to 287.9, 258.0
     - 263.5, +14.8 (37.0)
     - 219.1 to 256.8
     - 203.9 to 301.4
   * - ``clk``, FF
     - 139.5 to 168.3, 154.6
     - 155.4, -7.1 (37.0)
     - 132.2 to 154.2
     - 125.4 to 185.7
   * - ``pclk``, SS
     - 90.7 to 93.1, 91.7
     - 91.7, +0.8 (250.0)
     - 77.9 to 91.7
     - 75.6 to 115.1
   * - ``pclk``, FF
     - 54.1 to 56.2, 55.1
     - 55.2, +0.8 (250.0)
     - 47.3 to 55.1
     - 46.2 to 65.2

At SS and at FF every ``clk`` sink, the 8 SRAM clock pins included, is
within 40 ps of the registers' mean. The sign-off measured 47.0 ps of skew
and the port registers within 19.1 ps of their mean (37.0 ps allowed).

Timing at the chip
~~~~~~~~~~~~~~~~~~

The chip times the derivative with its Liberty views by the rules of the
two-lane block (section Timing at the chip), with the reference arrivals of
the table above. Inside the block ``rst_n`` takes 62.7 ps of its 740.7 ps
at SS. Every class of port paths reads within 0.34 ps of flat timing at SS
and 0.17 ps at FF.

.. list-table:: Worst slack in ps, Liberty against flat timing, 8K60 derivative
   :header-rows: 1

   * - paths
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - stream inputs
     - 36.08 / 36.03
     - 45.11 / 45.23
     - 190.06 / 190.08
     - 17.55 / 17.57
   * - prior-plane inputs
     - 197.53 / 197.55
     - 46.94 / 47.01
     - 304.79 / 304.83
     - 19.48 / 19.52
   * - stream outputs
     - 66.83 / 67.01
     - 99.59 / 99.93
     - 195.00 / 194.83
     - 49.20 / 49.28
   * - APB inputs
     - 1748.15 / 1748.12
     - 42.54 / 42.62
     - 2028.94 / 2028.97
     - 15.18 / 15.20
   * - APB outputs
     - 2141.56 / 2141.79
     - 125.23 / 125.27
     - 2247.84 / 2247.74
     - 62.88 / 62.90
   * - scan outputs
     - 115.03 / 115.18
     - 86.31 / 86.41
     - 231.66 / 231.68
     - 37.51 / 37.43

.. list-table:: Block timing of the 8K60 derivative
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, functional, at 740.7 ps
     - +31.3 ps
   * - hold at FF, functional and shift
     - +10.2 ps
   * - setup at SS, shift at 100 MHz
     - +6.26 ns

Resets and scan
~~~~~~~~~~~~~~~

The resets are the two-lane block's. The minimum of 20 ns is 4 ``pclk``
cycles and 27 ``clk`` cycles at 1.35 GHz. The four-state simulation of the
record run's netlist left no control output unknown in the 549 ``clk``
cycles after the release, and none of 12 register reads returned an
unknown ``prdata`` or ``pslverr``.

The derivative keeps the 8 chains, ports and shift rules of the two-lane
block, with about half the flops on each ``clk`` chain:

.. list-table:: Scan chains of the 8K60 derivative
   :header-rows: 1

   * - chains
     - clock
     - flip-flops each
   * - 0, 1, 3, 5
     - ``clk``
     - 1,952
   * - 2, 4, 6
     - ``clk``
     - 1,953
   * - 7
     - ``pclk``
     - 278

A full load takes 1,953 shift cycles, 19.5 us at 100 MHz. The shift
simulation of the record run's netlist passed every chain with no mismatch
and no unknown bit.

Keep-outs, physical verification and estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The abstract blocks M1 to M7 over the whole die but the pins, as in the
two-lane block. The accumulator, scatter and fusion units are held in a
region 8 um above the core's bottom edge and 4 um inside its east edge, and
in the record run their placed cells spanned 99.09 x 54.00 um from
(65.77, 9.18) um. Partial placement blockages of 30% cover the channels
beside the current and window SRAMs and reach 8 um into the band below.
The GDS holds 2 ``fakeram_256x128``, 2 ``fakeram7_64x256`` and 4
``fakeram_256x64`` as empty cells. DRC found no violation in the rules that
it judges, on 62 of the die's 306 windows, and left 30,763 markers in 14
rules that stock blocks break too. LVS traced no open among 60,243 nets,
no short, and every one of the 645 ports had its label on its pin. The
limits of the two-lane block's views, SRAM timing and power estimates
(sections Estimates and Known limits) hold for the derivative too.
