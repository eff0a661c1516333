# Where each port of eco/patch.sv meets release 1.1's netlist, and the names
# of the patch's registers there. Braces expand as in a shell, the last group
# fastest, and give the port's bits from bit 0 up.
#
# KINDS
# qn REG      the QN net of register REG, its value inverted
# d REG       the net on the D pin of REG
# net NAME    a net of the base by name
# port NAME   the net behind the input buffer of port NAME
# clock REG   the clock net on the CLK pin of REG
# tree CLOCK  the nearest leaf of the tree of clock port CLOCK, for each flop
# tie VALUE   a tie-high and a tie-low cell for each bit, the one of VALUE connected
# take REG    the patch drives the D pin of REG in place of its old net
# reg NAME    the patch's register becomes NAME, bit for bit

# CLOCKS
clk               tree   clk
pclk              tree   pclk
stage_clock       clock  {u_lane0,g_lane1.u_lane1}/u_fuse/g_cell[{0,1}].u_blend/divisor[0]

# FUSION CELLS
# The rejection test is no single net of the RTL's. These nets carry its
# comparison in each cell, with or without W > 0: a random simulation of the
# divisors' fan-in against the test found them, and the equivalence proof of
# the ECO's netlist holds them.
reject            net    u_lane0/u_fuse/g_cell[0].u_blend/_1463_ u_lane0/u_fuse/g_cell[1].u_blend/_1512_ g_lane1.u_lane1/u_fuse/g_cell[0].u_blend/_1390_ g_lane1.u_lane1/u_fuse/g_cell[1].u_blend/_1478_
weight_n          qn     {u_lane0,g_lane1.u_lane1}/u_fuse/g_cell[{0,1}].u_blend/weight_1[{0..9}]
decayed_n         qn     {u_lane0,g_lane1.u_lane1}/u_fuse/g_cell[{0,1}].u_blend/decayed_1[{0..7}]
stage_valid_n     qn     {u_lane0,g_lane1.u_lane1}/u_fuse/stage_valid[3]

# CORE CONTROL
# The reset is the output of the test-mode choice in front of its buffer
# tree. The status nets are the load enables of status_hold, status_taken and
# the status copies, as synthesis mapped them.
core_rst_n        net    _2427_
apb_up_n          qn     u_reset/u_apb_state/q
busy_n            qn     u_sched/busy
busy_next         d      u_sched/busy
status_start      net    u_cdc/_0641_
status_capture_n  net    u_cdc/_0279_
status_commit     net    u_cdc/_0591_

# APB
core_up_n         qn     u_reset/u_core_state/q
copy_ready_n      qn     u_cdc/copy_ready
ready_n           qn     u_apb/ready_q
psel              port   psel
penable           port   penable
pwrite            port   pwrite
paddr             port   paddr[{2..11}]
revision          tie    0x12
prdata_next_old   d      u_apb/prdata[{0..25}]
error_next_old    d      u_apb/error_q
prdata_next       take   u_apb/prdata[{0..25}]
error_next        take   u_apb/error_q

# REGISTERS
rejected          reg    {u_lane0,g_lane1.u_lane1}/u_fuse/g_cell[{0,1}].u_blend/rejected
rejects_1         reg    u_stats/rejects_1[{0..3}]
frame_done_1      reg    u_stats/frame_done_1
count             reg    u_stats/count[{0..25}]
frame_rejected    reg    u_stats/rejected[{0..25}]
rejected_hold     reg    u_cdc/rejected_hold[{0..25}]
rejected_taken    reg    u_cdc/rejected_taken[{0..25}]
copy_rejected     reg    u_cdc/copy_rejected[{0..25}]
