Release 1.1: power and area recovery
====================================

Release 1.0 (commit ``69946d3``) signed off with 57.0 mW of standard-cell
power on the workload, 68.9% utilization at the finish and 107 tracks of
global-route overflow. ``power_area_1_0.rst`` shows where that power and area
sat. The largest item was 10,800 registers on the free clock, which drew
21.2 mW, against 6.4 mW for 16,554 registers behind clock gates. Most of
them were plain pipeline flops that loaded in every cycle, and 3,878 held
behind an enable through a multiplexer. The SRAM wrappers' hold registers
were 1,776 flops, some 650 um2 of the 18,911 um2 of standard cells. The
clock report also found three SRAM clock pins 44 to 67 ps early at SS.

The RTL, the outline, the constraints and every margin of release 1.0 stay.
The testbench is locked as released, and judged every change.

Trials
------

Each trial was built from RTL to GDS with the flow's own figures (WNS and
hold from its final report, on its extraction). Standard-cell power is the
sign-off's power check at TT on the workload, less the SRAMs, where one was
run. Placed cells leave the 8,129 taps aside.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - std-cell power
     - utilization
     - placed cells
     - hold buffers
     - tree skew
     - overflow at the end (first pass)
     - WNS / hold
   * - release 1.0
     - none
     - 57.0 mW
     - 68.9%
     - 112,905
     - 7,116
     - 55.3 ps
     - 107 (229)
     - +17.0 / +9.2 ps; sign-off +22.4 / +9.0 ps
   * - t1
     - synthesis turns enables of 8 bits or more into clock gates (450
       gates), test enables tied to ``scan_en``
     - 52.4 mW
     - 68.5%
     - 109,583
     - 5,831
     - 59.1 ps
     - 176 (234)
     - +8.0 / +9.8 ps; sign-off +12.5 / +9.2 ps
   * - t2
     - t1, estimates that foretell extraction
     -
     - 68.0%
     - 107,197
     - 4,895
     - 60.0 ps
     - 156 (183)
     - +4.3 / +9.0 ps
   * - t3
     - t2, RTL gates on the matcher, fusion and scatter pipelines
     -
     - 68.1%
     - 107,597
     - 6,053
     - 47.7 ps
     - 161 (209)
     - +3.9 / +9.1 ps
   * - t4
     - t3, inputs of one gate timed one by one
     - 43.9 mW
     - 67.9%
     - 106,771
     - 5,270
     - 48.6 ps
     - 209 (276)
     - +6.6 / +7.3 ps; sign-off +12.4 / +7.8 ps
   * - t5
     - t4, 12 um channel at the first window SRAM, soft blockages in the
       window channels
     -
     - 68.0%
     - 107,782
     - 5,013
     - 41.3 ps
     - 88 (108)
     - +3.6 / +7.1 ps
   * - t6
     - t5, 100 rounds of global routing instead of 30
     -
     - same as t5
     -
     -
     -
     - 88 (108)
     -
   * - t7
     - t5, setup repaired to 12 ps before routing
     -
     - 68.1%
     - 108,193
     - 4,897
     - 41.3 ps
     - 86 (98)
     - +29.4 / +7.3 ps
   * - t8
     - t7, accumulate regions at 58%
     -
     - 68.3%
     - 109,704
     - 7,397
     - 57.8 ps
     - 35 (47)
     - +19.1 / +8.4 ps
   * - t9
     - t7, SRAM wrappers without the read-data hold
     -
     - 66.2%
     - 102,800
     - 5,792
     - 61.4 ps
     - 96 (142)
     - +17.1 / +8.8 ps
   * - t10
     - t9, accumulate regions at 58%
     -
     - 66.0%
     - 101,817
     - 5,353
     - 42.7 ps
     - 48 (56)
     - +18.4 / +8.7 ps
   * - t11
     - t10, the soft blockage of the current SRAMs' channel 10 um lower
     -
     - 66.1%
     - 102,270
     - 5,293
     - 52.0 ps
     - 44 (75)
     - +15.3 / +9.4 ps
   * - t12
     - t10, synthesis leaves the stream and APB units and the crossings
       ungated, dead scan-enable buffers removed
     -
     - 66.3%
     - 103,766
     - 5,684
     - 39.5 ps
     - 71 (140)
     - +16.5 / +8.5 ps

   * - t13
     - t12, a buffer at the ``pclk`` pin
     -
     - 66.3%
     - 103,787
     - 5,693
     - 39.5 ps
     - 79 (135)
     - +19.0 / +7.8 ps
   * - t14
     - t13, each input's lone buffer moved back to its pin
     -
     - 66.2%
     - 103,390
     - 5,060
     - 36.6 ps
     - 92 (107)
     - +16.6 / +8.2 ps
   * - t16
     - t14, hold margins of 11 and 18 ps before routing
     -
     - 66.5%
     - 104,038
     - 6,143
     - 37.6 ps
     - 102 (120)
     - +15.1 / +9.7 ps

What each trial showed:

* t1: 450 gates from synthesis took 4.6 mW off the standard cells and 1,285
  hold buffers, but the sign-off's setup fell to +12.5 ps. The clock report
  still found three SRAM clock pins 42 to 45 ps early at SS.
* t2: the flow's estimates used the platform's plain wire values. The SRAM
  clock feeds, chosen on those estimates, came out 40 to 60 ps early once
  extracted, while the registers' mean moved by a few ps.
  With the kit's extraction rules behind every estimate, every ``clk`` sink
  of t2 ended within 40 ps of the mean at SS, and 940 hold buffers went.
* t3: the RTL gates (doc/spec.rst, RTL freeze) made gated branches that
  launch later than the free ones into them, and hold repair added 1,160
  buffers.
* t4: the layout tool timed the inputs of one gate on one net as switching
  together, the sign-off timer one by one. The difference, up to 15 ps on
  the AO and OA cells of the port paths, made repair pad both ways. Timed
  one by one, 780 hold buffers and 119 um2 went. Sign-off power came to
  43.9 mW, setup to +12.4 ps, short of the 14.8 ps that the release asks.
* t5: global routing overflowed M4 and M6 in the 8 um channel at the first
  window SRAM's pin edge, where its 128-bit read bus leaves for the matcher.
  The channel took the die's centre gap of 4 um a lane.
* t6: the router stopped at the same overflow after 30 rounds as with 100,
  so the setting was dropped.
* t7: with 12 ps of setup margin before routing the flow ended at +29.4 ps,
  for 74 um2. Scan shift, the reset simulation and the equivalence proof
  passed on this netlist.
* t8, t10: global placement showed the logic outside the accumulate regions
  at 74% of its room and the regions at 53%. At 58% both sides balance
  (68% and 58%), and the overflow fell from 96 to 48 tracks on t9's
  netlist. On t7's netlist the same change doubled the hold buffers.
* t9: without the wrappers' hold, utilization fell below 67% for the first
  time.
* t11: moving the soft blockage into the mouth of the current SRAMs'
  channel left the overflow where it was, so it was dropped.
* t12: the design review of the change (doc/design_review.rst, rows M1
  to M5) found synthesis gating the stream port registers and the
  crossings' receivers, against the plan. Left on their multiplexers, the
  block kept 77 of the synthesis gates. The moved test enables had left 78
  tie cells and buffers, the scan enable's port buffer among them, without
  a load.
* t12, recorded: the first whole sign-off run on this layout passed every
  check up to the power check (44.2 mW of standard cells), but ``make
  views`` failed. With the inputs of a gate timed one by one the Liberty
  read within 0.2 ps of flat timing at every stream port, and the APB ports
  moved by 4 ps with the ``pclk`` arrival: inputs 4.1 ps optimistic at
  setup, outputs 3.8 ps optimistic at hold. The ``pclk`` root buffer stood
  among the APB registers at (79, 67) um, with 120 um of port wire from the
  pin, and the model writer times a port's wire from an ideal ramp at the
  pin. The run was stopped.
* t13: with a buffer at the ``pclk`` pin every class read within 0.5 ps
  but APB input hold, now 6.7 ps optimistic. Traced port by port, the error
  followed the length of each APB input's own port wire: 21 ports whose
  first cell stood 155 to 171 um from the pin read 7.8 to 12.4 ps
  optimistic (``pwdata[4]`` into ``u_apb/reg_width[4]``: the Liberty had the
  data 9.6 ps later than flat timing, from the same lumped wire), and ports
  with short wires read within 0.3 ps. Placement had drawn those input
  buffers to the APB logic.
* t14: with each lone input buffer moved back to its pin before the tree,
  every port class read within 0.9 ps of flat timing at SS and FF, and the
  ``views_liberty`` item closed. The shared procedure that now places the
  port buffers gave a byte-identical DEF on a second build. A record run on
  this layout passed every check up to the bench, then was stopped for t16.
* t16: the correlation of t14 (``checks/hold_correlation.tcl`` with the
  flow's own estimate settings, against the sign-off's FF extraction; see
  below) gave larger errors at the 90th percentile than the frozen layout's,
  so the margins before routing rose by the specification's rule. Hold
  repair added 1,080 buffers, and utilization rose to 66.5%.

Record run
----------

Commit ``2388465`` (trial t16) was rebuilt with ``make signoff
SIGNOFF_FLAGS=--record``, which renewed ``runs/signoff.csv``. The sign-off
command gave SIGNOFF PASS in ``func`` and ``shift`` with 29 checks passed
(antenna, frozen, levels, faults and record not applicable). The views and
their read-backs, the scan shift through all 8 chains, the four-state reset
run, the placement box, the SLVT share, the clock report at SS and FF and
the equivalence proof passed on the same netlist and layout.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 969 s
   PASS  power        4 of 4 items passed, 1420 s
   PASS  clocks       16 of 16 items passed, 2158 s
   SIGNOFF PASS woodpecker_tsr: 29 passed; not applicable: frozen, antenna, levels, faults, record
   clk SS: 25354 sinks with 16 SRAM clock pins, mean 294.9 ps, 0 more than 40 ps from it
   CHECK PASS liberty_readback_SS
   result   proved

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``69946d3``)
     - release 1.1 record run
   * - power on the workload, TT
     - 153.7 mW
     - 140.9 mW
   * - standard cells, of it
     - 57.0 mW
     - 44.1 mW (target 51.3 mW)
   * - clock group (tree and gates)
     - 14.4 mW
     - 10.7 mW
   * - sequential group
     - 27.6 mW
     - 19.4 mW
   * - combinational group
     - 15.0 mW
     - 14.0 mW
   * - SRAMs (estimate)
     - 96.7 mW
     - 96.8 mW
   * - standard-cell area
     - 18,674.8 um2
     - 17,415.3 um2
   * - utilization at the finish
     - 68.9%
     - 66.5% (target 67%)
   * - placed cells, taps aside
     - 112,905
     - 104,034
   * - synthesized cells, registers
     - 97,877, 27,354
     - 90,685, 25,570
   * - hold buffers
     - 7,116
     - 6,143
   * - clock-tree buffers
     - 1,893
     - 1,384
   * - clock gates
     - 258
     - 365
   * - clock skew (sign-off)
     - 52.4 ps
     - 40.0 ps
   * - sinks more than 40 ps from the mean, SS
     - 3 SRAM clock pins
     - none
   * - global-route overflow at the end (first pass)
     - 107 (229) tracks
     - 102 (120) tracks
   * - WNS / TNS at SS, functional
     - +22.4 ps / 0
     - +18.0 ps / 0 (target +14.8 ps)
   * - setup at SS, shift
     - +6.29 ns
     - +6.29 ns
   * - hold at FF, both modes
     - +9.0 ps
     - +8.4 ps
   * - accumulate loop, worst setup at SS
     - +73.6 ps
     - +45.4 ps, lane 0 ``g_port[2].base_sum[0]`` to ``base_sum[15]``
   * - Liberty against flat timing, worst class
     - 16.2 ps
     - 0.86 ps
   * - static IR drop
     - 1.21%
     - 1.18%
   * - mutants, coverage
     - 29 of 30, 19 of 20; 99.6%, 98.9%
     - 29 of 30, 20 of 20; 99.6%, 98.9%

The flow's own last figures for this layout were +15.1 ps and +9.7 ps (trial
t16), so the sign-off read setup 2.9 ps above the flow and hold 1.3 ps below
it. The flow's routed setup figure stands above the 9.3 ps that design
review row M5 asks. The accumulate loop's worst path, timed on the
sign-off's SS extraction, has 45.4 ps of slack, and its registers are
within 18.6 ps of the mean at SS and 26.3 ps at FF.

Global routing still overflows, by 102 tracks at the end on this layout,
between 35 and 102 on the trials after the channel change. Four change sets
were tried (t5, t6, t10, t11). The map of the first pass is
``congestion_final.png`` (release 1.0: ``congestion_1_0.png``). The
overflow sits at the mouth of the current SRAMs' channel and below the
window SRAMs, where the read buses fan out to the matcher, on edges that all
have free tracks, and the detailed router ends without a violation. It stays
open in ``signoff/pending``.

Release run
-----------

Release 1.1 is commit ``66d2fb9``, tagged ``release-1.1``. A clean checkout
of it, beside the lock and with an empty build folder, was rebuilt with
``make signoff SIGNOFF_FLAGS=--release``. The sign-off command gave SIGNOFF
PASS in ``func`` and ``shift`` with 30 checks passed, the lock and the record
of ``runs/signoff.csv`` among them (antenna, frozen, levels and faults not
applicable). Its synthesized netlist and routed DEF are byte-identical to
the record run's, so every figure above holds for the release. The views and
their read-backs, the netlist simulations, the final checks and the
equivalence proof passed on it.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS woodpecker_tsr: 30 passed; not applicable: frozen, antenna, levels, faults

Hold correlation
----------------

``checks/hold_correlation.tcl`` timed hold at FF at every endpoint of the
t14 layout twice: from its own global routes and estimate, and from the
sign-off's FF extraction. Only endpoints within 40 ps of their limit count.
The estimate less the extraction, in ps:

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - 90th percentile
     - 99th percentile
     - largest
     - 90th percentile, plain wire values
   * - scan input
     - 25,206
     - 1.2
     - 3.0
     - 18.9
     - 1.6
   * - other registers
     - 10,021
     - 3.9
     - 7.9
     - 16.0
     - 5.0
   * - SRAM input
     - 1,200
     - 10.7
     - 17.2
     - 22.0
     - 6.9

The last column times the same layout with the platform's plain wire values,
as release 1.0's flow did. With the margin of 7 ps on extracted wires, the
repairs before routing now aim at 11 ps at registers and 18 ps at SRAM
inputs (10 and 16 ps in release 1.0).

