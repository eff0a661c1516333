Runs
====

Slacks are the sign-off command's, with extracted parasitics and 5% OCV,
where a sign-off run was made; otherwise they are the flow's own estimate.
Paths through the SRAMs rest on their single, typical Liberty view, so
they are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS at SS
     - TNS at SS
     - hold at FF
     - global-route overflow
     - router DRC
     - cell area
   * - first layout (first_layout.rst)
     - routed, GDS
     - -70.4 ps placed (ideal clocks); +4.3 ps after the tree, estimated
     - -1,632 ps placed
     - +2.1 ps after the tree, estimated
     - not recorded
     - 0
     - 16,802 um2 synthesized; 67.1% placed utilization
   * - first whole sign-off, RTL before clock gating (first_signoff.rst)
     - routed, GDS, SIGNOFF FAIL on six checks
     - +12.5 ps
     - 0
     - +6.6 ps
     - not recorded
     - 0
     - 20,786 um2 placed; 134,899 cells
   * - frozen RTL, 10 ps hold margin, scan enable under case analysis in
       the flow (clock_gating.rst)
     - routed; timing and electrical checks only
     - +12.4 ps
     - 0
     - +3.8 ps
     - not recorded
     - 0
     - 134,909 cells; 50 scan-enable pins over the slew limit
   * - test-mode reset gates, scan controls free in the flow
     - routed; whole run stopped after the timing checks
     - not read
     - not read
     - -2.6 ps (SRAM address input)
     - not recorded
     - 0
     - rst_n unbuffered at its port
   * - 20 ps hold margin
     - routed; whole run stopped after the gate-level checks
     - met
     - 0
     - met
     - not recorded
     - 0
     - 151,411 cells, 73.7%; rst_n unbuffered at its port
   * - port buffers kept (freeze_signoff.rst)
     - routed, GDS, SIGNOFF PASS
     - +9.0 ps
     - 0
     - +7.8 ps
     - 671 tracks on 598 gcell edges at the first global route
     - 0
     - 21,396 um2 placed; 144,283 cells, 74.1%

   * - frozen layout rebuilt, the closure's starting point (closure.rst)
     - routed, GDS; timing checks only
     - +6.1 ps, flow's extraction
     - 0
     - +8.7 ps, flow's extraction
     - 3,200 tracks at the end (671 at the first pass)
     - 0
     - 39,473 hold buffers; 144,283 cells, 74.1%
   * - exp3: tree-order scan chains, derived hold margins, delay cells for
       hold (closure.rst)
     - routed, GDS; timing and electrical checks
     - +13.2 ps flow; sign-off slack check passed
     - 0
     - +8.3 ps at FF, sign-off
     - 484 tracks
     - 0
     - 9,127 hold buffers; 114,878 cells, 69.1%
   * - exp4: regions 24 um apart, pins at five tracks (closure.rst)
     - routed, GDS
     - +5.2 ps, flow
     - 0
     - +9.6 ps, flow
     - 470 tracks
     - 0
     - 9,762 hold buffers; 115,804 cells, 69.4%
   * - exp5, exp6 (closure.rst)
     - stopped at global routing and at the tree
     -
     -
     -
     - 328 tracks (exp5)
     -
     -
   * - exp7: regions lifted off the port-register rows (closure.rst)
     - routed, GDS
     - +21.7 ps, flow
     - 0
     - +9.0 ps, flow
     - 123 tracks
     - 0
     - 9,000 hold buffers; 115,497 cells, 69.3%
   * - exp8 and the closure run, commit 49d54ca (closure.rst)
     - routed, GDS, whole sign-off run with ``--record``: SIGNOFF PASS
     - +22.4 ps
     - 0
     - +9.0 ps
     - 107 tracks at the end (229 at the first pass)
     - 0
     - 7,116 hold buffers; 112,905 cells, 68.9%

   * - release 1.0, commit 69946d3 from a clean checkout (release_1_0.rst)
     - routed, GDS, whole sign-off run with ``--release``: SIGNOFF PASS
     - +22.4 ps
     - 0
     - +9.0 ps
     - 107 tracks at the end
     - 0
     - 7,116 hold buffers; 112,905 cells, 68.9%

   * - release 1.1 trials t1 to t16 (release_1_1.rst)
     - routed, GDS; t1 and t4 signed off with ``--only`` on timing and power
     - +12.4 to +12.5 ps (t1, t4); +3.6 to +29.4 ps, flow
     - 0
     - +7.8 to +9.2 ps (t1, t4); +7.1 to +9.8 ps, flow
     - 35 to 209 tracks at the end
     - 0
     - 4,895 to 7,397 hold buffers; 101,817 to 109,704 cells, 66.0% to 68.5%
   * - t12 and t14 recorded, stopped (release_1_1.rst)
     - routed, GDS, whole sign-off run stopped after the power and bench
       checks; Liberty read-back failed on t12
     - passed
     - 0
     - passed
     - 71 (t12) and 92 (t14) tracks at the end
     - 0
     - 44.2 mW of standard cells on t12
   * - release 1.1 record run, commit 2388465 (release_1_1.rst)
     - routed, GDS, whole sign-off run with ``--record``: SIGNOFF PASS
     - +18.0 ps
     - 0
     - +8.4 ps
     - 102 tracks at the end (120 at the first pass)
     - 0
     - 6,143 hold buffers; 104,038 cells, 66.5%

   * - release 1.1, commit 66d2fb9 from a clean checkout (release_1_1.rst)
     - routed, GDS, whole sign-off run with ``--release``: SIGNOFF PASS
     - +18.0 ps
     - 0
     - +8.4 ps
     - 102 tracks at the end
     - 0
     - 6,143 hold buffers; 104,034 cells, 66.5%
   * - release 2.0 trial s1: release 1.3's final layout timed at 666.7 ps
       (release_2_0.rst)
     - release 1.3's routed layout, its sign-off parasitics; endpoint table
     - -67.9 ps
     - -25,789 ps
     - not timed
     - 
     - 
     - 
   * - release 2.0 trial s2: the RTL synthesized and placed at 666.7 ps,
       commit 988a943 (release_2_0.rst)
     - placed, ideal clocks, before the repair of timing; endpoint table
     - -62.1 ps
     - -5,099 ps
     - not timed
     - 
     - 
     - 95,008 synthesized cells
   * - release 2.0 run r1, commit 7969e2a (release_2_0.rst)
     - routed, GDS; sign-off timing, power and placement checks
     - +18.9 ps
     - 0
     - +8.8 ps
     - 63 tracks after the first routing
     - 0
     - standard cells 50.34 mW; spare islands too spread
   * - release 2.0 run r2, commit 8523b53 (release_2_0.rst)
     - routed, GDS; flow figures, spare check, equivalence
     - +11.1 ps, flow
     - 0
     - +9.1 ps, flow
     - 67 tracks after the first routing
     - 0
     - spare check failed (41.36 um)
   * - release 2.0 run r3, commits bb5d57d and da4d183 (release_2_0.rst)
     - routed, GDS; flow figures and every project check
     - +15.1 ps, flow
     - 0
     - +7.4 ps, flow
     - 66 tracks after the first routing
     - 0
     - 110,860 placed cells without taps and fill; SLVT 22.29%
   * - release 2.0 record run, commit 7afa5df (release_2_0.rst)
     - routed, GDS, whole sign-off run with ``--record``: SIGNOFF PASS
     - +20.2 ps
     - 0
     - +9.4 ps
     - 66 tracks after the first routing, 50 at the end
     - 0
     - 110,844 placed cells, 67.6%; standard cells 51.14 mW
   * - release 2.0, commit f0a299c from a clean checkout (release_2_0.rst)
     - routed, GDS, whole sign-off run with ``--release``: SIGNOFF PASS
     - +20.2 ps
     - 0
     - +9.4 ps
     - 66 tracks after the first routing, 50 at the end
     - 0
     - the record run's layout, byte for byte
   * - release 3.0 trial t1: the derivative synthesized at 740.7 ps
       (release_3_0.rst)
     - synthesized; cells by unit against the two-lane RTL
     - 
     - 
     - 
     - 
     - 
     - 48,565 cells, 7,662.9 um2 of cells
   * - release 3.0 run p1: the derivative with the two-lane floorplan
       settings (release_3_0.rst)
     - routed, GDS; sign-off slack and electrical checks
     - +19.8 ps
     - 0
     - +6.4 ps
     - 61 tracks after the first routing, 42 at the end
     - 0
     - 
   * - release 3.0 floorplan trials: partial channel blockages, the band
       below the channels' mouths, the accumulate region's density, a strip
       at the pin edge, a wider channel (release_3_0.rst)
     - global routing
     - 
     - 
     - 
     - 1 to 50 tracks at the end
     - 
     - 
   * - release 3.0 run p2, commit 02b52ff: setup repaired on the placed
       wires (release_3_0.rst)
     - placed, then routed, GDS; flow figures
     - -78.5 ps placed before the repair, -31.1 ps after; +20.2 ps routed,
       flow
     - 0
     - +9.5 ps, flow
     - 2 tracks at the end
     - 0
     - 
   * - release 3.0 run s1, commit 9270418: first whole sign-off of the
       derivative (release_3_0.rst)
     - routed, GDS, whole sign-off run: SIGNOFF FAIL on ``record`` alone;
       Liberty read-back and clock report failed
     - +25.6 ps
     - 0
     - +8.8 ps
     - 2 tracks at the end
     - 0
     - 56,490 placed cells, 68.8%; standard cells 23.70 mW
   * - release 3.0 record run, commit 71df7fd (release_3_0.rst)
     - routed, GDS, whole sign-off run with ``--record``: SIGNOFF PASS
     - +31.3 ps
     - 0
     - +10.2 ps
     - 7 tracks after the first routing, 3 at the end
     - 0
     - 56,583 placed cells, 68.7%; standard cells 23.81 mW
   * - release 3.0 landing test, commit 727f5bb from a clean checkout
       (release_3_0.rst)
     - both designs routed, closed and checked; passed in 21 min 54 s
     - 
     - 
     - 
     - 
     - 0
     - the two-lane block's DEFs are release 2.0's, byte for byte
   * - release 3.0, commit 727f5bb from a clean checkout (release_3_0.rst)
     - routed, GDS, whole sign-off run with ``--release``: SIGNOFF PASS
     - +31.3 ps
     - 0
     - +10.2 ps
     - 7 tracks after the first routing, 3 at the end
     - 0
     - the record run's layout, byte for byte

   * - two-lane block, commit 2bce452 with the step figure and the
       stand-alone view constraints (handoff_constraints.rst)
     - release 2.0's layout rebuilt, views, whole sign-off: SIGNOFF FAIL on
       the record check alone (the new bench figure not yet recorded)
     - +20.2 ps
     - 0
     - +9.4 ps
     - 66 tracks after the first routing, 50 at the end
     - 0
     - release 2.0's layout, byte for byte
   * - 8K60 derivative, commit 35f287f with the step figure in the record
       (handoff_constraints.rst)
     - release 3.0's layout rebuilt, views, whole sign-off: SIGNOFF PASS
     - +31.3 ps
     - 0
     - +10.2 ps
     - 7 tracks after the first routing, 3 at the end
     - 0
     - release 3.0's layout, byte for byte

Release 2.0's runs recorded global routing's overflow after its first
routing. The repairs' incremental routing that follows ends the record
run's layout, rebuilt for release 3.0, at 50 tracks.

``power_area_1_0.rst`` breaks release 1.0's power on the workload down by
unit, class and clock gate, and its cell area by class, from the release
run's sign-off output (``make power-tables``).

``power_area_1_1.rst`` gives the same tables for the release 1.1 record run.

``step_length.rst`` records the bench's steady-state step lengths, which
listed the lane throughput as a miss.

``runs/signoff.csv`` holds the figures of the last recorded sign-off run; the
sign-off command writes it with ``--record``, and its record check compares
later runs with it.
