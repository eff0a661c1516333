Release 1.2: the STATS ECO on release 1.1's layout
==================================================

Release 1.2 adds ``STATS`` (the count of rejected priors of the last
finished frame) and ``ID.revision`` to the released layout of release 1.1 by
an ECO: no cell of release 1.1 moves or goes, and the pins, their order and
the outline stay. Release 1.2 is commit ``4ab1516``, tagged
``release-1.2``; its record run and its release run passed every check of
the sign-off command.

Base
----

``make route`` rebuilds release 1.1's routed database from ``rtl/`` with
``eco/rtl.patch`` taken back out (``eco/base_rtl.sh`` checks the result
against the hashes of release 1.1's RTL in ``eco/base_rtl.sha256``) and from
the layout scripts, which release 1.2 leaves as they were. The rebuilt
``5_route.def`` is byte for byte the one of the release 1.1 release run:

.. list-table::
   :header-rows: 1

   * - database
     - sha256 of ``5_route.def``
   * - release 1.1 release run (commit ``66d2fb9``)
     - ``ac6cc5c86f7bd02e1942fb8bff83609d792c54f699715b3d9b1e4069cf91b211``
   * - rebuilt from this commit's files
     - ``ac6cc5c86f7bd02e1942fb8bff83609d792c54f699715b3d9b1e4069cf91b211``

The synthesized netlist was byte-identical too. The rebuild took 3 minutes 13
seconds at 6 threads. Git history is not used.

Patch
-----

``eco/patch.sv`` writes the change on the nets of release 1.1's netlist,
which ``eco/patch_map.txt`` names. Synthesis maps it as the base was mapped,
and ``eco/make_patch.py`` turns the cells into ``eco/netlist.patch`` (cells,
their connections and the D pins taken over). ``make eco-patch-check``
fails when the committed patch differs from a fresh one, and the generator
stops on a new net without a driver (seen to fail when a flop was left out
by its cell parser).

The change of function:

- four rejection flags, one for each fusion cell, on each cell's stage-2
  clock gate, from the net that carries the rejection test and the decayed
  weight's registers;
- ``u_stats``: the registered flags, the frame end, the 26-bit count and the
  result;
- ``u_cdc``: ``rejected_hold``, ``rejected_taken`` and ``copy_rejected``, on
  the load enables of the status crossing's own registers;
- ``u_apb``: ``prdata[25:0]`` and ``error_q`` take new next values, in which
  the old ones stay as terms;
- ``ID.revision``: one tie-high and one tie-low cell for each bit, the one of
  0x12 connected.

The patch has 513 cells: 139 flops, 16 ties and 358 gates. The ECO stage adds
47 spare islands of 12 cells each (564 cells, 59.6 um2).

ECO stage
---------

``eco/eco.tcl`` runs in the stock flow's settings on a copy of the base. It
removes the fill, locks every base cell where it stands, makes the patch's
cells (each flop as its scan twin), starts each at the mean of the base
cells that it connects to and legalises it into free sites. The spares then
take free sites of their own. Each new flop takes the nearest leaf of its
clock's tree, the nearest net of the scan enable's buffer tree, and a place
in the chain of its clock just ahead of its nearest flop there
(``build/eco/reports/eco_registers.txt`` lists them). Only the nets whose
pins changed lose their wires and are routed again. Repair then works on the
extracted wires with every base cell held as it is, and fill is laid again.
The stage takes under a minute and the finish another half.

Chain lengths after the ECO: 3,618 to 3,677 flops on the seven ``clk`` chains
(87 new flops) and 278 on the ``pclk`` chain (52 new).

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
     - what followed
   * - e1
     - flags compare the divisor's next value with ``W``, no net of the
       rejection test being known
     - the flags missed setup by 25 to 46 ps (flow timing)
     - a random simulation of each cell's divisor fan-in against the
       rejection test found the nets that carry it; the flags read those
   * - e2
     - frame end from ``busy`` and its next value, straight into the count
       and the result
     - sign-off setup at SS -90.4 ps, 30 endpoints, from
       ``u_sched/step_start`` to ``u_stats/rejected[5]``; frozen failed only
       on an ``except`` entry that matched nothing
     - the RTL registers the frame end and the status holding register
       takes the next value of the result; the ``except`` entry was removed
   * - e3
     - registered frame end
     - sign-off ``slack`` passed 36 of 36 items and ``frozen`` 4 of 4;
       the netlist-against-netlist proof found ``frame_done_1`` different
       while the core was in reset
     - ``frame_done`` in the RTL is held low in reset
   * - e4
     - spares placed before the patch's cells were legalised
     - the count's carry chain missed by up to 37 ps (flow timing)
     - the patch's cells are legalised first, and the patch is mapped at
       600 ps with more effort
   * - e5
     - e4's fixes, and the flags' nets shown by the netlist-against-netlist
       proof to leave out ``W = 0``
     - sign-off on e4: ``slack`` 36 of 36, setup at SS +13.5 ps (target
       +14.8), hold at FF +8.2 ps, standard cells 44.37 mW (target 44.6),
       utilization 66.79% (target 67%), cells added 1,176, moved, removed and
       resized 0, nets routed again 1,250
     - the flags also take ``W > 0`` from ``weight_1``; the ECO's repair aims
       6 ps past zero on setup, since sign-off read 12.3 ps above the
       repair's own figure
   * - e6
     - spares placed after the patch's cells, then among them
     - ``spare-check`` failed at 41.85 um: the spare script took the locked
       base cells for free room, and the legaliser spread island 16 over
       20 um
     - the spares are placed first, on the base as it was loaded, and then
       locked with it
   * - e7
     - spares first, repair 6 ps past zero on setup
     - ``spare-check`` passes (worst point 29.27 um from an island); the
       repair's own setup figure +7.4 ps; the two-step equivalence proof
       passed on e5's netlist (RTL to synthesis 27 s, synthesis to the ECO's
       netlist 44 s)
     - the whole sign-off run below
   * - e8
     - whole sign-off run with ``--record``, ``files.synth`` release 1.2's
       RTL synthesized alone
     - every check passed but ``equiv``: 42 of 25,709 registers' next states
       undecided after 25 minutes, bits 7 to 20 of ``dividend`` in three of
       the four fusion cells
     - the same check with ``patience = 4``
   * - e9
     - ``equiv`` alone with ``patience = 4``
     - 2 registers undecided after 27 minutes (``dividend[13]`` and
       ``[14]`` of lane 1, cell 1)
     - ``files.synth`` becomes release 1.1's synthesized netlist with the
       netlist patch (``eco/patch_netlist.tcl``); the full resynthesis is
       left to the project's own proof
   * - e10
     - ``equiv`` alone against the patched netlist
     - passed, 6 of 6 items, in 70 s
     - the second whole run below

``runs/eco_cells.png`` marks the ECO's cells (red) and the spare islands
(blue) on the final layout (``make eco-map``). The patch's cells lie mostly
beside the APB and status crossing, with the flags at the four fusion cells.
The layout picture ``runs/placed.png`` (``make picture``) is now drawn
from release 1.2's final layout, without its wires, fill and decap cells.

Equivalence
-----------

The dividends of the fusion cells hold a 10 x 8 product and the rejection
test's compare. Release 1.2's RTL synthesized alone maps those gates
differently from release 1.1's synthesis, which the ECO keeps, and the
sign-off's ``equiv`` could not decide three of the four cells' dividends
within its limits (trials e8 and e9). Its ``files.synth`` is therefore the
netlist that the ECO applies: release 1.1's synthesized netlist with the
netlist patch, written by ``eco/patch_netlist.tcl`` into ``build/eco/synth``
ahead of the sign-off run. Against it ``equiv`` proves the layout's
netlist. The proof against release 1.2's RTL is the project's own, in two
steps (``make equivalence``): the RTL to its synthesis alone, and that
synthesis to the ECO's netlist. The sign-off's ``rtl`` check compares the
ECO's netlist with the RTL as well, with 646 of 79,531 points resting on
random runs. The gap stays open in ``signoff/pending`` as
``equiv_full_resynthesis``.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` ran on commit ``5c100e7`` with the
layout that the ECO stage had built from the same files. It took 65 minutes
and wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 66 s
   PASS  placement    4 of 4 items passed, 70 s
   PASS  grid         7 of 7 items passed, 84 s
   PASS  structure    7 of 7 items passed, 84 s
   PASS  design       14 of 14 items passed, 138 s
   PASS  equiv        6 of 6 items passed, 343 s
   PASS  frozen       4 of 4 items passed, 423 s
   PASS  crossings    8 of 8 items passed, 441 s
   PASS  lvs          7 of 7 items passed, 574 s
   PASS  bench        16 of 16 items passed, 991 s
   PASS  coverage     3 of 3 items passed, 991 s
   PASS  power        4 of 4 items passed, 1048 s
   PASS  electrical   13 of 13 items passed, 1161 s
   PASS  parasitics   3 of 3 items passed, 1162 s
   PASS  slack        36 of 36 items passed, 1170 s
   PASS  corners      11 of 11 items passed, 1170 s
   PASS  ir           2 of 2 items passed, 1371 s
   PASS  rtl          7 of 7 items passed, 1582 s
   PASS  routing      6 of 6 items passed, 1773 s
   PASS  macros       15 of 15 items passed, 1970 s
   PASS  exceptions   3 of 3 items passed, 2467 s
   PASS  constrained  19 of 19 items passed, 2468 s
   PASS  clocks       16 of 16 items passed, 2468 s
   PASS  sdc          21 of 21 items passed, 2468 s
   PASS  gatesim      24 of 24 items passed, 2632 s
   PASS  drc          3 of 3 items passed, 3543 s
   PASS  mutants      2 of 2 items passed, 3581 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS woodpecker_tsr: 30 passed; not applicable: antenna, levels, faults, record

The project's own scripts passed on the same netlist and layout: the
Liberty and LEF read-backs, the scan shift through all eight chains, the
four-state reset run, the spare check, the placement boxes (102.1 x 57.8 and
101.4 x 58.9 um), the SLVT share (18.78%), the clock report at SS and FF
and the two-step equivalence proof.

.. code-block:: text

   SCAN PASS 8 chains
   XRESET PASS 549 clk cycles after the release
   slvt_cells 19762 of 105233 (18.78%, limit 28.0%)
   clk SS: 25441 sinks with 16 SRAM clock pins, mean 295.2 ps, 0 more than 40 ps from it
   clk SS: 693 port registers, mean 295.6 ps, worst 15.0 ps from it at u_lane0/u_match/u_sad/group_integer[2]$_DFF_P_ (window 37.0 ps)
   CHECK PASS clock_report_FF

``make eco-cells`` sorts the cells that the final DEF has beyond the base,
fill aside, by kind, with the record run's workload power:

.. list-table:: Cells added by the ECO
   :header-rows: 1

   * - kind
     - cells
     - area (um2)
     - power (mW)
     - share of the standard cells' power
   * - function (139 flops, 358 gates)
     - 497
     - 85.1
     - 0.175
     - 0.39%
   * - revision ties
     - 16
     - 0.7
     - 0.000
     - 0.00%
   * - spares (47 islands)
     - 564
     - 59.6
     - 0.001
     - 0.00%
   * - hold buffers
     - 119
     - 7.1
     - 0.008
     - 0.02%
   * - repair buffers
     - 3
     - 0.2
     - 0.000
     - 0.00%
   * - total
     - 1,199
     - 152.7
     - 0.184
     - 0.41%

The sign-off's ``frozen`` check counts 1,191 cells added, 8 fewer than this
comparison of the DEFs. The eight are revision ties with nothing connected.
The patch places a tie-high and a tie-low cell for each bit of
``ID.revision`` and connects only the one of 0x12, so the tie-high cells of
bits 0, 2, 3, 5, 6 and 7 and the tie-low cells of bits 1 and 4
(``eco_revision_0_high`` and so on) have an open output. The netlist that
the check writes of the final layout lists them with no connection, as it
lists fill and taps, and they are the only added cells that it lists so.
The comparison of the DEFs counts every new cell but fill. The sign-off's
count of synthesized cells, 91,174, leaves out the same eight and the 16
SRAMs of the patched netlist's 91,198 cells. Both comparisons find no
base cell moved, removed or resized, and ``frozen`` counts 1,320 nets
routed again.

The standard cells rose by 0.264 mW, from 44.111 mW in release 1.1's
sign-off run to 44.376 mW. The cells that the ECO added take 0.184 mW of it
and the base cells 0.081 mW. We compared the per-instance power tables of
the two sign-off runs, their extracted TT parasitics, their workload
activity and their final netlists. The activity of the base is the same in
both: 86 of 426,594 entries differ, all of them scan inputs of flops that
now follow a new flop in their chain. The base cells' rise is the load
that the ECO hangs on base nets:

.. list-table:: Workload power of release 1.1's cells, release 1.1 to 1.2
   :header-rows: 1

   * - base cells
     - cells
     - change (mW)
     - cause
   * - clock-tree leaf buffers that now drive the patch's 139 flops (11 of
       ``clk``, 4 of the fusion cells' stage gates, 4 of ``pclk``)
     - 19
     - +0.044
     - the flops' clock pins and 40 fF more wire
   * - drivers of the nets that the patch taps, mostly the fusion cells'
       ``decayed_1`` and ``weight_1`` registers (71 of them, +0.011 mW)
     - 170
     - +0.009
     - the patch's input pins and 279 fF more wire
   * - cells whose pins are unchanged but whose nets gained capacitance
     - 18,985
     - +0.026
     - 0.46 pF in all, coupling to the ECO's new wires beside them
   * - flops with a new scan input, and drivers of nets whose loads moved
     - 257
     - +0.001
     -
   * - every other base cell
     - 84,603
     - +0.001
     -
   * - total
     - 104,034
     - +0.081
     -

The third row's nets keep their wires. Of 300 of them drawn at random, 297
have the same routing in the base's and the final DEF. Their drivers' rise
in switching power, 0.0168 mW, is half C V squared f of the added
capacitance at 0.7 V and each net's own toggle rate to within 0.1%. The
other 0.009 mW of that row is internal power, through the slower slews.

.. list-table:: Release 1.1 (record run of ``2388465``) and release 1.2 (record run of ``5c100e7``)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
     - release 1.2 target
   * - setup at SS, functional (WNS / TNS)
     - +18.0 ps / 0
     - +15.1 ps / 0
     - at least +14.8 ps
   * - setup at SS, shift
     - +6.29 ns
     - +6.24 ns
     - met
   * - hold at FF, both modes
     - +8.4 ps
     - +8.4 ps
     - met
   * - power on the workload, TT
     - 140.9 mW
     - 141.2 mW
     -
   * - standard cells, of it
     - 44.1 mW
     - 44.38 mW, 0.184 mW of it in the ECO's cells
     - at most 44.6 mW
   * - clock group (tree and gates)
     - 10.7 mW
     - 10.78 mW
     -
   * - sequential group
     - 19.4 mW
     - 19.55 mW
     -
   * - combinational group
     - 14.0 mW
     - 14.05 mW
     -
   * - SRAMs (estimate)
     - 96.8 mW
     - 96.84 mW
     -
   * - standard-cell area
     - 17,415.3 um2
     - 17,568.0 um2 (+85.1 function, +59.6 spares, +8.0 ties and buffers)
     -
   * - utilization at the finish
     - 66.5%
     - 66.80%
     - at most 67%
   * - placed cells, taps aside
     - 104,034
     - 105,233
     -
   * - hold buffers
     - 6,143
     - 6,143 and 119 from the ECO
     -
   * - clock-tree buffers
     - 1,384
     - 1,384 (none added)
     -
   * - clock skew (sign-off)
     - 40.0 ps
     - 40.2 ps
     -
   * - ``clk`` sinks more than 40 ps from the mean, SS
     - none
     - none (25,441 sinks)
     - none
   * - port registers from their mean (sign-off)
     - 15.3 ps of 37.0 ps
     - 15.2 ps of 37.0 ps
     - within 37.0 ps
   * - Liberty against flat timing, every port class
     - within 0.86 ps
     - within 0.57 ps
     - within 3 ps
   * - static IR drop
     - 1.18%
     - 1.18%
     - at most 2%
   * - global-route overflow
     - 102 (120) tracks at the end (first pass)
     - release 1.1's routes kept; the ECO's incremental routing of 801 nets left 7 tracks, then 1 track on 1 edge
     -
   * - DRC, router violations, LVS
     - 0, 0, clean
     - 0, 0, clean
     - clean

Release run
-----------

Release 1.2 is commit ``4ab1516``, tagged ``release-1.2``. A clean checkout
of it, beside the lock and with an empty build folder, was rebuilt with
``make signoff SIGNOFF_FLAGS=--release`` in 76 minutes. The sign-off command
gave SIGNOFF PASS in ``func`` and ``shift`` with 31 checks passed, the lock,
``frozen`` and the record of ``runs/signoff.csv`` among them (antenna,
levels and faults not applicable). The views and their read-backs, the
netlist simulations, the final checks and the two-step equivalence proof
passed on it. The rebuilt files are byte-identical to the record run's, so
every figure above holds for the release:

.. list-table::
   :header-rows: 1

   * - file
     - sha256, release run and record run
   * - ``build/flow/results/5_route.def`` (release 1.1's base)
     - ``ac6cc5c86f7bd02e1942fb8bff83609d792c54f699715b3d9b1e4069cf91b211``
   * - ``build/eco/results/6_final.def``
     - ``515c228e2b7a056c4ab83a19431033d091dfac2dd1f1b497f30c063f5c297869``
   * - ``build/eco/synth/woodpecker_tsr.v``
     - ``93fd31c927792bf101df42980f4e6d57a06e88ef8ca66c75807b81a4b94e7a9c``

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 360 s
   PASS  frozen       4 of 4 items passed, 406 s
   PASS  rtl          7 of 7 items passed, 1301 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS woodpecker_tsr: 31 passed; not applicable: antenna, levels, faults

A clean-clone run of the landing test (``.ci/run``, empty ``HOME``) passed
on the same commit in 20 minutes.
