Release 3.0: the one-lane 8K60 derivative
=========================================

Release 3.0 adds ``woodpecker_tsr_8k60``, the same RTL with one stripe lane
as a macro of its own, in its own outline, at 740.7 ps (1.35 GHz) at SS.
The two-lane block stays as released in 2.0 and is built from the same
scripts with its own settings (``flow/designs/``).

Trial synthesis
---------------

Trial t0 synthesized the wrapper at 740.7 ps with the two-lane synthesis
settings: 47,418 cells. The clock-gating exception named the stream, APB
and crossing units without the wrapper's prefix (``u_tsr/``), so synthesis
put 187 clock gates on their port registers, held words and read data,
which the plan keeps on multiplexers (review row D4). Trial t1, with the
prefix, is the first synthesis of the plan: 48,565 cells, 13,957 of them
registers, 7,662.9 um2 of cells and 8,730.1 um2 of SRAMs. The same RTL with
two lanes at the same period gives 90,933 cells.

.. list-table:: Trial t1 by unit against the two-lane RTL at 740.7 ps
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

The plan's figure was about 47,000 placed cells. Synthesis alone gives
48,565, and the placed layout more (below). Nothing was padded or cut.

Trial t2 timed the trial's RTL placed in the derivative's final floorplan
(commit ``9ded686``, ``make place`` with ``PLACE_REPAIR_MARGIN`` left
empty, so without the setup repair of run p2) at SS, with wires estimated
from the placement and ideal clocks, in the project's endpoint table
(``flow/endpoints.tcl``). It was made after the record run, to give the
failing endpoints by class that run p2's repair then closed. Every failing
endpoint lies inside one unit, and nine in ten in the matcher:

.. list-table:: Trial t2, the derivative placed at 740.7 ps: 269 failing endpoints, worst -62.6 ps, total -3.97 ns
   :header-rows: 1

   * - unit
     - class
     - endpoints
     - worst
     - worst stage
   * - matcher
     - within the unit
     - 246
     - -62.6 ps
     - SAD totals (27), interpolated samples (45), SAD sums and vertical
       blends (22), absolute differences (152)
   * - fusion
     - within the unit
     - 21
     - -16.9 ps
     - divisor and dividend of the blend, the bilinear pairs
   * - scatter
     - within the unit
     - 2
     - -4.0 ps
     - current address, visit sample

The accumulate loop had 35.2 ps to spare, and no port, SRAM or crossing
path failed. The worst path runs from a SAD sum register through two
inverters that placement put in for a long wire into the total's adder.

Outline
-------

The outline comes from the SRAM column and the logic band (specification,
Release 3.0 8K60 derivative, Outline): the current pair's column of 94.6 um
over a 64 um band gives 588 rows, 158.760 um, and 62% utilization of
16,393 um2 gives 26,440 um2 of core, 166.590 um wide. With margins of 43
sites and 4 rows the die is 171.234 x 160.920 um, 27,555 um2, a goal of the
derivative's configuration from here on. ``flow/outline.tcl`` (rule
``band``) wrote ``flow/designs/woodpecker_tsr_8k60.outline.mk`` from t1.

Floorplan trials
----------------

Run p1 built the derivative with the two-lane block's floorplan settings:
soft blockages over the channels beside the current and window SRAMs and
the accumulate region filled to 58%. It met timing in the flow (+17.7 ps at
SS, hold +8.8 ps), and a sign-off run of the slack and electrical checks
alone passed at +19.8 ps and +6.4 ps hold. Global routing ended 42 tracks
over its adjusted capacity (61 after its first pass), at the current pair's
pin edge and at the mouth of its channel, where the matcher's cells sat
under the channel's buses. The band outside the region held about 77% of
its free rows (review row D2).

The trials that followed changed one cause at a time and were judged at the
end of global routing. Each built from synthesis to detailed routing, at 3
or 4 threads; the chosen settings, built again at 6 threads, gave the same
figures.

.. list-table:: Overflow at the end of global routing, in tracks
   :header-rows: 1

   * - change
     - settings
     - tracks
   * - two-lane settings (p1)
     - soft channels, region 58%
     - 42
   * - region denser
     - soft channels, region 64%
     - 50
   * - channels open to cells at a reduced density (partial blockages,
       maximum density in percent, made soft after global placement)
     - 40 / 58%, 25 / 58%, 40 / 60%, 40 / 62%, 30 / 62%, 50 / 62%, 40 / 64%
     - 22, 25, 17, 9, 27, 23, 30
   * - the blockage reaches into the band below the channel
     - 8 um at 40, 30, 35, 20 and 50; 12 um at 30; 15 um at 40; 10 um at 25
       (all with the region at 62%)
     - 8, **1**, 5, 3, 23; 6; 10; 8
   * - a soft strip along the current SRAMs' pin edge
     - 5 um (40 / 62%), 3 um and 2 um (30 / 62%, 8 um mouth)
     - 12, 17, 11
   * - current channel widened from 26 um
     - 30 and 32 um (40 / 62%); 30 um (30 / 62%, 8 um mouth)
     - 9, 11, 6
   * - setup repaired on the placed wires (p2)
     - 30 / 62%, 8 um mouth, repair to 0 ps or 10 ps
     - 2, 6

Neighbouring settings differ by up to 20 tracks, so the figures carry noise
of that order, and only the steps that held across several settings were
taken: cells in the channels at a reduced density, and the band below the
channels' mouths thinned as well. The strip and the wider channel did not
help. The remaining overflow lies in the gcells just inside the current
SRAM's pin edge, where 7 pin wires meet a horizontal capacity of 6, and at
the corner of the column.

Run p2 also repairs setup on the placed wires before the tree, because the
placed timing at SS read -78.5 ps (the matcher's interpolation adders,
unsized for the scan flops), against the plan's bound of 37 ps. With the
repair it reads -31.1 ps, with 0.9% less area, and global routing ends 2
tracks over.

First whole sign-off run (s1)
-----------------------------

Run s1 rebuilt commit ``9270418`` (settings of run p2) from synthesis and
ran ``make signoff DESIGN=woodpecker_tsr_8k60``, 42 minutes on this
machine. The sign-off command passed 30 checks and failed only ``record``,
since the derivative had no record yet. Setup at SS was +25.6 ps, hold at FF
+8.8 ps, standard cells 23.70 mW against the goal's 26.9 mW, utilization
68.77% against 70% and IR drop 1.15%. The scan shift run, the four-state
reset run, the spare, box and SLVT checks and the equivalence proof passed.
Two of the project's own checks failed:

::

    FAIL stream inputs hold: Liberty 40.87 ps, flat 44.46 ps
    FAIL prior inputs hold: Liberty 45.02 ps, flat 48.61 ps
    FAIL stream outputs setup: Liberty 86.04 ps, flat 89.71 ps
    FAIL scan outputs setup: Liberty 137.5 ps, flat 141.18 ps
    clk: budgets count from u_tsr/clk at 19.70 to 22.51 ps, the block's from 211.00 to 247.93 ps

    clk SS: sink u_tsr/u_lane0/u_win0/u_ram/clk is -67.7 ps from the mean
    FAIL clk: 1 sinks more than 40 ps from the mean arrival

Both came from where the tree builder put the root of the ``clk`` tree. In
the two-lane block its root buffer stands 2.8 um from the pin. In the
derivative it stood at the centre of the sinks, 100.5 um from the pin, at
the foot of the window SRAMs:

- The Liberty view lumps a port's wire into the pin and times it from an
  ideal ramp, so the 100 um wire reached the ``clk`` pin 20 ps late in the
  chip stand-in and every class timed against ``clk`` differed from flat
  timing by about 3.6 ps, over the 3 ps bound. The ``pclk`` port has had a
  buffer at its pin for the same reason since release 1.1.
- The first window SRAM's clock buffer looks for a tree net within 40 um
  whose arrival lands its clock pin at the mean of the registers that launch
  into it. Around the root only the tree's upper levels were within reach,
  the nearest leaf 49 um away, so its clock pin came 66.9 ps before that
  mean.

Commit ``14c0f9b`` buffers the ``clk`` port at its pin where the root stands
more than 20 um away, and lets an SRAM's clock buffer look within 80 um
where nothing within 40 um lands within 30 ps. The two-lane block takes
neither branch and rebuilds release 2.0's CTS, routed and final DEFs byte
for byte.

.. list-table:: Run s1 against the same layout with commit 14c0f9b
   :header-rows: 1

   * - figure
     - s1
     - with 14c0f9b
   * - Liberty against flat timing, worst class at SS
     - 3.68 ps
     - 0.37 ps
   * - ``u_win0`` clock pin from the launch mean
     - -66.9 ps
     - +1.0 ps
   * - ``clk`` sinks more than 40 ps from the mean at SS
     - 1
     - 0
   * - flow setup and hold after the closure stage
     - +20.2 ps, +9.5 ps
     - +28.1 ps, +10.4 ps
   * - global routing, end
     - 2 tracks
     - 3 tracks

The derivative's reset run ``status_core`` from random start 3 also failed
its reach check (no ``STATUS`` read at the first edge after the first
status arrived), so the derivative's landing test had left the reset runs
out. The bench now aims one ``STATUS`` read at that edge in six rounds
(testbench notes, Random start), and both designs pass every reset run from
random starts 1 to 8.

Record run
----------

The record run rebuilt commit ``71df7fd`` from synthesis in the derivative's
build folder and ran ``make signoff DESIGN=woodpecker_tsr_8k60
SIGNOFF_FLAGS=--record``, 46 minutes on this machine:

::

    SIGNOFF PASS woodpecker_tsr_8k60: 30 passed; not applicable: frozen, antenna, levels, record
    PASS  slack        36 of 36 items passed, 461 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared

The goals read 1.645 pixels a cycle (at least 1.475), 23.808 mW of
standard cells (at most 26.9), 68.712% utilization (at most 70) and
27,555 um2 of die. The project's own scripts passed on the same layout:
the views and their read-backs (every port class within 0.34 ps of flat
timing at SS and 0.17 ps at FF), the scan shift through all 8 chains, the
four-state reset run, the spare check (29 islands, worst point 29.48 um
from one, 8 tie pairs spelling 0x13), the box report, the SLVT share
(18.33%), the clock report at SS and FF, and the equivalence proof in two
steps. Global routing ended 3 tracks over its adjusted capacity (7 after
its first routing), on three gcell edges at the current SRAMs' pin edge
(``runs/congestion_8k60.png``), and the detailed router ended clean.

The two-lane block gave release 2.0's synthesized netlist, routed DEF,
final DEF and final netlist byte for byte (``75b74951...``,
``7be315b8...``, ``f252915b...`` and ``36dbfcda...``), built with ``make
close`` from commit ``14c0f9b`` in a folder of its own and again by the
landing test in a clean checkout of commit ``727f5bb``, so its sign-off was
not run again. That landing test passed in 21 minutes 54 seconds, the
two-lane block's part in 1,309 s and the derivative's in 901 s, and its
derivative layout was the record run's, byte for byte.

Against release 1.3
-------------------

Release 1.3 is the two-lane block at the same clock. Its figures come from
its record run (run record of release 1.3) and the derivative's from its
record run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3, two lanes
     - per lane
     - release 3.0, one lane
   * - synthesized cells
     - 93,732
     - 46,866
     - 48,557
   * - placed cells
     - 105,233
     - 52,617
     - 56,583
   * - standard-cell power on the workload
     - 44.38 mW
     - 22.19 mW
     - 23.81 mW
   * - power on the workload, SRAMs included
     - 141.2 mW
     - 70.6 mW
     - 72.2 mW
   * - die area
     - 54,261 um2
     - 27,131 um2
     - 27,555 um2
   * - utilization at the finish
     - 66.8%
     - 
     - 68.7%
   * - setup at SS, 740.7 ps
     - +15.1 ps
     - 
     - +31.3 ps
   * - hold at FF
     - +8.4 ps
     - 
     - +10.2 ps
   * - accumulator, scatter and fusion box
     - 102.1 x 58.9 um
     - 
     - 99.09 x 54.00 um
   * - SLVT share
     - 18.8%
     - 
     - 18.33%
   * - static IR drop
     - 1.18%
     - 
     - 1.06%
   * - throughput
     - 3.264
     - 1.632
     - 1.645
   * - global routing at the end
     - 102 tracks
     - 
     - 3 tracks

The shared units (APB, crossings, reset, scheduler, statistics, global
vector) and most of the stream unit do not halve, so the derivative has
3.6% more synthesized cells than half of release 1.3 and 7.3% more
standard-cell power. Its die is 1.6% more than half, from the current
SRAMs' column, which sets the height. The derivative retires slightly more
per lane, since one stripe has no seam and its steps are 546 cycles
against 550.

Release run
-----------

Release 3.0 is commit ``727f5bb``, tagged ``release-3.0``. The release run
took a clean checkout of it, with an empty build folder, and ran
``make signoff DESIGN=woodpecker_tsr_8k60 SIGNOFF_FLAGS=--release``, 46
minutes on this machine:

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS woodpecker_tsr_8k60: 31 passed; not applicable: frozen, antenna, levels

The views and their read-backs, the scan shift through all 8 chains, the
four-state reset run, the spare, box, SLVT and clock checks and the
equivalence proof passed on it too. It rebuilt the record run's files byte
for byte:

.. list-table::
   :header-rows: 1

   * - file in ``build/woodpecker_tsr_8k60``
     - sha256, record run and release run alike
   * - ``synth/woodpecker_tsr_8k60.v``
     - ``1c376261f66ecdf5116c4b3c16920f14fe04bbb9798d1665a27a58128f06eb79``
   * - ``flow/results/5_route.def``
     - ``be4e910f11d9a54d4f205ba5be8e86365c3dc56fd94ed4c0e71aecb802ce0c67``
   * - ``close/results/6_final.def``
     - ``2e2c30114c4efb7f666c37b8657b5d4184116a6c899d52bd6993b4dca77c3c9d``
   * - ``close/results/6_final.v``
     - ``db7f3bfe938744235f9b16a41e852a12343cce54a43cfd8091d156121e2a2dbf``

The two GDS files have the same size and differ in 1,656 bytes, where the
writer keeps its times. They were not compared record by record.

What failed or went unchecked
-----------------------------

- Global routing ends 3 tracks over its adjusted capacity against the
  target of none, on three gcell edges at the current SRAMs' pin edge. The
  floorplan trials above cut it from 42 tracks, and the detailed router
  ends clean. It stays open in ``signoff/pending`` with the two-lane
  block's figure, which is 50 tracks at the end of global routing and not
  66 as release 2.0's record gave (that was the figure after the first
  routing).
- The ``pclk`` scan chain holds 278 flops against 1,952 or 1,953 on each
  ``clk`` chain, open in ``signoff/pending`` as for the two-lane block.
- The derivative places 56,583 cells against the plan's about 47,000. The
  shared units and the stream unit do not halve with the lanes.
- One mutant of the sign-off's one-lane draw survives,
  ``tsr_scatter_stream.sv:65``. It is listed in the testbench notes: the
  simulator cuts the index to eight bits, so the mutant reads the same
  sample as the design and no run can catch it.
- Bits 16, 18 and 20 to 25 of the rejection count are read by no run, and
  a ``STATS`` copy one or two ``pclk`` edges off ``STATUS`` is not caught
  (testbench notes, Known survivors).
- The testbench notes list the reset runs' open weaknesses. The aimed
  ``STATUS`` reads serve ``status_core`` alone, the reach of each access
  kind in core reset rests on the draw, and a late release of the core
  logic is caught at some seeds only.
- The bench runs took 36.5 s together in the record run, close to the
  40 s that the sign-off command asks for. On a loaded machine they took
  43 s.
- DRC ran on 62 of the die's 306 windows. The kit has no LVS deck and no
  antenna rules. The SRAMs have a typical view only, so slacks, power and
  IR drop through them are estimates.
- The two-lane block's sign-off was not run again, since its layout is
  release 2.0's byte for byte. Its landing test passed on the final
  commit.
