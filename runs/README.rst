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

``runs/signoff.csv`` holds the figures of the last recorded sign-off run; the
sign-off command writes it with ``--record``, and its record check compares
later runs with it.
