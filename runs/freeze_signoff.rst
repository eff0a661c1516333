Sign-off of the frozen RTL
==========================

We ran ``signoff run signoff/woodpecker_tsr.toml -j 4 --record``, both modes,
on the routed layout of the frozen RTL with the test-mode reset gates, the
scan controls left free in the flow, a 20 ps hold margin and kept port
buffers. It took 44 minutes. The verdict was SIGNOFF PASS:

.. code-block:: text

   PASS  crossings    7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_px_per_cycle=3.264 synth_cells=97861 die_area_um2=54261 core_area_um2=52795 cell_area_um2=21396 wire_length_um=1.1095e+06 power_mw=156.81 period_ns=0.7407 setup_slack_ns=0.008987 hold_slack_ns=0.007814 timed_endpoints=1.1411e+05 exceptions=17 excepted_endpoints=392 max_delays_ns=15.741
   SIGNOFF PASS woodpecker_tsr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, functional
     - +9.0 ps, ``m_fus_tready`` to ``u_stream/u_fus/tdata[23]``
   * - hold at FF, functional and shift
     - +7.8 ps, into a scan input of the scatter
   * - setup at SS, shift
     - +6.19 ns
   * - clock latency, skew
     - 287 ps mean, 82.5 ps
   * - port registers against their mean
     - 17.1 ps at SS (37.0 ps allowed), 0 of 700 over
   * - clock slew at TT
     - 57.2 ps (60 ps allowed)
   * - placed cells, utilization
     - 144,283, 74.1%
   * - static IR drop
     - 1.15%
   * - power on the workload
     - 156.8 mW, 2.5 mW of it leakage at TT
   * - DRC, router violations
     - 0, 0; 62,915 markers in 13 rules that stock blocks break too
   * - coverage
     - 99.4% of lines, 98.2% of branches
   * - mutants
     - 27 of 30 caught (90%), 19 of 20 in control logic

The paths that touch the SRAMs rest on their single, typical timing view,
so those slacks are estimates. The DRC deck ran on 113 of the die's 561
windows, as the command draws them. The SRAMs are black boxes there and in
LVS, taken as their LEF pins.

Four mutants survived. Three were known before: an inverted bit of the
vector buffer's entry, a stream error bit stuck at 0 and ``win1_read`` stuck
at 1. The fourth is new: ``u_reset.u_apb_bypass.bypass_n`` stuck at 0. No
bench run sets ``test_mode``, so the bypass of the reset chains is not
exercised; the scan shift run of the netlist holds the resets inactive.
These need better tests.

The project's own scripts on the same layout, by ``make netlist-sims
final-checks route-checks equivalence``:

.. code-block:: text

   SCAN PASS 8 chains
   XRESET PASS 549 clk cycles after the release
   CHECK PASS box_report
   CHECK PASS vt_share
   CHECK PASS clock_report_SS
   CHECK PASS clock_report_FF
   slack: setup at SS WNS 8.0 ps TNS 0.0 ps, hold at FF WNS 5.4 ps TNS 0.0 ps
   CHECK PASS route_check
   result   proved

Global routing left overflow on 598 gcell edges (671 tracks) at its first
pass, which the later passes did not clear; the detailed router ended with no
violation. That is open work for the next layout, together with the hold
buffers behind the clock gates (runs/clock_gating.rst).
