Release 1.0
===========

We cloned commit ``69946d3`` into a fresh folder beside the project, with an
empty build folder, and ran ``make signoff SIGNOFF_FLAGS=--release``. That
rebuilt synthesis and the layout to the GDS, built the hand-off views with
their read-backs, ran the whole sign-off command with its release bars in the
``func`` and ``shift`` modes, then the scan shift and four-state reset runs,
the final checks and the equivalence proof. It took 62 minutes, and every
step passed. The layout equals the closure run's (runs/closure.rst), and the
record check found the figures equal to ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      1 of 1 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       16 of 16 items passed
   figures: bench_px_per_cycle=3.264 synth_cells=97861 die_area_um2=54261 core_area_um2=52795 cell_area_um2=18675 wire_length_um=1.1377e+06 power_mw=153.74 period_ns=0.7407 setup_slack_ns=0.022402 hold_slack_ns=0.009032 timed_endpoints=1.1411e+05 exceptions=17 excepted_endpoints=394 max_delays_ns=15.741
   SIGNOFF PASS woodpecker_tsr: 30 passed; not applicable: frozen, antenna, levels, faults

The project's own scripts on the same build:

.. code-block:: text

   CHECK PASS gds_cells
   CHECK PASS lef_readback
   CHECK PASS liberty_readback_SS
   CHECK PASS liberty_readback_FF
   SCAN PASS 8 chains
   XRESET PASS 549 clk cycles after the release
   CHECK PASS box_report
   CHECK PASS vt_share
   CHECK PASS clock_report_SS
   CHECK PASS clock_report_FF
   result   proved

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
   * - setup at SS, functional and shift
     - +22.4 ps; +6.29 ns
   * - hold at FF, both modes
     - +9.0 ps
   * - clock skew, port registers against their mean at SS
     - 52.4 ps; 13.2 ps of 37.0 ps
   * - clock slew at TT
     - 40.0 ps of 60 ps
   * - power on the workload at TT, static IR drop
     - 153.7 mW; 1.21%
   * - placed standard cells, taps aside; hold buffers
     - 112,905; 7,116
   * - utilization at the finish
     - 68.9%
   * - SLVT cells
     - 14.4%
   * - line and branch coverage; mutants
     - 99.6%, 98.9%; 29 of 30 and 19 of 20

The views went to ``build/views/``: the GDS, the LEF abstract, Liberty at SS
and FF, the netlist, the SPEF, the SDC of each mode, the pin-order file (equal
to ``doc/woodpecker_tsr.pins``) and the placement-box report. The Liberty
read-back passes with the open item ``views_liberty``.

Open, as listed in ``signoff/pending``, and outside the sign-off command's
checks: utilization at the finish (68.9% against 67%), global-route overflow
of 107 tracks, the ``pclk`` scan chain's length, and the Liberty's
pessimism at the prior-plane and APB inputs against flat timing. Not run: a
top-level timing of the block inside the chip, which chip integration owns.
