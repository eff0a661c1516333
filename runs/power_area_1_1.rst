Where the power and area are, release 1.1
=========================================

The release 1.1 record run (run record ``release_1_1.rst``) signed off at
140.9 mW on the workload at TT and 66.5% utilization. The tables at the end
were written by ``make power-tables`` (the script ``flow/power_area.py``)
from that run's own output and are pasted unedited, as for release 1.0
(``power_area_1_0.rst``, which also says how the figures reconcile with the
sign-off report). The script's reconciliation table below shows no
difference above 0.001 mW.

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0
     - release 1.1
   * - registers behind a clock gate
     - 16,554, 6.36 mW
     - 22,319, 13.61 mW
   * - free-running registers
     - 10,800, 21.25 mW
     - 3,251, 5.75 mW
   * - clock gates
     - 258, 0.86 mW
     - 365, 1.29 mW
   * - clock-tree buffers
     - 1,893, 13.58 mW
     - 1,384, 9.44 mW
   * - hold buffers
     - 8,234, 0.69 mW
     - 7,005, 0.71 mW
   * - repair buffers
     - 5,692, 2.77 mW
     - 5,425, 2.59 mW
   * - combinational logic
     - 69,474, 11.50 mW
     - 64,285, 10.73 mW
   * - standard cells
     - 57.00 mW, 18,674.8 um2
     - 44.11 mW, 17,415.3 um2
   * - SRAMs (estimate)
     - 96.73 mW
     - 96.84 mW
   * - block
     - 153.74 mW, 68.9%
     - 140.95 mW, 66.5%

What the tables show
--------------------

- Standard-cell power fell by 12.9 mW, 22.6%. The free-running registers
  gave 15.5 mW of it: 7,549 fewer of them, and 1,790 registers fewer in all
  with the SRAM wrappers' hold gone. Behind their gates, the registers now
  cost 0.61 uW each on average against 1.77 uW on the free clock.
- The tree lost 509 buffers and 4.1 mW, since fewer sinks hang on the free
  clock and the gated subtrees toggle only when open.
- The 3,251 registers still on the free clock are control state, the stream
  and APB port registers and the crossings' receivers, which the
  specification keeps on their multiplexers, and groups of fewer than 8
  bits.
- Hold buffers stayed near 0.7 mW although the margins before routing rose
  from 10 and 16 ps to 11 and 18 ps. Repair buffers fell from 5,692 to
  5,425 cells, although setup is now repaired to 12 ps before routing.
- Standard-cell area fell by 1,259 um2: the 1,790 wrapper registers and
  their multiplexers, and the hold multiplexers of the 475 bits that
  synthesis gated.
- The SRAM figure is an estimate, as in release 1.0. It rose by 0.11 mW,
  since the wrappers now leave the macros' outputs as they are.

What was not checked
--------------------

As for release 1.0: the script does not trace the enable of a free-running
register, the activity comes from a simulation without cell delays (no
glitch power), power is at TT only, and every SRAM figure is an estimate.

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
     - 22,319
     - 11.65
     - 1.86
     - 0.10
     - 13.61
     - 30.9%
   * - free-running registers
     - 3,251
     - 5.50
     - 0.23
     - 0.02
     - 5.75
     - 13.0%
   * - clock gates
     - 365
     - 0.89
     - 0.38
     - 0.02
     - 1.29
     - 2.9%
   * - clock-tree buffers
     - 1,384
     - 2.96
     - 6.44
     - 0.04
     - 9.44
     - 21.4%
   * - hold buffers
     - 7,005
     - 0.25
     - 0.45
     - 0.00
     - 0.71
     - 1.6%
   * - repair buffers
     - 5,425
     - 0.47
     - 2.09
     - 0.03
     - 2.59
     - 5.9%
   * - combinational logic
     - 64,285
     - 4.37
     - 6.22
     - 0.15
     - 10.73
     - 24.3%
   * - **standard cells**
     - **104,034**
     - **26.08**
     - **17.68**
     - **0.35**
     - **44.11**
     - **100.0%**
   * - SRAMs, typical Liberty (16, estimate)
     - 16
     - 58.19
     - 0.59
     - 2.06
     - 60.84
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
     - **140.95**
     - 

.. list-table:: Reconciliation with the sign-off report (mW)
   :header-rows: 1

   * - figure
     - sign-off
     - these tables
     - difference
   * - power_mw
     - 140.948
     - 140.948
     - -0.000
   * - internal_power_mw
     - 84.265
     - 84.265
     - +0.000
   * - switching_power_mw
     - 18.267
     - 18.267
     - +0.000
   * - leakage_power_mw
     - 2.417
     - 2.417
     - +0.000
   * - clock_power_mw
     - 10.726
     - 10.726
     - +0.000
   * - sequential_power_mw
     - 19.364
     - 19.364
     - +0.000
   * - combinational_power_mw
     - 14.022
     - 14.022
     - +0.000
   * - macro_power_mw
     - 96.837
     - 96.837
     - -0.000
   * - clock_power_mw (sign-off grouping)
     - 10.726
     - 10.726
     - +0.000
   * - sequential_power_mw (sign-off grouping)
     - 19.364
     - 19.364
     - +0.000
   * - combinational_power_mw (sign-off grouping)
     - 14.022
     - 14.022
     - +0.000
   * - macro_power_mw (sign-off grouping)
     - 96.837
     - 96.837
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
     - 0.31
     - 0.00
     - 0.31
   * - u_lane0.u_accum
     - 0.33
     - 0.07
     - 0.14
     - 0.00
     - 0.00
     - 0.00
     - 0.14
     - 0.01
     - 0.68
   * - u_lane0.u_cur0
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - u_lane0.u_cur1
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - u_lane0.u_fuse
     - 1.97
     - 0.21
     - 0.18
     - 0.00
     - 0.00
     - 0.00
     - 1.59
     - 0.03
     - 3.95
   * - u_lane0.u_lane_ctrl
     - 0.37
     - 0.24
     - 0.07
     - 0.00
     - 0.00
     - 0.00
     - 0.07
     - 0.01
     - 0.74
   * - u_lane0.u_match
     - 3.94
     - 0.17
     - 0.16
     - 0.00
     - 0.00
     - 0.00
     - 2.58
     - 0.05
     - 6.85
   * - u_lane0.u_pval0
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - u_lane0.u_pval1
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - u_lane0.u_pwgt0
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - u_lane0.u_pwgt1
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - u_lane0.u_scatter
     - 0.22
     - 0.50
     - 0.11
     - 0.00
     - 0.00
     - 0.00
     - 0.20
     - 0.03
     - 1.02
   * - u_lane0.u_win0
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - u_lane0.u_win1
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - g_lane1.u_lane1 own logic
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.31
     - 0.00
     - 0.31
   * - g_lane1.u_lane1.u_accum
     - 0.32
     - 0.07
     - 0.14
     - 0.00
     - 0.00
     - 0.00
     - 0.12
     - 0.01
     - 0.66
   * - g_lane1.u_lane1.u_cur0
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - g_lane1.u_lane1.u_cur1
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - g_lane1.u_lane1.u_fuse
     - 1.96
     - 0.21
     - 0.17
     - 0.00
     - 0.00
     - 0.00
     - 1.57
     - 0.03
     - 3.92
   * - g_lane1.u_lane1.u_lane_ctrl
     - 0.38
     - 0.24
     - 0.08
     - 0.00
     - 0.00
     - 0.00
     - 0.06
     - 0.01
     - 0.76
   * - g_lane1.u_lane1.u_match
     - 3.91
     - 0.17
     - 0.12
     - 0.00
     - 0.00
     - 0.00
     - 2.67
     - 0.05
     - 6.87
   * - g_lane1.u_lane1.u_pval0
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - g_lane1.u_lane1.u_pval1
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - g_lane1.u_lane1.u_pwgt0
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - g_lane1.u_lane1.u_pwgt1
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - g_lane1.u_lane1.u_scatter
     - 0.22
     - 0.50
     - 0.10
     - 0.00
     - 0.00
     - 0.00
     - 0.19
     - 0.02
     - 1.01
   * - g_lane1.u_lane1.u_win0
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - g_lane1.u_lane1.u_win1
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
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
     - 0.29
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.29
   * - u_gvec
     - 0.00
     - 0.26
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.26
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
     - 0.05
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.06
   * - u_stream
     - 0.00
     - 2.76
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.59
     - 0.01
     - 3.34
   * - top level
     - 0.00
     - 0.00
     - 0.00
     - 9.44
     - 0.71
     - 2.59
     - 0.30
     - 0.08
     - 13.03
   * - **standard cells**
     - **13.61**
     - **5.75**
     - **1.29**
     - **9.44**
     - **0.71**
     - **2.59**
     - **10.73**
     - **0.35**
     - **44.11**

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
     - 0.111
     - 0.025
   * - u_lane0.u_accum.g_entry[*].u_entry_gate
     - 32
     - 2.6 to 3.3%
     - 960
     - 0.099
     - 0.085
   * - u_lane0.u_accum.g_port[*].u_port_gate
     - 4
     - 21.4 to 25.9%
     - 220
     - 0.122
     - 0.025
   * - u_lane0.u_fuse.g_slot[*].g_quarter[*].u_quarter_gate
     - 12
     - 6.6 to 6.7%
     - 432
     - 0.215
     - 0.035
   * - u_lane0.u_fuse.g_stage[*].u_stage_gate
     - 6
     - 80.0%
     - 694
     - 1.566
     - 0.109
   * - u_lane0.u_fuse.u_bilinear.g_slot[*].u_left_gate
     - 4
     - 0.6 to 0.8%
     - 600
     - 0.046
     - 0.007
   * - u_lane0.u_fuse.u_bilinear.g_slot[*].u_right_gate
     - 4
     - 0.6 to 0.8%
     - 400
     - 0.028
     - 0.007
   * - u_lane0.u_fuse.u_issue_gate
     - 1
     - 40.1%
     - 8
     - 0.010
     - 0.007
   * - u_lane0.u_fuse.u_position_gate
     - 1
     - 40.0%
     - 7
     - 0.007
     - 0.006
   * - u_lane0.u_fuse.u_prior_gate
     - 1
     - 40.0%
     - 72
     - 0.092
     - 0.007
   * - u_lane0.u_fuse.u_tile_gate
     - 1
     - 0.2%
     - 23
     - 0.000
     - 0.002
   * - u_lane0.u_lane_ctrl.u_load.g_assembly[*].u_part_gate
     - 3
     - 3.9 to 6.4%
     - 240
     - 0.061
     - 0.007
   * - u_lane0.u_lane_ctrl.u_load.u_carry_high_gate
     - 1
     - 1.9%
     - 40
     - 0.003
     - 0.001
   * - u_lane0.u_lane_ctrl.u_load.u_carry_low_gate
     - 1
     - 3.8%
     - 40
     - 0.006
     - 0.001
   * - u_lane0.u_lane_ctrl.u_load.u_lr_beat_gate
     - 1
     - 34.9%
     - 80
     - 0.099
     - 0.005
   * - u_lane0.u_lane_ctrl.u_load.u_pri_beat_gate
     - 1
     - 20.0%
     - 144
     - 0.097
     - 0.002
   * - u_lane0.u_lane_ctrl.u_load.u_win_beat_gate
     - 1
     - 9.4%
     - 160
     - 0.050
     - 0.002
   * - u_lane0.u_lane_ctrl.u_vectors.clockgate$_1
     - 1
     - 1.4%
     - 7
     - 0.000
     - 0.001
   * - u_lane0.u_lane_ctrl.u_vectors.clockgate$_2
     - 1
     - 1.4%
     - 7
     - 0.000
     - 0.001
   * - u_lane0.u_lane_ctrl.u_vectors.clockgate$_3
     - 1
     - 98.2%
     - 7
     - 0.011
     - 0.005
   * - u_lane0.u_lane_ctrl.u_vectors.clockgate$_4
     - 1
     - 98.2%
     - 7
     - 0.012
     - 0.017
   * - u_lane0.u_lane_ctrl.u_vectors.clockgate$_5
     - 1
     - 98.2%
     - 8
     - 0.013
     - 0.005
   * - u_lane0.u_lane_ctrl.u_vectors.clockgate$_6
     - 1
     - 98.2%
     - 7
     - 0.012
     - 0.013
   * - u_lane0.u_lane_ctrl.u_vectors.g_group[*].u_group_gate
     - 9
     - 0.1%
     - 126
     - 0.001
     - 0.008
   * - u_lane0.u_lane_ctrl.u_vectors.g_seam.g_row[*].u_row_gate
     - 4
     - 0.0%
     - 56
     - 0.000
     - 0.002
   * - u_lane0.u_lane_ctrl.u_vectors.u_vector_gate
     - 1
     - 0.2%
     - 14
     - 0.000
     - 0.001
   * - u_lane0.u_match.clockgate$_1
     - 1
     - 1.9%
     - 5
     - 0.000
     - 0.001
   * - u_lane0.u_match.clockgate$_2
     - 1
     - 1.9%
     - 5
     - 0.000
     - 0.001
   * - u_lane0.u_match.clockgate$_3
     - 1
     - 2.1%
     - 6
     - 0.001
     - 0.001
   * - u_lane0.u_match.clockgate$_4
     - 1
     - 2.1%
     - 6
     - 0.001
     - 0.001
   * - u_lane0.u_match.clockgate$_5
     - 1
     - 2.1%
     - 6
     - 0.000
     - 0.001
   * - u_lane0.u_match.g_acc[*].u_acc_gate
     - 8
     - 5.0 to 40.0%
     - 144
     - 0.145
     - 0.052
   * - u_lane0.u_match.g_block_row[*].u_row_gate
     - 16
     - 25.0%
     - 2,560
     - 1.864
     - 0.069
   * - u_lane0.u_match.u_arrive_gate
     - 1
     - 46.1%
     - 120
     - 0.193
     - 0.006
   * - u_lane0.u_match.u_buffer_gate
     - 1
     - 6.2%
     - 360
     - 0.094
     - 0.001
   * - u_lane0.u_match.u_centre_gate
     - 1
     - 0.5%
     - 10
     - 0.000
     - 0.001
   * - u_lane0.u_match.u_interp.u_sample_gate
     - 1
     - 15.0%
     - 528
     - 0.219
     - 0.001
   * - u_lane0.u_match.u_interp.u_vertical_gate
     - 1
     - 17.9%
     - 216
     - 0.129
     - 0.005
   * - u_lane0.u_match.u_queue_gate
     - 1
     - 1.4%
     - 18
     - 0.001
     - 0.001
   * - u_lane0.u_match.u_sad.u_difference_gate
     - 1
     - 50.0%
     - 560
     - 0.847
     - 0.003
   * - u_lane0.u_match.u_sad.u_sum_gate
     - 1
     - 50.0%
     - 91
     - 0.169
     - 0.007
   * - u_lane0.u_match.u_shift_gate
     - 1
     - 11.6%
     - 126
     - 0.035
     - 0.003
   * - u_lane0.u_match.u_word_gate
     - 1
     - 52.3%
     - 150
     - 0.238
     - 0.007
   * - u_lane0.u_scatter.clockgate$_1
     - 1
     - 1.3%
     - 8
     - 0.000
     - 0.002
   * - u_lane0.u_scatter.clockgate$_2
     - 1
     - 1.3%
     - 8
     - 0.000
     - 0.002
   * - u_lane0.u_scatter.clockgate$_3
     - 1
     - 1.3%
     - 8
     - 0.000
     - 0.002
   * - u_lane0.u_scatter.clockgate$_4
     - 1
     - 21.1%
     - 5
     - 0.004
     - 0.005
   * - u_lane0.u_scatter.clockgate$_5
     - 1
     - 21.1%
     - 5
     - 0.006
     - 0.004
   * - u_lane0.u_scatter.g_pair[*].g_source[*].g_row[*].u_stream.clockgate$_1
     - 6
     - 4.1 to 11.1%
     - 30
     - 0.008
     - 0.019
   * - u_lane0.u_scatter.g_pair[*].g_source[*].g_row[*].u_stream.clockgate$_2
     - 6
     - 4.1 to 11.1%
     - 24
     - 0.007
     - 0.021
   * - u_lane0.u_scatter.g_pair[*].g_source[*].g_row[*].u_stream.u_segment_gate
     - 18
     - 0.0 to 0.7%
     - 1,440
     - 0.094
     - 0.039
   * - u_lane0.u_scatter.u_tap_gate
     - 1
     - 45.5%
     - 88
     - 0.100
     - 0.009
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
     - 0.109
     - 0.028
   * - g_lane1.u_lane1.u_accum.g_entry[*].u_entry_gate
     - 32
     - 2.7 to 3.1%
     - 960
     - 0.096
     - 0.093
   * - g_lane1.u_lane1.u_accum.g_port[*].u_port_gate
     - 4
     - 22.0 to 24.5%
     - 220
     - 0.118
     - 0.023
   * - g_lane1.u_lane1.u_fuse.g_slot[*].g_quarter[*].u_quarter_gate
     - 12
     - 6.6 to 6.7%
     - 432
     - 0.196
     - 0.034
   * - g_lane1.u_lane1.u_fuse.g_stage[*].u_stage_gate
     - 6
     - 80.0%
     - 694
     - 1.578
     - 0.103
   * - g_lane1.u_lane1.u_fuse.u_bilinear.g_slot[*].u_left_gate
     - 4
     - 0.6 to 0.8%
     - 600
     - 0.046
     - 0.007
   * - g_lane1.u_lane1.u_fuse.u_bilinear.g_slot[*].u_right_gate
     - 4
     - 0.6 to 0.8%
     - 400
     - 0.029
     - 0.007
   * - g_lane1.u_lane1.u_fuse.u_issue_gate
     - 1
     - 40.1%
     - 8
     - 0.012
     - 0.007
   * - g_lane1.u_lane1.u_fuse.u_position_gate
     - 1
     - 40.0%
     - 7
     - 0.007
     - 0.007
   * - g_lane1.u_lane1.u_fuse.u_prior_gate
     - 1
     - 40.0%
     - 72
     - 0.092
     - 0.008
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
     - 0.063
     - 0.006
   * - g_lane1.u_lane1.u_lane_ctrl.u_load.u_carry_high_gate
     - 1
     - 1.9%
     - 40
     - 0.003
     - 0.001
   * - g_lane1.u_lane1.u_lane_ctrl.u_load.u_carry_low_gate
     - 1
     - 3.8%
     - 40
     - 0.006
     - 0.001
   * - g_lane1.u_lane1.u_lane_ctrl.u_load.u_lr_beat_gate
     - 1
     - 35.3%
     - 80
     - 0.111
     - 0.006
   * - g_lane1.u_lane1.u_lane_ctrl.u_load.u_pri_beat_gate
     - 1
     - 20.2%
     - 144
     - 0.097
     - 0.006
   * - g_lane1.u_lane1.u_lane_ctrl.u_load.u_win_beat_gate
     - 1
     - 9.5%
     - 160
     - 0.051
     - 0.002
   * - g_lane1.u_lane1.u_lane_ctrl.u_vectors.clockgate$_1
     - 1
     - 1.4%
     - 7
     - 0.001
     - 0.001
   * - g_lane1.u_lane1.u_lane_ctrl.u_vectors.clockgate$_2
     - 1
     - 1.4%
     - 7
     - 0.001
     - 0.001
   * - g_lane1.u_lane1.u_lane_ctrl.u_vectors.clockgate$_3
     - 1
     - 98.2%
     - 7
     - 0.011
     - 0.004
   * - g_lane1.u_lane1.u_lane_ctrl.u_vectors.clockgate$_4
     - 1
     - 98.2%
     - 7
     - 0.012
     - 0.015
   * - g_lane1.u_lane1.u_lane_ctrl.u_vectors.clockgate$_5
     - 1
     - 98.2%
     - 8
     - 0.013
     - 0.005
   * - g_lane1.u_lane1.u_lane_ctrl.u_vectors.clockgate$_6
     - 1
     - 98.2%
     - 7
     - 0.011
     - 0.017
   * - g_lane1.u_lane1.u_lane_ctrl.u_vectors.g_group[*].u_group_gate
     - 9
     - 0.1%
     - 126
     - 0.001
     - 0.008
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
   * - g_lane1.u_lane1.u_match.clockgate$_1
     - 1
     - 1.9%
     - 5
     - 0.000
     - 0.001
   * - g_lane1.u_lane1.u_match.clockgate$_2
     - 1
     - 1.9%
     - 5
     - 0.000
     - 0.001
   * - g_lane1.u_lane1.u_match.clockgate$_3
     - 1
     - 2.1%
     - 6
     - 0.001
     - 0.001
   * - g_lane1.u_lane1.u_match.clockgate$_4
     - 1
     - 2.1%
     - 6
     - 0.001
     - 0.001
   * - g_lane1.u_lane1.u_match.clockgate$_5
     - 1
     - 2.1%
     - 6
     - 0.000
     - 0.001
   * - g_lane1.u_lane1.u_match.g_acc[*].u_acc_gate
     - 8
     - 5.0 to 40.0%
     - 144
     - 0.145
     - 0.048
   * - g_lane1.u_lane1.u_match.g_block_row[*].u_row_gate
     - 16
     - 25.0%
     - 2,560
     - 1.859
     - 0.046
   * - g_lane1.u_lane1.u_match.u_arrive_gate
     - 1
     - 46.1%
     - 120
     - 0.185
     - 0.008
   * - g_lane1.u_lane1.u_match.u_buffer_gate
     - 1
     - 6.2%
     - 360
     - 0.092
     - 0.001
   * - g_lane1.u_lane1.u_match.u_centre_gate
     - 1
     - 0.5%
     - 10
     - 0.000
     - 0.001
   * - g_lane1.u_lane1.u_match.u_interp.u_sample_gate
     - 1
     - 15.0%
     - 528
     - 0.223
     - 0.002
   * - g_lane1.u_lane1.u_match.u_interp.u_vertical_gate
     - 1
     - 17.9%
     - 216
     - 0.131
     - 0.001
   * - g_lane1.u_lane1.u_match.u_queue_gate
     - 1
     - 1.4%
     - 18
     - 0.001
     - 0.001
   * - g_lane1.u_lane1.u_match.u_sad.u_difference_gate
     - 1
     - 50.0%
     - 560
     - 0.833
     - 0.003
   * - g_lane1.u_lane1.u_match.u_sad.u_sum_gate
     - 1
     - 50.0%
     - 91
     - 0.149
     - 0.007
   * - g_lane1.u_lane1.u_match.u_shift_gate
     - 1
     - 11.6%
     - 126
     - 0.036
     - 0.003
   * - g_lane1.u_lane1.u_match.u_word_gate
     - 1
     - 52.3%
     - 150
     - 0.254
     - 0.002
   * - g_lane1.u_lane1.u_scatter.clockgate$_1
     - 1
     - 1.3%
     - 8
     - 0.000
     - 0.002
   * - g_lane1.u_lane1.u_scatter.clockgate$_2
     - 1
     - 1.3%
     - 8
     - 0.000
     - 0.002
   * - g_lane1.u_lane1.u_scatter.clockgate$_3
     - 1
     - 1.3%
     - 8
     - 0.000
     - 0.002
   * - g_lane1.u_lane1.u_scatter.clockgate$_4
     - 1
     - 21.0%
     - 5
     - 0.004
     - 0.004
   * - g_lane1.u_lane1.u_scatter.clockgate$_5
     - 1
     - 21.0%
     - 5
     - 0.005
     - 0.004
   * - g_lane1.u_lane1.u_scatter.g_pair[*].g_source[*].g_row[*].u_stream.clockgate$_1
     - 6
     - 3.8 to 11.0%
     - 30
     - 0.008
     - 0.020
   * - g_lane1.u_lane1.u_scatter.g_pair[*].g_source[*].g_row[*].u_stream.clockgate$_2
     - 6
     - 3.8 to 11.0%
     - 24
     - 0.007
     - 0.022
   * - g_lane1.u_lane1.u_scatter.g_pair[*].g_source[*].g_row[*].u_stream.u_segment_gate
     - 18
     - 0.0 to 0.7%
     - 1,440
     - 0.094
     - 0.035
   * - g_lane1.u_lane1.u_scatter.u_tap_gate
     - 1
     - 44.8%
     - 88
     - 0.098
     - 0.009
   * - g_lane1.u_lane1.u_scatter.u_tile_gate
     - 1
     - 0.2%
     - 135
     - 0.001
     - 0.002
   * - u_gvec.clockgate$_1
     - 1
     - 0.0%
     - 8
     - 0.000
     - 0.001
   * - u_gvec.clockgate$_2
     - 1
     - 0.0%
     - 7
     - 0.000
     - 0.001
   * - u_gvec.clockgate$_3
     - 1
     - 0.0%
     - 7
     - 0.000
     - 0.001
   * - u_gvec.clockgate$_4
     - 1
     - 0.0%
     - 7
     - 0.000
     - 0.001
   * - u_gvec.clockgate$_5
     - 1
     - 0.0%
     - 7
     - 0.000
     - 0.001
   * - u_gvec.clockgate$_6
     - 1
     - 0.0%
     - 7
     - 0.000
     - 0.001
   * - u_gvec.clockgate$_7
     - 1
     - 0.0%
     - 7
     - 0.000
     - 0.001
   * - u_gvec.clockgate$_8
     - 1
     - 0.0%
     - 7
     - 0.000
     - 0.001
   * - u_gvec.clockgate$_9
     - 1
     - 0.0%
     - 7
     - 0.000
     - 0.001
   * - u_sched.clockgate$_1
     - 1
     - 0.0%
     - 8
     - 0.000
     - 0.001
   * - u_sched.clockgate$_10
     - 1
     - 0.2%
     - 8
     - 0.000
     - 0.001
   * - u_sched.clockgate$_11
     - 1
     - 0.0%
     - 8
     - 0.000
     - 0.001
   * - u_sched.clockgate$_12
     - 1
     - 0.2%
     - 8
     - 0.000
     - 0.001
   * - u_sched.clockgate$_2
     - 1
     - 0.0%
     - 8
     - 0.000
     - 0.002
   * - u_sched.clockgate$_3
     - 1
     - 0.0%
     - 8
     - 0.000
     - 0.001
   * - u_sched.clockgate$_4
     - 1
     - 0.0%
     - 8
     - 0.000
     - 0.001
   * - u_sched.clockgate$_5
     - 1
     - 0.0%
     - 7
     - 0.000
     - 0.001
   * - u_sched.clockgate$_6
     - 1
     - 0.0%
     - 7
     - 0.000
     - 0.001
   * - u_sched.clockgate$_7
     - 1
     - 0.0%
     - 7
     - 0.000
     - 0.001
   * - u_sched.clockgate$_8
     - 1
     - 0.0%
     - 8
     - 0.000
     - 0.001
   * - u_sched.clockgate$_9
     - 1
     - 0.0%
     - 8
     - 0.000
     - 0.001
   * - no clock gate (free-running)
     - 
     - 
     - 3,251
     - 5.753
     - 

.. list-table:: Free-running registers, largest groups
   :header-rows: 1

   * - register
     - bits
     - enable found by synthesis
     - mW
     - cycles in which Q changes
   * - u_stream.u_fus.tdata[*]
     - 144
     - yes
     - 0.314
     - 24.6%
   * - u_stream.u_pri.head_data[*]
     - 144
     - yes
     - 0.297
     - 19.8%
   * - u_stream.u_pri.port_data[*]
     - 144
     - yes
     - 0.295
     - 19.8%
   * - u_stream.u_win.head_data[*]
     - 160
     - yes
     - 0.272
     - 5.5%
   * - u_stream.u_win.port_data[*]
     - 160
     - yes
     - 0.272
     - 5.5%
   * - u_stream.u_win.skid_data[*]
     - 160
     - yes
     - 0.249
     - 0.2%
   * - u_stream.u_fus.skid_data[*]
     - 144
     - yes
     - 0.245
     - 0.0%
   * - u_stream.u_pri.skid_data[*]
     - 144
     - yes
     - 0.224
     - 0.2%
   * - u_stream.u_lr.head_data[*]
     - 80
     - yes
     - 0.191
     - 20.6%
   * - u_stream.u_lr.port_data[*]
     - 80
     - yes
     - 0.167
     - 20.6%
   * - u_cdc.status_hold[*]
     - 52
     - yes
     - 0.156
     - 0.0%
   * - g_lane1.u_lane1.u_scatter.g_pair[*].g_source[*].g_row[*].u_stream.head[*]
     - 78
     - yes
     - 0.130
     - 0.2%
   * - u_lane0.u_scatter.g_pair[*].g_source[*].g_row[*].u_stream.head[*]
     - 78
     - yes
     - 0.129
     - 0.2%
   * - u_stream.u_lr.skid_data[*]
     - 80
     - yes
     - 0.125
     - 0.4%
   * - u_cdc.cfg_taken[*]
     - 37
     - yes
     - 0.063
     - 0.0%
   * - u_lane0.u_accum.entry_valid[*]
     - 32
     - yes
     - 0.057
     - 5.8%
   * - g_lane1.u_lane1.u_accum.entry_valid[*]
     - 32
     - yes
     - 0.057
     - 5.6%
   * - u_lane0.u_scatter.ring_limit[*][*]
     - 30
     - no
     - 0.054
     - 8.0%
   * - g_lane1.u_lane1.u_scatter.ring_limit[*][*]
     - 30
     - no
     - 0.054
     - 8.0%
   * - g_lane1.u_lane1.u_scatter.g_pair[*].g_source[*].g_row[*].u_stream.index[*]
     - 24
     - yes
     - 0.040
     - 0.5%
   * - 373 other groups
     - 1418
     - 
     - 2.362
     - 

.. list-table:: Standard-cell area by class (um2)
   :header-rows: 1

   * - class
     - cells
     - area
     - share of cells
   * - registers behind a clock gate
     - 22,319
     - 8,166.0
     - 46.9%
   * - free-running registers
     - 3,251
     - 1,194.1
     - 6.9%
   * - of which the scan swap
     - 
     - 1,863.2
     - 10.7%
   * - clock gates
     - 365
     - 219.9
     - 1.3%
   * - clock-tree buffers
     - 1,384
     - 208.5
     - 1.2%
   * - hold buffers
     - 7,005
     - 433.0
     - 2.5%
   * - repair buffers
     - 5,425
     - 542.9
     - 3.1%
   * - combinational logic, u_lane0 own logic
     - 1,795
     - 193.0
     - 1.1%
   * - combinational logic, u_lane0.u_accum
     - 1,947
     - 217.1
     - 1.2%
   * - combinational logic, u_lane0.u_cur0
     - 32
     - 3.1
     - 0.0%
   * - combinational logic, u_lane0.u_cur1
     - 29
     - 2.7
     - 0.0%
   * - combinational logic, u_lane0.u_fuse
     - 5,817
     - 658.1
     - 3.8%
   * - combinational logic, u_lane0.u_lane_ctrl
     - 1,127
     - 115.0
     - 0.7%
   * - combinational logic, u_lane0.u_match
     - 14,112
     - 1,415.5
     - 8.1%
   * - combinational logic, u_lane0.u_pval0
     - 24
     - 1.0
     - 0.0%
   * - combinational logic, u_lane0.u_pval1
     - 24
     - 1.0
     - 0.0%
   * - combinational logic, u_lane0.u_pwgt0
     - 32
     - 1.4
     - 0.0%
   * - combinational logic, u_lane0.u_pwgt1
     - 32
     - 1.4
     - 0.0%
   * - combinational logic, u_lane0.u_scatter
     - 3,647
     - 385.5
     - 2.2%
   * - combinational logic, u_lane0.u_win0
     - 18
     - 1.3
     - 0.0%
   * - combinational logic, u_lane0.u_win1
     - 18
     - 1.3
     - 0.0%
   * - combinational logic, g_lane1.u_lane1 own logic
     - 1,812
     - 194.0
     - 1.1%
   * - combinational logic, g_lane1.u_lane1.u_accum
     - 1,918
     - 215.3
     - 1.2%
   * - combinational logic, g_lane1.u_lane1.u_cur0
     - 25
     - 2.5
     - 0.0%
   * - combinational logic, g_lane1.u_lane1.u_cur1
     - 27
     - 2.7
     - 0.0%
   * - combinational logic, g_lane1.u_lane1.u_fuse
     - 5,772
     - 649.9
     - 3.7%
   * - combinational logic, g_lane1.u_lane1.u_lane_ctrl
     - 1,146
     - 115.2
     - 0.7%
   * - combinational logic, g_lane1.u_lane1.u_match
     - 14,245
     - 1,423.2
     - 8.2%
   * - combinational logic, g_lane1.u_lane1.u_pval0
     - 24
     - 1.0
     - 0.0%
   * - combinational logic, g_lane1.u_lane1.u_pval1
     - 24
     - 1.0
     - 0.0%
   * - combinational logic, g_lane1.u_lane1.u_pwgt0
     - 32
     - 1.4
     - 0.0%
   * - combinational logic, g_lane1.u_lane1.u_pwgt1
     - 32
     - 1.4
     - 0.0%
   * - combinational logic, g_lane1.u_lane1.u_scatter
     - 3,677
     - 385.4
     - 2.2%
   * - combinational logic, g_lane1.u_lane1.u_win0
     - 18
     - 1.4
     - 0.0%
   * - combinational logic, g_lane1.u_lane1.u_win1
     - 18
     - 1.4
     - 0.0%
   * - combinational logic, u_apb
     - 201
     - 20.2
     - 0.1%
   * - combinational logic, u_cdc
     - 552
     - 48.5
     - 0.3%
   * - combinational logic, u_gvec
     - 939
     - 99.3
     - 0.6%
   * - combinational logic, u_reset
     - 12
     - 0.8
     - 0.0%
   * - combinational logic, u_sched
     - 377
     - 36.6
     - 0.2%
   * - combinational logic, u_stream
     - 3,484
     - 352.6
     - 2.0%
   * - combinational logic, top level
     - 1,296
     - 99.3
     - 0.6%
   * - **standard cells, taps aside**
     - **104,034**
     - **17,415.3**
     - **100.0%**
   * - taps
     - 8,133
     - 237.2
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
     - 66.51%
     - 

.. list-table:: Standard cells against the synthesized netlist
   :header-rows: 1

   * - change
     - cells
     - area (um2)
   * - scan swap, SDFH over DFFHQN of the synthesized size
     - 25,558
     - +1,863.2
   * - registers behind a clock gate upsized
     - 1,649
     - +30.5
   * - registers behind a clock gate downsized
     - 8
     - -0.1
   * - free-running registers upsized
     - 198
     - +9.7
   * - free-running registers downsized
     - 5
     - -0.1
   * - clock gates upsized
     - 362
     - +124.1
   * - combinational logic upsized
     - 3,694
     - +59.0
   * - combinational logic downsized
     - 340
     - -8.6
   * - threshold changed L to SL, same size
     - 6,842
     - 0.0
   * - threshold changed SL to L, same size
     - 5,095
     - 0.0
   * - cells added by the layout flow
     - 14,491
     - +1,245.2
   * - synthesized cells no longer in the layout
     - 1,126
     - -114.6

.. list-table:: Threshold mix of the standard cells, taps aside
   :header-rows: 1

   * - threshold
     - cells
     - share
     - area (um2)
     - power (mW)
     - leakage (mW)
   * - LVT
     - 84,361
     - 81.1%
     - 14,742.6
     - 26.36
     - 0.11
   * - SLVT
     - 19,673
     - 18.9%
     - 2,672.7
     - 17.75
     - 0.24

.. list-table:: Clock-tree cells by master
   :header-rows: 1

   * - master
     - cells
     - area (um2)
     - mW
   * - BUFx6f_ASAP7_75t_SL
     - 443
     - 64.6
     - 2.055
   * - BUFx4f_ASAP7_75t_SL
     - 225
     - 26.2
     - 1.717
   * - BUFx12f_ASAP7_75t_SL
     - 122
     - 32.0
     - 1.658
   * - BUFx10_ASAP7_75t_SL
     - 112
     - 22.9
     - 0.999
   * - ICGx8DC_ASAP7_75t_SL
     - 214
     - 149.8
     - 0.905
   * - BUFx3_ASAP7_75t_SL
     - 173
     - 15.1
     - 0.820
   * - BUFx6f_ASAP7_75t_L
     - 17
     - 2.5
     - 0.454
   * - BUFx5_ASAP7_75t_SL
     - 123
     - 14.3
     - 0.399
   * - BUFx16f_ASAP7_75t_SL
     - 26
     - 8.3
     - 0.369
   * - BUFx8_ASAP7_75t_SL
     - 65
     - 11.4
     - 0.361
   * - BUFx24_ASAP7_75t_SL
     - 9
     - 3.9
     - 0.315
   * - BUFx2_ASAP7_75t_SL
     - 48
     - 3.5
     - 0.201
   * - ICGx6p67DC_ASAP7_75t_L
     - 23
     - 16.1
     - 0.117
   * - ICGx8DC_ASAP7_75t_L
     - 14
     - 9.8
     - 0.070
   * - BUFx4_ASAP7_75t_SL
     - 9
     - 0.9
     - 0.048
   * - ICGx6p67DC_ASAP7_75t_SL
     - 10
     - 7.0
     - 0.047
   * - ICGx2_ASAP7_75t_L
     - 35
     - 9.7
     - 0.040
   * - BUFx12_ASAP7_75t_SL
     - 12
     - 2.8
     - 0.039
   * - ICGx3_ASAP7_75t_SL
     - 22
     - 6.4
     - 0.032
   * - ICGx5p33DC_ASAP7_75t_L
     - 9
     - 6.3
     - 0.021
   * - ICGx3_ASAP7_75t_L
     - 11
     - 3.2
     - 0.016
   * - ICGx5p33DC_ASAP7_75t_SL
     - 5
     - 3.5
     - 0.016
   * - ICGx4_ASAP7_75t_L
     - 9
     - 2.8
     - 0.007
   * - ICGx2_ASAP7_75t_SL
     - 3
     - 0.8
     - 0.007
   * - ICGx4DC_ASAP7_75t_L
     - 3
     - 2.1
     - 0.003
   * - ICGx4_ASAP7_75t_SL
     - 1
     - 0.3
     - 0.003
   * - ICGx1_ASAP7_75t_L
     - 3
     - 0.8
     - 0.002
   * - ICGx5_ASAP7_75t_SL
     - 1
     - 0.3
     - 0.002
   * - ICGx2p67DC_ASAP7_75t_L
     - 1
     - 0.7
     - 0.001
   * - ICGx5_ASAP7_75t_L
     - 1
     - 0.3
     - 0.001
