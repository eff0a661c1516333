Where the power and area are
============================

Release 1.0 (commit ``69946d3``, the release run) signed off at 153.7 mW on
the workload at TT and 68.9% utilization. The sign-off report gives the
power only in four groups (clock, sequential, combinational, macro), so we
broke it down by unit, by class and by clock gate, and the cell area by
class, from that run's own output:

- ``power/instances.tsv``, the power of every instance at TT with the
  extracted parasitics and the workload's activity;
- ``power/clocks.log``, where the power step lists which instances it counts
  as clock and as sequential;
- ``activity/activity.tcl``, the toggle rate and duty of every pin in the
  workload's netlist simulation;
- ``layout/final.odb`` and ``report.json``;
- the synthesized netlist, for the cells that the layout replaced or resized.

The tables at the end were written by ``make power-tables`` (the script
``flow/power_area.py``) and are pasted unedited. It was run on the release
build folder with
``make power-tables BUILD_DIR=<release build> POWER_TABLES=<scratch file>``,
which took 10 seconds. By default the target reads
``$(BUILD_DIR)/signoff/woodpecker_tsr``, and ``SIGNOFF_RUN_DIR`` points it at
another sign-off run.

How the figures reconcile
-------------------------

The sign-off figures are the sums of the power table's ``total_w`` column
over the groups of ``power/clocks.log``: an instance with a clocked output is
clock, another register is sequential, the SRAMs are macro and the rest is
combinational. The specification's SRAM power (3.0 mW per 256x128, 2.0 mW per
64x256 and 256x64, 36.0 mW in all) is added on top of what the SRAMs'
typical Liberty states (60.73 mW), not in place of it. Our classes map onto
the groups exactly, with no cell counted in another group:

.. list-table::
   :header-rows: 1

   * - sign-off group
     - report
     - our classes
     - sum
   * - clock
     - 14.44 mW
     - clock gates 0.86, tree buffers 13.58
     - 14.44 mW
   * - sequential
     - 27.61 mW
     - gated registers 6.36, free-running registers 21.25
     - 27.61 mW
   * - combinational
     - 14.95 mW
     - hold buffers 0.69, repair buffers 2.77, logic 11.50
     - 14.95 mW
   * - macro (estimate)
     - 96.73 mW
     - Liberty 60.73, specification 36.00
     - 96.73 mW

Standard cells sum to 57.00 mW, of which 0.31 mW is leakage. The 2.38 mW of
leakage in the report includes 2.06 mW of the SRAMs' Liberty. The script
fails when any of these, the internal and switching totals, the cell area or
the utilization differ from the report by more than 0.1 mW, 0.01 um2 or
0.01 points.

The 68.9% is the flow's finish figure (``Design area 36372 um^2 69%
utilization`` in the finish report, the same as the sign-off report's
``utilisation_pct``). It counts the standard cells and the taps (18,674.8 and
237.0 um2) and the SRAMs (17,460.2 um2) over the core (52,794.6 um2), and
leaves out fillers and decaps. The same formula gave 67.0% after placement,
before the tree and hold repair.

What the tables show
--------------------

- SRAMs are 96.7 mW of the 153.7 mW, and that figure is an estimate twice
  over: the SRAMs have a typical Liberty view only, and the specification's
  allowance is added to it.
- Free-running registers draw more than any other class of standard cell:
  10,800 of the 27,354 registers take 21.25 mW, against 6.36 mW for the
  16,554 behind clock gates. Each one costs about 2.0 uW against 0.38 uW,
  mostly the internal power of a clock pin that toggles every cycle.
- The largest free-running groups are the matcher's pipelines, which have no
  enable: the SAD differences (560 bits per lane, 1.28 mW, Q changing in 20%
  of cycles) and the interpolated samples (528 bits, 0.92 mW, 6.8%).
- Free-running registers behind an enable that is mostly low are the SRAM
  wrappers' read-data hold registers (``held_rdata``) and the stream ports.
  ``held_rdata`` reloads itself except in the cycle after a read, and that
  cycle (``read_last``) is high on 6.1% of cycles at the current-block SRAMs,
  20% at the prior planes and 23% at the windows. These registers take 1.5 mW
  per lane, of which the current-block ones take 0.82 mW. ``u_stream`` has no
  clock gate: its 2.78 mW of registers include the window port's head and
  port registers (160 bits each, 0.27 mW each), whose load select is high on
  12.6% of cycles.
- The largest gated group is the matcher's row registers behind
  ``g_block_row[*]`` (2,560 per lane at 25% enable, 1.9 mW per lane).
- The tree has 1,893 buffers: 1,877 from the tree builder and the 16 SRAM
  clock feeds (``branch_clkbuf_*``, BUFx6f). All are LVT, from BUFx2 to
  BUFx24. They take 13.58 mW, 8.66 mW of it in switching. The 557 BUFx10
  alone take 6.80 mW.
- Hold buffers are 8,234 cells but only 0.69 mW and 522 um2. Of them, 7,116
  are the hold repair's own (``hold*``), 561 are HB delay cells that buffer
  the ports, and 557 are HB cells that the timing and slew repairs placed.
- Against the synthesized netlist, the scan swap adds 1,993 um2 (10.7% of the
  standard-cell area). 257 of the 258 clock gates were upsized from ICGx1,
  mostly to ICGx8DC, which adds 110 um2 and is 62% of their area. 1,291
  registers (194 of them to SDFHx4) and 4,228 logic cells were upsized, for
  108 um2, and 549 cells were downsized. The layout flow added 16,828 cells
  (1,451 um2) and took out 1,784 synthesized cells (175 um2).
- SLVT cells are 14.4% of the cells against the 28% limit, but 0.19 of the
  0.31 mW of standard-cell leakage. The layout moved 7,990 cells from SLVT
  to LVT and 5,436 the other way, at the same size.

What was not checked
--------------------

- The script does not trace the enable of a free-running register. Its table
  gives the share of cycles in which Q changes, which is a lower bound on that
  enable's duty. The duties of ``read_last`` and of the window port's load
  select above were read from the activity file by hand.
- The activity comes from a simulation without cell delays, so glitch power
  is left out. Power is at TT only.
- Every SRAM figure is an estimate.
- The script was seen to fail on a power table cut short (mid-line, and at a
  line end), on a missing power table, on an activity file cut short and on
  one instance's power raised by 0.2 mW, which the totals caught.

Tables
------

.. list-table:: Workload power at TT by class (mW)
   :header-rows: 1

   * - class
     - cells
     - internal
     - switching
     - leakage
     - total
     - share of cells
   * - registers behind a clock gate
     - 16,554
     - 5.36
     - 0.94
     - 0.06
     - 6.36
     - 11.2%
   * - free-running registers
     - 10,800
     - 19.72
     - 1.47
     - 0.06
     - 21.25
     - 37.3%
   * - clock gates
     - 258
     - 0.61
     - 0.23
     - 0.02
     - 0.86
     - 1.5%
   * - clock-tree buffers
     - 1,893
     - 4.91
     - 8.66
     - 0.01
     - 13.58
     - 23.8%
   * - hold buffers
     - 8,234
     - 0.28
     - 0.40
     - 0.00
     - 0.69
     - 1.2%
   * - repair buffers
     - 5,692
     - 0.40
     - 2.33
     - 0.03
     - 2.77
     - 4.9%
   * - combinational logic
     - 69,474
     - 4.56
     - 6.80
     - 0.14
     - 11.50
     - 20.2%
   * - **standard cells**
     - **112,905**
     - **35.85**
     - **20.84**
     - **0.31**
     - **57.00**
     - **100.0%**
   * - SRAMs, typical Liberty (16, estimate)
     - 16
     - 58.19
     - 0.49
     - 2.06
     - 60.73
     - 
   * - SRAMs, the specification's allowance (estimate)
     - 
     - 
     - 
     - 
     - 36.00
     - 
   * - **block**
     - 
     - 
     - 
     - 
     - **153.74**
     - 

.. list-table:: Reconciliation with the sign-off report (mW)
   :header-rows: 1

   * - figure
     - sign-off
     - these tables
     - difference
   * - power_mw
     - 153.739
     - 153.739
     - +0.000
   * - internal_power_mw
     - 94.036
     - 94.036
     - -0.000
   * - switching_power_mw
     - 21.327
     - 21.327
     - +0.000
   * - leakage_power_mw
     - 2.377
     - 2.377
     - +0.000
   * - clock_power_mw
     - 14.439
     - 14.439
     - +0.000
   * - sequential_power_mw
     - 27.611
     - 27.611
     - -0.000
   * - combinational_power_mw
     - 14.955
     - 14.955
     - +0.000
   * - macro_power_mw
     - 96.734
     - 96.734
     - -0.000
   * - clock_power_mw (sign-off grouping)
     - 14.439
     - 14.439
     - +0.000
   * - sequential_power_mw (sign-off grouping)
     - 27.611
     - 27.611
     - -0.000
   * - combinational_power_mw (sign-off grouping)
     - 14.955
     - 14.955
     - +0.000
   * - macro_power_mw (sign-off grouping)
     - 96.734
     - 96.734
     - -0.000

.. list-table:: Standard-cell power at TT by unit (mW)
   :header-rows: 1

   * - unit
     - gated registers
     - free registers
     - clock gates
     - tree buffers
     - hold buffers
     - repair buffers
     - logic
     - leakage
     - total
   * - u_lane0 own logic
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.40
     - 0.01
     - 0.40
   * - u_lane0.u_accum
     - 0.34
     - 0.07
     - 0.13
     - 0.00
     - 0.00
     - 0.00
     - 0.15
     - 0.01
     - 0.68
   * - u_lane0.u_cur0
     - 0.00
     - 0.41
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.41
   * - u_lane0.u_cur1
     - 0.00
     - 0.41
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.41
   * - u_lane0.u_fuse
     - 0.29
     - 2.11
     - 0.07
     - 0.00
     - 0.00
     - 0.00
     - 1.62
     - 0.03
     - 4.08
   * - u_lane0.u_lane_ctrl
     - 0.34
     - 0.31
     - 0.04
     - 0.00
     - 0.00
     - 0.00
     - 0.06
     - 0.01
     - 0.74
   * - u_lane0.u_match
     - 2.14
     - 3.90
     - 0.15
     - 0.00
     - 0.00
     - 0.00
     - 2.83
     - 0.05
     - 9.02
   * - u_lane0.u_pval0
     - 0.00
     - 0.07
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.08
   * - u_lane0.u_pval1
     - 0.00
     - 0.08
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.08
   * - u_lane0.u_pwgt0
     - 0.00
     - 0.06
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.06
   * - u_lane0.u_pwgt1
     - 0.00
     - 0.06
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.06
   * - u_lane0.u_scatter
     - 0.06
     - 0.86
     - 0.03
     - 0.00
     - 0.00
     - 0.00
     - 0.20
     - 0.02
     - 1.16
   * - u_lane0.u_win0
     - 0.00
     - 0.23
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.01
     - 0.00
     - 0.24
   * - u_lane0.u_win1
     - 0.00
     - 0.22
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.01
     - 0.00
     - 0.24
   * - g_lane1.u_lane1 own logic
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.42
     - 0.01
     - 0.42
   * - g_lane1.u_lane1.u_accum
     - 0.33
     - 0.07
     - 0.13
     - 0.00
     - 0.00
     - 0.00
     - 0.14
     - 0.01
     - 0.68
   * - g_lane1.u_lane1.u_cur0
     - 0.00
     - 0.41
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.41
   * - g_lane1.u_lane1.u_cur1
     - 0.00
     - 0.41
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.41
   * - g_lane1.u_lane1.u_fuse
     - 0.27
     - 2.13
     - 0.07
     - 0.00
     - 0.00
     - 0.00
     - 1.63
     - 0.03
     - 4.09
   * - g_lane1.u_lane1.u_lane_ctrl
     - 0.38
     - 0.31
     - 0.04
     - 0.00
     - 0.00
     - 0.00
     - 0.07
     - 0.01
     - 0.79
   * - g_lane1.u_lane1.u_match
     - 2.15
     - 3.89
     - 0.18
     - 0.00
     - 0.00
     - 0.00
     - 2.86
     - 0.05
     - 9.08
   * - g_lane1.u_lane1.u_pval0
     - 0.00
     - 0.07
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.08
   * - g_lane1.u_lane1.u_pval1
     - 0.00
     - 0.08
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.08
   * - g_lane1.u_lane1.u_pwgt0
     - 0.00
     - 0.06
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.06
   * - g_lane1.u_lane1.u_pwgt1
     - 0.00
     - 0.06
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.07
   * - g_lane1.u_lane1.u_scatter
     - 0.06
     - 0.86
     - 0.03
     - 0.00
     - 0.00
     - 0.00
     - 0.20
     - 0.02
     - 1.15
   * - g_lane1.u_lane1.u_win0
     - 0.00
     - 0.23
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.01
     - 0.00
     - 0.24
   * - g_lane1.u_lane1.u_win1
     - 0.00
     - 0.23
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.01
     - 0.00
     - 0.24
   * - u_apb
     - 0.00
     - 0.02
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.02
   * - u_cdc
     - 0.00
     - 0.28
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.29
   * - u_gvec
     - 0.00
     - 0.36
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.36
   * - u_reset
     - 0.00
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.01
   * - u_sched
     - 0.00
     - 0.21
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.21
   * - u_stream
     - 0.00
     - 2.78
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.54
     - 0.01
     - 3.32
   * - top level
     - 0.00
     - 0.00
     - 0.00
     - 13.58
     - 0.69
     - 2.77
     - 0.31
     - 0.05
     - 17.35
   * - **standard cells**
     - **6.36**
     - **21.25**
     - **0.86**
     - **13.58**
     - **0.69**
     - **2.77**
     - **11.50**
     - **0.31**
     - **57.00**

.. list-table:: Clock gates on the workload
   :header-rows: 1

   * - gate or group
     - gates
     - enable duty
     - registers behind
     - register mW
     - gate mW
   * - u_lane0.u_accum.g_drain[*].u_drain_gate
     - 2
     - 80.0%
     - 60
     - 0.110
     - 0.028
   * - u_lane0.u_accum.g_entry[*].u_entry_gate
     - 32
     - 2.6 to 3.3%
     - 960
     - 0.100
     - 0.076
   * - u_lane0.u_accum.g_port[*].u_port_gate
     - 4
     - 21.4 to 25.9%
     - 220
     - 0.128
     - 0.022
   * - u_lane0.u_fuse.g_slot[*].g_quarter[*].u_quarter_gate
     - 12
     - 6.6 to 6.7%
     - 432
     - 0.218
     - 0.033
   * - u_lane0.u_fuse.u_bilinear.g_slot[*].u_left_gate
     - 4
     - 0.6 to 0.8%
     - 600
     - 0.033
     - 0.007
   * - u_lane0.u_fuse.u_bilinear.g_slot[*].u_right_gate
     - 4
     - 0.6 to 0.8%
     - 400
     - 0.019
     - 0.007
   * - u_lane0.u_fuse.u_issue_gate
     - 1
     - 40.1%
     - 8
     - 0.012
     - 0.008
   * - u_lane0.u_fuse.u_position_gate
     - 1
     - 40.0%
     - 7
     - 0.007
     - 0.008
   * - u_lane0.u_fuse.u_tile_gate
     - 1
     - 0.2%
     - 23
     - 0.001
     - 0.002
   * - u_lane0.u_lane_ctrl.u_load.g_assembly[*].u_part_gate
     - 3
     - 3.9 to 6.4%
     - 240
     - 0.064
     - 0.007
   * - u_lane0.u_lane_ctrl.u_load.u_carry_high_gate
     - 1
     - 1.9%
     - 40
     - 0.003
     - 0.002
   * - u_lane0.u_lane_ctrl.u_load.u_carry_low_gate
     - 1
     - 3.8%
     - 40
     - 0.005
     - 0.002
   * - u_lane0.u_lane_ctrl.u_load.u_lr_beat_gate
     - 1
     - 34.9%
     - 80
     - 0.118
     - 0.005
   * - u_lane0.u_lane_ctrl.u_load.u_pri_beat_gate
     - 1
     - 20.0%
     - 144
     - 0.095
     - 0.005
   * - u_lane0.u_lane_ctrl.u_load.u_win_beat_gate
     - 1
     - 9.4%
     - 160
     - 0.050
     - 0.003
   * - u_lane0.u_lane_ctrl.u_vectors.g_group[*].u_group_gate
     - 9
     - 0.1%
     - 126
     - 0.001
     - 0.009
   * - u_lane0.u_lane_ctrl.u_vectors.g_seam.g_row[*].u_row_gate
     - 4
     - 0.0%
     - 56
     - 0.000
     - 0.004
   * - u_lane0.u_lane_ctrl.u_vectors.u_vector_gate
     - 1
     - 0.2%
     - 14
     - 0.000
     - 0.001
   * - u_lane0.u_match.g_acc[*].u_acc_gate
     - 8
     - 5.0 to 40.0%
     - 144
     - 0.148
     - 0.053
   * - u_lane0.u_match.g_block_row[*].u_row_gate
     - 16
     - 25.0%
     - 2,560
     - 1.895
     - 0.089
   * - u_lane0.u_match.u_buffer_gate
     - 1
     - 6.2%
     - 360
     - 0.095
     - 0.003
   * - u_lane0.u_match.u_centre_gate
     - 1
     - 0.5%
     - 10
     - 0.000
     - 0.001
   * - u_lane0.u_match.u_queue_gate
     - 1
     - 1.4%
     - 18
     - 0.001
     - 0.001
   * - u_lane0.u_scatter.g_pair[*].g_source[*].g_row[*].u_stream.u_segment_gate
     - 18
     - 0.0 to 0.7%
     - 1,440
     - 0.062
     - 0.033
   * - u_lane0.u_scatter.u_tile_gate
     - 1
     - 0.2%
     - 135
     - 0.001
     - 0.002
   * - g_lane1.u_lane1.u_accum.g_drain[*].u_drain_gate
     - 2
     - 80.0%
     - 60
     - 0.112
     - 0.029
   * - g_lane1.u_lane1.u_accum.g_entry[*].u_entry_gate
     - 32
     - 2.7 to 3.1%
     - 960
     - 0.096
     - 0.083
   * - g_lane1.u_lane1.u_accum.g_port[*].u_port_gate
     - 4
     - 22.0 to 24.5%
     - 220
     - 0.124
     - 0.022
   * - g_lane1.u_lane1.u_fuse.g_slot[*].g_quarter[*].u_quarter_gate
     - 12
     - 6.6 to 6.7%
     - 432
     - 0.195
     - 0.034
   * - g_lane1.u_lane1.u_fuse.u_bilinear.g_slot[*].u_left_gate
     - 4
     - 0.6 to 0.8%
     - 600
     - 0.033
     - 0.008
   * - g_lane1.u_lane1.u_fuse.u_bilinear.g_slot[*].u_right_gate
     - 4
     - 0.6 to 0.8%
     - 400
     - 0.019
     - 0.008
   * - g_lane1.u_lane1.u_fuse.u_issue_gate
     - 1
     - 40.1%
     - 8
     - 0.012
     - 0.008
   * - g_lane1.u_lane1.u_fuse.u_position_gate
     - 1
     - 40.0%
     - 7
     - 0.007
     - 0.007
   * - g_lane1.u_lane1.u_fuse.u_tile_gate
     - 1
     - 0.2%
     - 23
     - 0.001
     - 0.002
   * - g_lane1.u_lane1.u_lane_ctrl.u_load.g_assembly[*].u_part_gate
     - 3
     - 3.9 to 6.4%
     - 240
     - 0.064
     - 0.005
   * - g_lane1.u_lane1.u_lane_ctrl.u_load.u_carry_high_gate
     - 1
     - 1.9%
     - 40
     - 0.003
     - 0.002
   * - g_lane1.u_lane1.u_lane_ctrl.u_load.u_carry_low_gate
     - 1
     - 3.8%
     - 40
     - 0.005
     - 0.002
   * - g_lane1.u_lane1.u_lane_ctrl.u_load.u_lr_beat_gate
     - 1
     - 35.3%
     - 80
     - 0.155
     - 0.006
   * - g_lane1.u_lane1.u_lane_ctrl.u_load.u_pri_beat_gate
     - 1
     - 20.2%
     - 144
     - 0.096
     - 0.005
   * - g_lane1.u_lane1.u_lane_ctrl.u_load.u_win_beat_gate
     - 1
     - 9.5%
     - 160
     - 0.052
     - 0.003
   * - g_lane1.u_lane1.u_lane_ctrl.u_vectors.g_group[*].u_group_gate
     - 9
     - 0.1%
     - 126
     - 0.001
     - 0.009
   * - g_lane1.u_lane1.u_lane_ctrl.u_vectors.g_seam.g_row[*].u_row_gate
     - 4
     - 0.0%
     - 56
     - 0.000
     - 0.003
   * - g_lane1.u_lane1.u_lane_ctrl.u_vectors.u_vector_gate
     - 1
     - 0.2%
     - 14
     - 0.000
     - 0.001
   * - g_lane1.u_lane1.u_match.g_acc[*].u_acc_gate
     - 8
     - 5.0 to 40.0%
     - 144
     - 0.145
     - 0.056
   * - g_lane1.u_lane1.u_match.g_block_row[*].u_row_gate
     - 16
     - 25.0%
     - 2,560
     - 1.913
     - 0.115
   * - g_lane1.u_lane1.u_match.u_buffer_gate
     - 1
     - 6.2%
     - 360
     - 0.095
     - 0.003
   * - g_lane1.u_lane1.u_match.u_centre_gate
     - 1
     - 0.5%
     - 10
     - 0.000
     - 0.001
   * - g_lane1.u_lane1.u_match.u_queue_gate
     - 1
     - 1.4%
     - 18
     - 0.001
     - 0.001
   * - g_lane1.u_lane1.u_scatter.g_pair[*].g_source[*].g_row[*].u_stream.u_segment_gate
     - 18
     - 0.0 to 0.7%
     - 1,440
     - 0.061
     - 0.033
   * - g_lane1.u_lane1.u_scatter.u_tile_gate
     - 1
     - 0.2%
     - 135
     - 0.001
     - 0.002
   * - no clock gate (free-running)
     - 
     - 
     - 10,800
     - 21.253
     - 

.. list-table:: Free-running registers, largest groups
   :header-rows: 1

   * - register
     - bits
     - enable found by synthesis
     - mW
     - cycles in which Q changes
   * - u_lane0.u_match.u_sad.difference[*][*][*]
     - 560
     - no
     - 1.283
     - 20.3%
   * - g_lane1.u_lane1.u_match.u_sad.difference[*][*][*]
     - 560
     - no
     - 1.260
     - 20.3%
   * - u_lane0.u_match.u_interp.sample[*]
     - 528
     - no
     - 0.921
     - 6.8%
   * - g_lane1.u_lane1.u_match.u_interp.sample[*]
     - 528
     - no
     - 0.914
     - 6.8%
   * - g_lane1.u_lane1.u_match.u_interp.vertical[*][*]
     - 216
     - no
     - 0.411
     - 6.5%
   * - u_lane0.u_cur0.held_rdata[*]
     - 252
     - no
     - 0.409
     - 1.9%
   * - g_lane1.u_lane1.u_cur0.held_rdata[*]
     - 252
     - no
     - 0.408
     - 1.9%
   * - u_lane0.u_cur1.held_rdata[*]
     - 252
     - no
     - 0.407
     - 2.0%
   * - u_lane0.u_match.u_interp.vertical[*][*]
     - 216
     - no
     - 0.407
     - 6.5%
   * - g_lane1.u_lane1.u_cur1.held_rdata[*]
     - 252
     - no
     - 0.407
     - 1.9%
   * - u_stream.u_fus.tdata[*]
     - 144
     - yes
     - 0.356
     - 24.6%
   * - g_lane1.u_lane1.u_match.word_last[*]
     - 120
     - no
     - 0.300
     - 23.2%
   * - u_lane0.u_match.word_last[*]
     - 120
     - no
     - 0.296
     - 23.1%
   * - u_stream.u_pri.port_data[*]
     - 144
     - yes
     - 0.295
     - 19.8%
   * - u_stream.u_pri.head_data[*]
     - 144
     - yes
     - 0.295
     - 19.8%
   * - g_lane1.u_lane1.u_match.word_before[*]
     - 120
     - no
     - 0.272
     - 23.2%
   * - u_stream.u_win.head_data[*]
     - 160
     - yes
     - 0.271
     - 5.5%
   * - u_stream.u_win.port_data[*]
     - 160
     - yes
     - 0.271
     - 5.5%
   * - u_lane0.u_match.word_before[*]
     - 120
     - no
     - 0.268
     - 23.1%
   * - g_lane1.u_lane1.u_match.u_sad.sum[*]
     - 91
     - no
     - 0.253
     - 21.7%
   * - 539 other groups
     - 5861
     - 
     - 11.551
     - 

.. list-table:: Standard-cell area by class (um2)
   :header-rows: 1

   * - class
     - cells
     - area
     - share of cells
   * - registers behind a clock gate
     - 16,554
     - 6,047.4
     - 32.4%
   * - free-running registers
     - 10,800
     - 3,956.9
     - 21.2%
   * - of which the scan swap
     - 
     - 1,993.2
     - 10.7%
   * - clock gates
     - 258
     - 177.7
     - 1.0%
   * - clock-tree buffers
     - 1,893
     - 329.1
     - 1.8%
   * - hold buffers
     - 8,234
     - 522.1
     - 2.8%
   * - repair buffers
     - 5,692
     - 496.0
     - 2.7%
   * - combinational logic, u_lane0 own logic
     - 3,207
     - 302.9
     - 1.6%
   * - combinational logic, u_lane0.u_accum
     - 1,935
     - 217.9
     - 1.2%
   * - combinational logic, u_lane0.u_cur0
     - 26
     - 2.6
     - 0.0%
   * - combinational logic, u_lane0.u_cur1
     - 28
     - 2.8
     - 0.0%
   * - combinational logic, u_lane0.u_fuse
     - 5,869
     - 664.6
     - 3.6%
   * - combinational logic, u_lane0.u_lane_ctrl
     - 1,278
     - 126.3
     - 0.7%
   * - combinational logic, u_lane0.u_match
     - 14,382
     - 1,448.6
     - 7.8%
   * - combinational logic, u_lane0.u_pval0
     - 64
     - 5.7
     - 0.0%
   * - combinational logic, u_lane0.u_pval1
     - 64
     - 5.7
     - 0.0%
   * - combinational logic, u_lane0.u_pwgt0
     - 42
     - 2.3
     - 0.0%
   * - combinational logic, u_lane0.u_pwgt1
     - 56
     - 3.9
     - 0.0%
   * - combinational logic, u_lane0.u_scatter
     - 3,728
     - 397.6
     - 2.1%
   * - combinational logic, u_lane0.u_win0
     - 98
     - 9.5
     - 0.1%
   * - combinational logic, u_lane0.u_win1
     - 138
     - 14.2
     - 0.1%
   * - combinational logic, g_lane1.u_lane1 own logic
     - 3,263
     - 308.4
     - 1.7%
   * - combinational logic, g_lane1.u_lane1.u_accum
     - 1,944
     - 217.6
     - 1.2%
   * - combinational logic, g_lane1.u_lane1.u_cur0
     - 23
     - 2.5
     - 0.0%
   * - combinational logic, g_lane1.u_lane1.u_cur1
     - 23
     - 2.6
     - 0.0%
   * - combinational logic, g_lane1.u_lane1.u_fuse
     - 5,786
     - 658.5
     - 3.5%
   * - combinational logic, g_lane1.u_lane1.u_lane_ctrl
     - 1,294
     - 129.9
     - 0.7%
   * - combinational logic, g_lane1.u_lane1.u_match
     - 14,540
     - 1,460.4
     - 7.8%
   * - combinational logic, g_lane1.u_lane1.u_pval0
     - 43
     - 2.9
     - 0.0%
   * - combinational logic, g_lane1.u_lane1.u_pval1
     - 49
     - 3.6
     - 0.0%
   * - combinational logic, g_lane1.u_lane1.u_pwgt0
     - 51
     - 3.3
     - 0.0%
   * - combinational logic, g_lane1.u_lane1.u_pwgt1
     - 66
     - 5.1
     - 0.0%
   * - combinational logic, g_lane1.u_lane1.u_scatter
     - 3,770
     - 397.7
     - 2.1%
   * - combinational logic, g_lane1.u_lane1.u_win0
     - 105
     - 9.8
     - 0.1%
   * - combinational logic, g_lane1.u_lane1.u_win1
     - 162
     - 16.5
     - 0.1%
   * - combinational logic, u_apb
     - 203
     - 20.2
     - 0.1%
   * - combinational logic, u_cdc
     - 558
     - 49.3
     - 0.3%
   * - combinational logic, u_gvec
     - 990
     - 106.4
     - 0.6%
   * - combinational logic, u_reset
     - 12
     - 0.8
     - 0.0%
   * - combinational logic, u_sched
     - 440
     - 45.8
     - 0.2%
   * - combinational logic, u_stream
     - 3,595
     - 356.7
     - 1.9%
   * - combinational logic, top level
     - 1,642
     - 143.2
     - 0.8%
   * - **standard cells, taps aside**
     - **112,905**
     - **18,674.8**
     - **100.0%**
   * - taps
     - 8,129
     - 237.0
     - 
   * - SRAMs
     - 16
     - 17,460.2
     - 
   * - core
     - 
     - 52,794.6
     - 
   * - utilization, (cells + taps + SRAMs) / core
     - 
     - 68.89%
     - 

.. list-table:: Standard cells against the synthesized netlist
   :header-rows: 1

   * - change
     - cells
     - area (um2)
   * - scan swap, SDFH over DFFHQN of the synthesized size
     - 27,342
     - +1,993.2
   * - registers behind a clock gate upsized
     - 627
     - +13.1
   * - registers behind a clock gate downsized
     - 2
     - -0.0
   * - free-running registers upsized
     - 664
     - +20.5
   * - free-running registers downsized
     - 16
     - -0.3
   * - clock gates upsized
     - 257
     - +110.0
   * - combinational logic upsized
     - 4,228
     - +74.4
   * - combinational logic downsized
     - 531
     - -15.5
   * - threshold changed L to SL, same size
     - 5,436
     - 0.0
   * - threshold changed SL to L, same size
     - 7,990
     - 0.0
   * - cells added by the layout flow
     - 16,828
     - +1,450.5
   * - synthesized cells no longer in the layout
     - 1,784
     - -174.7

.. list-table:: Threshold mix of the standard cells, taps aside
   :header-rows: 1

   * - threshold
     - cells
     - share
     - area (um2)
     - power (mW)
     - leakage (mW)
   * - LVT
     - 96,663
     - 85.6%
     - 16,430.7
     - 48.06
     - 0.13
   * - SLVT
     - 16,242
     - 14.4%
     - 2,244.1
     - 8.94
     - 0.19

.. list-table:: Clock-tree cells by master
   :header-rows: 1

   * - master
     - cells
     - area (um2)
     - mW
   * - BUFx10_ASAP7_75t_L
     - 557
     - 113.7
     - 6.796
   * - BUFx6f_ASAP7_75t_L
     - 491
     - 71.6
     - 2.043
   * - BUFx12f_ASAP7_75t_L
     - 152
     - 39.9
     - 1.920
   * - BUFx16f_ASAP7_75t_L
     - 66
     - 21.2
     - 1.095
   * - ICGx8DC_ASAP7_75t_SL
     - 197
     - 137.9
     - 0.691
   * - BUFx8_ASAP7_75t_L
     - 103
     - 18.0
     - 0.368
   * - BUFx4f_ASAP7_75t_L
     - 168
     - 19.6
     - 0.335
   * - BUFx12_ASAP7_75t_L
     - 42
     - 9.8
     - 0.262
   * - BUFx5_ASAP7_75t_L
     - 127
     - 14.8
     - 0.249
   * - BUFx3_ASAP7_75t_L
     - 87
     - 7.6
     - 0.244
   * - BUFx4_ASAP7_75t_L
     - 29
     - 3.0
     - 0.115
   * - ICGx8DC_ASAP7_75t_L
     - 21
     - 14.7
     - 0.107
   * - BUFx2_ASAP7_75t_L
     - 58
     - 4.2
     - 0.099
   * - BUFx24_ASAP7_75t_L
     - 13
     - 5.7
     - 0.056
   * - ICGx5p33DC_ASAP7_75t_L
     - 22
     - 15.4
     - 0.022
   * - ICGx6p67DC_ASAP7_75t_L
     - 9
     - 6.3
     - 0.022
   * - ICGx6p67DC_ASAP7_75t_SL
     - 2
     - 1.4
     - 0.004
   * - ICGx3_ASAP7_75t_SL
     - 2
     - 0.6
     - 0.003
   * - ICGx4_ASAP7_75t_SL
     - 2
     - 0.6
     - 0.003
   * - ICGx3_ASAP7_75t_L
     - 1
     - 0.3
     - 0.002
   * - ICGx1_ASAP7_75t_L
     - 1
     - 0.3
     - 0.002
   * - ICGx4_ASAP7_75t_L
     - 1
     - 0.3
     - 0.001
