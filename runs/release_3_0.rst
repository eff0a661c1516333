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
