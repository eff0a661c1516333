# CLOCKS
# The core period at SS, 0.63 V, 100 C is the design's own: 666.7 ps for the
# two-lane block's 1.5 GHz grade, 740.7 ps for the one-lane 8K60 derivative.
set core_period $::env(CORE_PERIOD_PS)
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds the scan controls low: scan_en selects the functional
# data at every scan flop and opens no clock gate, and test_mode keeps the
# reset chains in the reset paths.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM models have one view for every corner, so their delays get twice
# the derate of the cells.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports {s_lr_tready s_win_tready s_pri_tready m_fus_tdata[*] m_fus_tvalid m_fus_tlast}]
set_load 10 [get_ports {prdata[*] pready pslverr scan_out[*]}]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# CORE CLOCK: STREAMS
set fabric_inputs [get_ports {s_lr_tdata[*] s_lr_tvalid s_lr_tlast s_win_tdata[*] s_win_tvalid s_win_tlast m_fus_tready}]
set_input_delay {*}$core_clock -max 333 $fabric_inputs
set_input_delay {*}$core_clock -min 0 $fabric_inputs
set prior_inputs [get_ports {s_pri_tdata[*] s_pri_tvalid s_pri_tlast}]
set_input_delay {*}$core_clock -max 296 $prior_inputs
set_input_delay {*}$core_clock -min 0 $prior_inputs
set stream_outputs [get_ports {s_lr_tready s_win_tready s_pri_tready m_fus_tdata[*] m_fus_tvalid m_fus_tlast}]
set_output_delay {*}$core_clock -max 370 $stream_outputs
set_output_delay {*}$core_clock -min 0 $stream_outputs

# CORE CLOCK: SCAN
set core_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -max 333 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -max 370 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs

# APB CLOCK
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_input_delay {*}$apb_clock -max 2500 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$apb_clock -max 2500 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs
set_input_delay {*}$apb_clock -max 333 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_clock -max 370 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[7]}]

# RESETS
# The reset pins are asynchronous to their clocks. With test_mode low they
# act only through the first stage of their own reset chain, and the bypass
# to the logic and the port gates is off. Every path from them is bounded by
# one period of their own clock instead of a port budget, and has no hold
# check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# CROSSINGS
# Every path between clk and pclk ends at a synchronizer's first stage or at a
# held word that a synchronized strobe loads two or more cycles later. Each is
# bounded by one core period, the shorter of the two, and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
