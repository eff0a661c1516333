Release 1.3: STATUS in core reset, a metal-only change on release 1.2
=====================================================================

Release 1.3 lets software read ``STATUS`` while the core is in reset and
sets ``ID.revision`` to 0x13. It is made on release 1.2's final layout by
connections alone: four spare cells of island 12 and one tie of the
revision field are taken into use, and no cell is added, removed, moved or
resized, fill included. The record run of commit ``0860fd8`` gave SIGNOFF
PASS with 31 checks passed, ``frozen`` on ``base_layers`` among them.
Release 1.3 is commit ``739d90c``, tagged ``release-1.3``. Its release
run from a clean checkout passed every check of the sign-off command under
the release bars and rebuilt the record run's layout byte for byte.

Start
-----

The layout stages rebuild release 1.1's routed database from ``rtl/`` with
``eco/rtl_1_3.patch`` and ``eco/rtl.patch`` taken back out, the ECO stage
rebuilds release 1.2 on it, and the metal stage stops unless release 1.2's
final DEF is the release run's byte for byte (``eco/eco_final.sha256``):

.. list-table::
   :header-rows: 1

   * - database
     - sha256 of ``6_final.def``
   * - release 1.2 release run (commit ``4ab1516``)
     - ``515c228e2b7a056c4ab83a19431033d091dfac2dd1f1b497f30c063f5c297869``
   * - rebuilt from this commit's files
     - ``515c228e2b7a056c4ab83a19431033d091dfac2dd1f1b497f30c063f5c297869``
   * - release 1.3 final layout
     - ``487f689f4066a52b80f3037baad38869d998d0e9dbdb62cc6b6ea6388ef520d3``

Releases 1.0, 1.1 and 1.2 build from their own commits (tags
``release-1.0``, ``release-1.1``, ``release-1.2``).

Patch
-----

The RTL change is in ``u_apb`` alone. A ``STATUS`` read no longer counts
``core_up`` as a fault, and ``STATUS`` masks its copies with
``copy_ready && core_up``, because ``copy_ready`` falls one ``pclk`` edge
after ``core_up`` and a read at that edge would otherwise show
``core_ready``. ``eco/metal.patch`` writes the change by hand on release
1.2's nets:

.. list-table::
   :header-rows: 1

   * - spare
     - island
     - inputs
     - output, load
   * - ``spare_12_nand0`` NAND2x1
     - 12
     - ``eco_0161`` (read access, ``paddr[9:6]`` = 0), ``eco_0164``
       (``paddr[11:10]`` = 0)
     - ``metal_status_upper_n``
   * - ``spare_12_nand1`` NAND2x1
     - 12
     - ``eco_0165`` (``paddr[3:2]`` = 0), ``eco_0162`` (``paddr[5]``
       inverted)
     - ``metal_status_lower_n``
   * - ``spare_12_nor0`` NOR2x1
     - 12
     - the two above
     - ``metal_status_word``
   * - ``spare_12_ao0`` AO21x1
     - 12
     - ``metal_status_word`` and ``paddr[4]`` (its input buffer's net
       ``net449``), OR ``eco_0215``
     - ``metal_error_hold_n``, into ``eco_0573``, whose output is
       ``error_q``'s next state

``ID.revision`` bit 0 moves from ``eco_revision_0_low`` to
``eco_revision_0_high``. In all, 16 pins change nets and 12 nets are
touched. The RTL's new ``STATUS`` mask needs no connection: the netlist's
read data path keeps release 1.2's own fault term, which zeroes a
``STATUS`` read while ``core_up`` is low. The first patch also took
``spare_11_nor0`` and ``spare_11_inv0`` into use to mask ``STATUS`` with
``core_up`` as the RTL does. The review showed that this changed no next
state (design review, row E6), and it was taken out, which keeps island 11
whole. The two-step equivalence proof holds the patch against the RTL
(below).

Metal stage
-----------

``make metal`` loads release 1.2's final database, applies the patch,
lifts the wires of the nets that lost a pin (``eco_0215``,
``eco_revision_0`` and island 12's tie net), routes the 12 touched nets by incremental global and detailed routing with the new wiring held to
M2 to M4, and stops if any cell was added, removed, moved or changed
master. It repairs nothing. The detailed router ended with no violation,
and the incremental global route reported no overflow. The stage takes about
10 seconds at 6 threads and the report and GDS steps another 40.

Every new path is a ``pclk`` path (5 ns). Setup at SS and hold at FF are
those of release 1.2 to the tenth of a picosecond, since the worst paths
are ``clk`` paths that the change does not reach. Shift-mode setup at SS
fell from +6.24 to +6.13 ns. No spare was needed as a delay.

Layers
------

``make metal-layers`` compares release 1.2's and release 1.3's final DEFs
net by net, splitting each net's wiring into wire segments by layer and
vias by cut layer:

.. code-block:: text

   nets whose wiring changed: 12, special nets: 0
   layer      nets  removed    added
   V1           12       19       23
   M2           12       33       50
   V2           12       24       55
   M3           12       24       79
   V3            8       16       96
   M4            8       21       53
   V4            3       21        1
   M5            3       32        2
   V5            2       12        0
   M6            2       11        0
   V6            1       10        0
   M7            1        5        0
   layers changed: V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

A metal-only change of this layout therefore needs new masks for V1 to M7.
M1, V0, V7 and up, and every base layer are unchanged. Above M4 the change
is almost all removal. The router took ``eco_0162`` and ``net449`` up whole
and laid them again below M5, so they lose their old wiring on M5 to M7 and
M5 to M6. ``eco_0165`` gains one V4 via and two M5 segments where its new
branch joins its old M5 wire. The other nets keep their upper wiring, and
no net outside the patch moved. Holding the new wiring low does not spare
the upper masks, because removing a wire changes a mask as much as adding
one (design review, row E8). Keeping the old wiring of the nets that only
gained a pin and routing only the new branches was not tried.

Spare cells
-----------

Island 12 gave up four cells: both NAND2, one NOR2 and its AO21. The spare
check (``make spare-check``) takes the spares in use from
``eco/metal.patch``: each must have every pin on a net and no input on its
island's tie, and every other spare keeps its open output and tied inputs.
An island with cells in use still counts toward the 30 um reach, since its
other cells stay free. The check also gives the worst distance from an
island that keeps its full mix, which is the distance from a free NAND2 or
AO21 near island 12:

.. code-block:: text

   spares: 47 islands, 564 cells, 59.62 um2, 1 islands with cells in use
   coverage: 474840 samples, worst distance 29.27 um at (80.30, 108.54)
   full mix: worst distance 35.85 um at (58.32, 29.97) from an island with every spare free
   CHECK PASS spare_check

Without the list of spares in use the check fails on the same layout
(``spare_12_nor0/Y drives metal_status_word, not open`` and the like).
``make eco-map`` draws the spares in use in green in
``runs/eco_cells.png``.

Equivalence
-----------

``files.synth`` is now release 1.3's RTL synthesized alone. Built afresh,
synthesis gives the fusion cells' products and rejection compares another
structure than the base's, which the layout keeps, and the sign-off's
``equiv`` left their dividends undecided in release 1.2 (trials e8 and e9 of
runs/release_1_2.rst). Trial e11 synthesizes the RTL with the operator
choices that the base's synthesis writes: 460 of 503 operators were built
as the base built them. A check of each fusion cell's 21 dividend bits
against the base netlist left 13 bits undecided in three cells before and
none after. ``equiv`` then passed 6 of 6 items against release 1.2's layout
in 88 s and against release 1.3's in 92 s (``--only`` runs), so the open item
``equiv_full_resynthesis`` is closed. The choices netlist has 93,748 cells
and 20.6% SLVT cells against 91,263 and 16.7% for a plain build; it serves
only as the reference and stays within the size check's bound.

The project's own proof (``make equivalence``) passed both steps on the
final netlist: release 1.3's RTL against its synthesis (32 s) and that
against the metal stage's netlist (34 s).

Bench
-----

``tests/cases`` is unchanged. New runs ``status_core``, ``status_apb`` and
``status_both`` poll ``STATUS`` back to back through each reset and judge
every access by the reset state that its sampling edge saw
(tb/README.rst). The sign-off's mutant draw is that of release 1.2 and
reaches no line that release 1.3 changed, so the configuration lists five
faults on those lines (``tests/faults/``), which the sign-off plants one at
a time. The first run caught four of them. ``busy`` masked by
``copy_ready`` alone differs from the RTL only at the one ``pclk`` edge at
which ``copy_ready`` outlives ``core_up``, with the core reset while busy,
and the random polls had not met that edge in a busy round. Each such
round of ``status_core`` now reads ``STATUS`` at that edge, and the run
fails unless every one did. The record run caught all five.

Trials
------

Trials m1 to m4 ran with the first patch, which also used two spares of
island 11 and touched 17 nets.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
     - decision
   * - m1
     - every touched net's wires lifted; the router free on M2 to M7
     - 19 nets changed, two of them neighbours; new wiring on every layer
       from V1 to M7
     - lift only what must go
   * - m2
     - wires lifted only on the nets that lost a pin
     - 17 nets changed, no neighbour; the router still took every touched
       net up, with new wiring on M5 to M7
     - hold the new wiring low
   * - m3
     - m2 with the incremental global route on M2 to M4
     - 18 nets changed, one a neighbour; above M4 mostly removal; sign-off
       ``slack``, ``routing``, ``frozen``, ``equiv`` and ``crossings``
       passed (``--only``)
     - kept
   * - m4
     - m2 with the global-route capacity of M5 to M7 cut to 5%
     - as m2: the incremental route does not take the adjustment
     - dropped
   * - m5
     - m3 without the two spares of island 11 (design review, row E6)
     - 12 nets changed, none outside the patch; the equivalence proof
       passed; full-mix spare reach 35.85 um
     - kept, the record run below
   * - e11
     - ``files.synth`` built with the base's operator choices
     - ``equiv`` passed in 92 s
     - kept; ``equiv_full_resynthesis`` closed
   * - f1
     - five faults on the changed lines planted by the sign-off
       (``[[fault]]``)
     - four caught; ``busy`` unmasked at the one edge where ``copy_ready``
       outlives ``core_up`` passed the bench
     - ``status_core`` aims a read at that edge in every busy round; all
       five caught in the record run

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` ran on commit ``0860fd8`` with the
layout that the metal stage had built from the same files. It took 83
minutes, with the views, the netlist runs, the final checks and the
equivalence proof, and wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         2 of 2 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 82 s
   PASS  size         2 of 2 items passed, 85 s
   PASS  grid         7 of 7 items passed, 109 s
   PASS  structure    7 of 7 items passed, 112 s
   PASS  design       14 of 14 items passed, 148 s
   PASS  crossings    8 of 8 items passed, 306 s
   PASS  frozen       4 of 4 items passed, 373 s
   PASS  lvs          7 of 7 items passed, 534 s
   PASS  equiv        6 of 6 items passed, 618 s
   PASS  macros       15 of 15 items passed, 1423 s
   PASS  routing      6 of 6 items passed, 1617 s
   PASS  electrical   13 of 13 items passed, 1657 s
   PASS  parasitics   3 of 3 items passed, 1660 s
   PASS  slack        36 of 36 items passed, 1667 s
   PASS  corners      11 of 11 items passed, 1667 s
   PASS  power        4 of 4 items passed, 1896 s
   PASS  bench        16 of 16 items passed, 1980 s
   PASS  coverage     3 of 3 items passed, 1994 s
   PASS  ir           2 of 2 items passed, 2085 s
   PASS  rtl          7 of 7 items passed, 2167 s
   PASS  gatesim      24 of 24 items passed, 3152 s
   PASS  exceptions   3 of 3 items passed, 3244 s
   PASS  constrained  19 of 19 items passed, 3245 s
   PASS  clocks       16 of 16 items passed, 3245 s
   PASS  sdc          21 of 21 items passed, 3246 s
   PASS  drc          3 of 3 items passed, 3975 s
   PASS  mutants      2 of 2 items passed, 4033 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       5 of 5 items passed, 317 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS woodpecker_tsr: 31 passed; not applicable: antenna, levels, record

The project's own scripts passed on the same netlist and layout: the
Liberty and LEF read-backs (every port class within 0.56 ps of flat timing
at SS and 0.29 ps at FF), the scan shift through all eight chains, the
four-state reset run, the spare check, the placement boxes (102.1 x 57.8 and
101.4 x 58.9 um), the SLVT share (18.78%), the clock report at SS and FF and
the two-step equivalence proof.

.. code-block:: text

   SCAN PASS 8 chains
   XRESET PASS 549 clk cycles after the release
   slvt_cells 19762 of 105233 (18.78%, limit 28.0%)
   clk SS: 25441 sinks with 16 SRAM clock pins, mean 295.2 ps, 0 more than 40 ps from it
   clk SS: 693 port registers, mean 295.6 ps, worst 15.0 ps from it at u_lane0/u_match/u_sad/group_integer[2]$_DFF_P_ (window 37.0 ps)
   pclk SS: 76 port registers, mean 138.1 ps, worst 6.4 ps from it at u_apb/error_flags[0]$_DFF_P_ (window 250.0 ps)
   CHECK PASS clock_report_FF

``frozen`` gives ``cells_moved`` 0, ``cells_resized`` 0, ``cells_added`` 1,
``cells_removed`` 1 and ``nets_rerouted`` 12. No cell was added or removed:
the stage compares every instance before and after, and the start and final
DEFs list the same 225,895 components, fill included, at the same places.
The check counts a cell only while it has a connection, as the eight open
revision ties of release 1.2 showed (runs/release_1_2.rst). Bit 0's tie-high
cell ``eco_revision_0_high`` had an open output and now drives
``eco_revision_0``, so the check counts it as added, and its tie-low cell
``eco_revision_0_low`` is now open, so it counts it as removed.

Power by class, from ``make power-tables`` on the record run (it reconciles
with the sign-off's groups to 0.001 mW):

.. list-table:: Workload power at TT by class (mW)
   :header-rows: 1

   * - class
     - cells
     - total
     - share of the standard cells
   * - registers behind a clock gate
     - 22,323
     - 13.63
     - 30.7%
   * - free-running registers
     - 3,433
     - 5.92
     - 13.3%
   * - clock gates
     - 365
     - 1.29
     - 2.9%
   * - clock-tree buffers
     - 1,384
     - 9.49
     - 21.4%
   * - hold buffers
     - 7,126
     - 0.71
     - 1.6%
   * - repair buffers
     - 5,567
     - 2.59
     - 5.8%
   * - combinational logic
     - 65,035
     - 10.74
     - 24.2%
   * - standard cells
     - 105,233
     - 44.38
     - 100.0%
   * - SRAMs (estimate: typical Liberty and the specification's allowance)
     - 16
     - 96.84
     -
   * - block
     -
     - 141.21
     -

.. list-table:: Standard-cell power at TT by unit (mW)
   :header-rows: 1

   * - unit
     - lane 0
     - lane 1
   * - matcher ``u_match``
     - 6.85
     - 6.87
   * - fusion ``u_fuse``
     - 3.96
     - 3.93
   * - scatter ``u_scatter``
     - 1.02
     - 1.01
   * - lane control ``u_lane_ctrl``
     - 0.74
     - 0.76
   * - accumulator ``u_accum``
     - 0.68
     - 0.66
   * - the lane's own logic
     - 0.31
     - 0.31

Outside the lanes: the streams ``u_stream`` 3.35 mW, the crossing ``u_cdc``
0.35, the global vector ``u_gvec`` 0.26, ``u_stats`` 0.10, ``u_sched`` 0.06,
and 13.10 mW at the top level, most of it the clock tree and the buffers
that the layout added there. The spares in use add no measurable power: the
standard cells rose by 0.0004 mW from release 1.2's record run.

.. list-table:: Release 1.2 (record run of ``5c100e7``) and release 1.3 (record run of ``0860fd8``)
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
     - release 1.3 target
   * - setup at SS, functional (WNS / TNS)
     - +15.1 ps / 0
     - +15.1 ps / 0
     - at least +14.8 ps
   * - setup at SS, shift
     - +6.24 ns
     - +6.13 ns
     - met
   * - hold at FF, both modes
     - +8.4 ps
     - +8.4 ps
     - met
   * - power on the workload, TT
     - 141.2 mW
     - 141.2 mW
     -
   * - standard cells, of it
     - 44.376 mW
     - 44.376 mW
     - at most 44.6 mW
   * - clock group (tree and gates)
     - 10.78 mW
     - 10.78 mW
     -
   * - sequential group
     - 19.55 mW
     - 19.55 mW
     -
   * - combinational group
     - 14.05 mW
     - 14.05 mW
     -
   * - SRAMs (estimate)
     - 96.84 mW
     - 96.84 mW
     -
   * - standard-cell area
     - 17,568.0 um2
     - 17,568.0 um2
     - unchanged
   * - utilization at the finish
     - 66.80%
     - 66.80%
     - unchanged
   * - placed cells, taps aside
     - 105,233
     - 105,233
     - unchanged
   * - nets routed again
     - 1,320 (against release 1.1)
     - 12 (against release 1.2)
     -
   * - clock skew, sign-off
     - 40.2 ps
     - 40.2 ps
     - every ``clk`` sink within 40 ps of the mean
   * - port registers' clock
     - 15.2 of 37.0 ps
     - 15.2 of 37.0 ps
     - within 5% of the period
   * - Liberty against flat timing
     - within 0.57 ps
     - within 0.56 ps
     - within 3 ps
   * - IR drop
     - 1.18%
     - 1.18%
     - at most 2%
   * - coverage, lines and branches
     - 99.6%, 98.9%
     - 99.6%, 98.9%
     - 90%
   * - mutants
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20, and 5 of 5 planted faults
     - 85%, 70%

``synth_cells`` is 93,732 against 91,174, because ``files.synth`` is now the
RTL synthesized with the base's operator choices, not release 1.1's
synthesis with the netlist patch. The layout's cells are release 1.2's.

What was not run or stays open: the views' Liberty still reads the SRAMs at
their typical corner, as in every release; the spare check binds the reach
to any island, not to each function; no other open item changed
(``signoff/pending``).

Release run
-----------

A clean checkout of commit ``739d90c`` (tag ``release-1.3``), beside the
lock and with an empty build folder, ran ``make signoff
SIGNOFF_FLAGS=--release``. It rebuilt release 1.1's base, release 1.2's ECO
and the metal stage from the committed files, and took 87 minutes in all.
The sign-off command gave SIGNOFF PASS with 32 checks under the release
bars, the record compared (17 of 17 figures within bounds) and the lock
compared:

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         2 of 2 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 80 s
   PASS  size         2 of 2 items passed, 84 s
   PASS  grid         7 of 7 items passed, 101 s
   PASS  structure    7 of 7 items passed, 108 s
   PASS  design       14 of 14 items passed, 142 s
   PASS  crossings    8 of 8 items passed, 289 s
   PASS  frozen       4 of 4 items passed, 334 s
   PASS  equiv        6 of 6 items passed, 468 s
   PASS  lvs          7 of 7 items passed, 497 s
   PASS  electrical   13 of 13 items passed, 742 s
   PASS  parasitics   3 of 3 items passed, 745 s
   PASS  slack        36 of 36 items passed, 754 s
   PASS  corners      11 of 11 items passed, 755 s
   PASS  macros       15 of 15 items passed, 1484 s
   PASS  power        4 of 4 items passed, 1584 s
   PASS  bench        16 of 16 items passed, 1699 s
   PASS  coverage     3 of 3 items passed, 2032 s
   PASS  ir           2 of 2 items passed, 2135 s
   PASS  rtl          7 of 7 items passed, 2183 s
   PASS  exceptions   3 of 3 items passed, 2232 s
   PASS  constrained  19 of 19 items passed, 2232 s
   PASS  clocks       16 of 16 items passed, 2233 s
   PASS  sdc          21 of 21 items passed, 2234 s
   PASS  routing      6 of 6 items passed, 2554 s
   PASS  gatesim      24 of 24 items passed, 3305 s
   PASS  drc          3 of 3 items passed, 3801 s
   PASS  mutants      2 of 2 items passed, 3870 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       5 of 5 items passed, 309 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS woodpecker_tsr: 32 passed; not applicable: antenna, levels

The project's own scripts passed on the same netlist and layout: the
Liberty and LEF read-backs, the scan shift through all eight chains, the
four-state reset run, the spare check, the placement boxes, the SLVT share,
the clock report at SS and FF and the two-step equivalence proof. The
rebuilt files are byte for byte the record run's:

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - base ``5_route.def``
     - ``ac6cc5c86f7bd02e1942fb8bff83609d792c54f699715b3d9b1e4069cf91b211``
   * - release 1.2 ``6_final.def``
     - ``515c228e2b7a056c4ab83a19431033d091dfac2dd1f1b497f30c063f5c297869``
   * - release 1.3 ``6_final.def``
     - ``487f689f4066a52b80f3037baad38869d998d0e9dbdb62cc6b6ea6388ef520d3``
   * - release 1.3 ``6_final.v``
     - ``e92ef6368d36b89cbbbc729de2467302cbb04694f28e3c64596964e87701d0e5``
   * - ``files.synth``
     - ``d2337e4106c37b250644a1df97457ac37cfd97c28fe7d246532c3039fb163ed3``

The GDS has the same size as the record run's and differs in 1,928 bytes
from byte 16 on, where GDS library and cell headers hold the time they were
written. It was not compared record by record; the sign-off's ``drc`` and
``lvs`` passed on it.

A clean clone of the same commit passed ``.ci/run`` with an empty ``HOME``
and a minimal ``PATH`` in 21 minutes.
