Closure of the frozen RTL
=========================

The frozen layout (``freeze_signoff.rst``) signed off, but hold repair had
added about 38,000 buffers: 97,877 synthesized cells became 144,283 placed,
and utilization rose from the frozen 62% to 74%. Global routing also ended
with overflow. We rebuilt that layout from commit ``fc9f531`` and measured
where the buffers and the overflow sit before changing anything.

Where the hold buffers were
---------------------------

``checks/hold_buffers.tcl`` follows every ``hold*`` cell of the routed layout
to the pins that its chain ends on and back to the register or port that
launches into it, and reads the clock arrivals at FF from the extracted
parasitics. The rebuilt frozen layout had 39,473 of them:

.. list-table::
   :header-rows: 1

   * - endpoint class
     - chains
     - endpoints
     - buffers
     - mean skew at FF
     - largest skew
     - buffers by launch and capture group
   * - scan input
     - 17,697
     - 17,753
     - 24,482
     - 0.2 ps
     - 36.2 ps
     - 11,561 gate to another gate, 6,675 free to free, 2,770 within one gate
   * - functional data pin
     - 6,162
     - 11,135
     - 11,994
     - 2.9 ps
     - 35.8 ps
     - 9,500 gate to another gate, 1,281 free to free
   * - SRAM input
     - 1,115
     - 1,711
     - 2,448
     - 11.1 ps
     - 25.1 ps
     - 1,520 from free registers
   * - port register
     - 291
     - 296
     - 497
     - 0
     - 0
     - all from input ports
   * - clock-gate enable
     - 3
     - 6
     - 12
     - -20.2 ps
     - -14.8 ps
     - free to free

The skew that the chains make up for is small on average. Nearly every scan
link, one flop's output straight into the next one's scan input, was padded
although its two flops are clocked within a few ps of each other. Such a link
has about 17 ps of hold slack at FF (34.5 ps clock to output, 9 ps hold time,
8 ps uncertainty) when both flops share a leaf net, and less where their clock
paths part higher in the tree, since 5% OCV then acts on the part that is not
shared. The 20 ps margin was larger than that, so every link was padded. The
same holds for the register-to-register transfers between clock-gate
groups. The table pointed at the margin and at the scan order, more than at
the tree's balance.

Hold margins from correlation
-----------------------------

``checks/hold_correlation.tcl`` times hold at FF at every endpoint of the
rebuilt frozen layout twice, from the flow's global-route estimate and from
the sign-off's FF extraction (``signoff run --only parasitics,slack,clocks``).
A second pass compares the flow's own extraction with the sign-off's. Only
endpoints within 40 ps of their limit count:

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - estimate less extraction, 90th percentile
     - same, largest
     - flow's extraction less sign-off's, largest
   * - scan input
     - 26,703
     - 2.4 ps
     - 24.7 ps
     - 5.6 ps
   * - other registers
     - 11,265
     - 3.2 ps
     - 23.6 ps
     - 5.4 ps
   * - SRAM input
     - 1,069
     - 8.6 ps
     - 23.0 ps
     - 6.3 ps

The estimate's largest errors sit in the accumulator, under the congestion,
where routed clock wires run longer than estimated. A margin that covered
them before routing would pad most endpoints for an error that few have.
The flow therefore repairs hold after the tree and after global routing to
10 ps (16 ps at SRAM inputs), and once more after detailed routing, on its own
extraction, to 7 ps. The specification's timing budget gives the derivation.

Runs
----

Each run was judged at the tree and at global routing, and routed only when
both looked sound. The layouts are the flow's own figures (WNS and hold from
its final report on its extraction); the last row is the release run's.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - hold buffers
     - placed cells
     - utilization
     - tree skew
     - overflow at the end of global routing
     - WNS / TNS at SS
     - hold at FF
   * - frozen, rebuilt
     - none
     - 39,473
     - 144,283
     - 74%
     - 91.3 ps
     - 3,200 tracks after repair (671 at the first pass)
     - +6.1 ps / 0
     - +8.7 ps
   * - exp1
     - scan order by arrival bins, SRAM feed by arrival, tree skew bound, delay
       cells freed for every step
     - 22,735 at the tree, repair stopped at its cap
     - not routed
     -
     - 72.8 ps
     -
     -
     -
   * - exp2
     - scan order by tree walk, margins 10 and 7 ps, routed repair
     - 4,183 at the tree
     - not routed
     -
     - 80.5 ps
     - failed: 4,669 tracks
     -
     -
   * - exp3
     - delay cells for hold repair only
     - 9,127
     - 114,878
     - 69%
     - 89.9 ps
     - 484 tracks
     - +13.2 ps / 0
     - +10.0 ps
   * - exp4
     - regions 24 um apart, pins at five tracks
     - 9,762
     - 115,804
     - 69%
     - 83.1 ps
     - 470 tracks
     - +5.2 ps / 0
     - +9.6 ps
   * - exp5
     - regions at 48%, 26 um channel beside the current SRAMs, power
       recovery through the stock step
     - stopped at global routing
     -
     -
     -
     - 328 tracks
     -
     -
   * - exp6
     - regions lifted 8 um off the core's bottom edge, 110 um wide at 53%;
       SRAM buffers at the band top
     - stopped at the tree: chain 3 read 2,091 of 3,873 flops
     -
     -
     -
     -
     -
     -
   * - exp7
     - scan links traced through buffers, SRAM feeds in two rounds, power
       recovery in a hook
     - 9,000
     - 115,497
     - 69.3%
     - 57.0 ps
     - 123 tracks (141 at the first pass)
     - +21.7 ps / 0
     - +9.0 ps
   * - exp8
     - soft blockage beside the current SRAMs, delay cells for the routing
       stages' hold repair, no recovery steps
     - 7,116
     - 112,905
     - 68.9%
     - 55.3 ps
     - 107 tracks (229 at the first pass)
     - +17.0 ps / 0
     - +9.2 ps

What each run showed:

* exp1: sorting each chain by clock arrival alone left links between leaves
  of different gates, where OCV on the unshared clock path still fails hold
  (a link into the accumulator's port registers missed by 18 ps). The freed
  delay cells also went into the tree itself, where one HB1xp67 drove a
  trunk with 72 ps of delay.
* exp2: with the chains in tree order and the margins derived above, hold
  repair after the tree fell from 22,735 buffers to 4,183. Global routing
  failed, because the placement stage had used HB1xp67 for port buffers,
  which the tree hook then buffered again: 409 buffers at the pins instead
  of 8. The delay cells are now freed for hold repair alone
  (``flow/hold_cells.tcl``).
* exp3: the first layout within the hold-buffer and cell bars; signed off
  with ``--only slack,clocks,electrical`` it passed, hold +8.3 ps at FF.
  Overflow sat in two columns along the inner edges of the accumulate
  regions and in the 8 um channel between them (congestion map
  ``congestion_exp3.png``).
* exp4 to exp8: one change set each against that overflow (see below).
* exp5: the stock power recovery step stops on its power report when two
  corners are loaded (STA-0103).
* exp6: the chain check that the review asked for (row L4 of the design
  review) stopped the flow. The placement's slew repair had put a buffer
  into a scan link, and the chain read after the tree ended there, so the
  rest of that chain would have kept its old order. The reorder now follows
  links through buffers.
* exp7: power recovery after global routing, run in a hook, found no move
  that paid, and the recovery round of the repair on extracted wires was
  taken back for too little gain. Both were dropped. The SRAM clock pins
  ended within -3 and +20 ps of their launch means (the first round alone
  left one at +42 ps).
* exp8: global routing's hold repair had used BUFx2 and BUFx4 (3,800 of the
  9,000 hold cells), since the stock step bars the delay cells again after
  the hooks. The routing stages now get a barred-cell list of their own.
  Passed as a make target variable, it first reached every stage before
  routing too, where the placement's slew repair took HB1xp67 again and
  broke a scan link out of the reorder's reach; the variable is now private
  to the routing stage.

Congestion
----------

The frozen layout's overflow (``congestion_frozen.png``) sat in the south
centre, x 140 to 180 um and y 0 to 40 um (631 of the 671 tracks at the first
pass), on horizontal edges (587). The nets there are the prior and fused
buses from their port registers, the stream unit's logic and lane 1's
accumulator clock nets. In the map the overflow follows the inner edges of
the two accumulate regions and the 8 um between them: the regions' cells
crowd against their fences next to the stream unit. The SRAM channels show
a little at the mouth of the current SRAMs' channel. The change sets were:

1. exp4: the regions 24 um apart, and the stream pins at five tracks instead
   of three (130 um instead of 78), so that the port registers spread. The
   centre channel cleared, and the overflow moved to the regions' new inner
   edges and to the current SRAMs' channel.
2. exp5: the regions filled to 48% instead of 60% (107 um wide), and the
   channel beside the current SRAMs widened from 18 to 26 um. The SRAM
   channel cleared; the columns at the regions' inner edges stayed, now
   only in the lowest 20 um, where the port registers stand.
3. exp6 and exp7: the regions lifted 8 um off the core's bottom edge, so that
   the rows of port registers run beneath them, and made as wide as the box
   allows (110 um at 53%). The centre cleared. 123 tracks stayed, at the
   current SRAMs' pin edge, on vertical edges, in the matcher's nets.
4. exp8: a soft placement blockage in the channel beside the current SRAMs.
   Global placement then put the matcher's cells below the window SRAMs,
   and the overflow moved there: 229 tracks at the first pass, 107 at the
   end (congestion map ``congestion_1_0.png``).

Four change sets took the overflow at the end of global routing from 3,200
tracks (671 at the first pass) to 107, and none took it to zero. What is
left sits where the matcher's 256-bit buses from the current SRAMs and its
own dense logic meet below the SRAM row. The detailed router ends without a
violation. The open item stands in ``signoff/pending``.

The maps are drawn by ``flow/congestion_map.py`` from each run's
``congestion.rpt`` (``make congestion-map`` for the current layout).

The closure run
---------------

We rebuilt the layout of commit ``49d54ca`` from a clean checkout with an
empty build folder and ran ``make signoff SIGNOFF_FLAGS=--record``: the flow
to the GDS, the hand-off views with their read-backs, the whole sign-off
command in both modes, the scan shift and four-state reset runs, the final
checks and the equivalence proof. It took 62 minutes, and every step passed.
The layout equals run exp8's.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_px_per_cycle=3.264 synth_cells=97861 die_area_um2=54261 core_area_um2=52795 cell_area_um2=18675 wire_length_um=1.1377e+06 power_mw=153.74 period_ns=0.7407 setup_slack_ns=0.022402 hold_slack_ns=0.009032 timed_endpoints=1.1411e+05 exceptions=17 excepted_endpoints=394 max_delays_ns=15.741
   SIGNOFF PASS woodpecker_tsr: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The lock check had nothing to compare in that clone, which lay outside the
project's workspace; the release run compares it.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen layout (freeze_signoff.rst)
     - closure run
   * - hold buffers
     - 38,310 (39,473 rebuilt)
     - 7,116
   * - placed standard cells, taps aside
     - 144,283
     - 112,905
   * - utilization at the finish, cells and SRAMs over the core
     - 74.1%
     - 68.9%
   * - setup at SS, functional
     - +9.0 ps
     - +22.4 ps, ``u_fuse/g_cell[0].u_divider/divisor_d[0]`` to
       ``u_fuse/g_slot[2].g_quarter[3].cells[0]`` of lane 1
   * - hold at FF, both modes
     - +7.8 ps
     - +9.0 ps, a scan input of the accumulator
       (``g_entry[13].weight[8]`` to ``g_entry[15].weight[8]``)
   * - accumulate loop, worst setup at SS (sign-off's SS extraction)
     -
     - +73.6 ps, lane 0 ``g_port[2].value[4]`` through the bypass choice and
       the adder to ``g_port[2].base_sum[17]``, 629 ps from clock pin to D; its
       registers' clocks within 28.7 ps of the mean
   * - clock skew (sign-off), registers' spread at SS (clock report)
     - 82.5 ps
     - 52.4 ps; 319.7 to 373.1 ps, mean 339.9 ps
   * - sinks more than 40 ps from the mean at SS
     - 2,572 (placement estimate of the rebuilt layout)
     - 3, all SRAM clock pins (-44.4, -59.3 and -67.0 ps); none at FF
   * - port registers against their mean, SS
     - 17.1 ps of 37.0 ps
     - 13.2 ps (sign-off), 6.8 ps (clock report)
   * - clock slew at TT
     - 57.2 ps of 60 ps
     - 40.0 ps
   * - global-route overflow at the end
     - 3,200 tracks
     - 107 tracks
   * - power on the workload, TT
     - 156.8 mW
     - 153.7 mW (2.4 mW leakage, 14.4 mW clock)
   * - static IR drop
     - 1.15%
     - 1.21% on VDD, 1.17% on VSS
   * - SLVT cells
     - 15.0%
     - 14.4%
   * - mutants caught
     - 27 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - line and branch coverage
     - 99.4%, 98.2%
     - 99.6%, 98.9%

The accumulate loop's worst path, timed on the sign-off's SS extraction with
the functional constraints, has 73.6 ps of slack; the closure run's worst
setup path lies in lane 1's fusion divider. Three SRAM clock pins arrive 44
to 67 ps before the registers' mean at SS once extracted. Their feeds were
chosen on the placement estimate, which reads the long wire up the channel
to the clock pin slower than extraction does; at FF every sink is within
40 ps. Hold and setup at their inputs pass.

Left open (``signoff/pending``): utilization 68.9% against the closure's
67%, global-route overflow of 107 tracks, and the pclk chain's length.
Not run: the release bars (``--release``), which the release run applies.
