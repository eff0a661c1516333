# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan shift holds scan_en high, which opens every clock gate and selects the
# scan input of every scan flop, and test_mode high, which drives the logic
# resets straight from the reset pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
# The reset pins stay inactive while the chains shift, as the scan shift run
# of the netlist holds them.
set_case_analysis 1 [get_ports {rst_n presetn}]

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
# The tester loads every output alike in shift.
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# CORE CLOCK
# Every port has 30% of the shift period each way.
set core_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  s_lr_tdata[*] s_lr_tvalid s_lr_tlast s_win_tdata[*] s_win_tvalid s_win_tlast s_pri_tdata[*] s_pri_tvalid s_pri_tlast m_fus_tready}]
set_input_delay {*}$core_clock -max 3000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  s_lr_tready s_win_tready s_pri_tready m_fus_tdata[*] m_fus_tvalid m_fus_tlast}]
set_output_delay {*}$core_clock -max 3000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# APB CLOCK
set apb_inputs [get_ports {scan_in[7] psel penable pwrite paddr[*] pwdata[*]}]
set_input_delay {*}$apb_clock -max 3000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set apb_outputs [get_ports {scan_out[7] prdata[*] pready pslverr}]
set_output_delay {*}$apb_clock -max 3000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# CROSSINGS
# The clocks stay asynchronous in shift. Every path between them ends at a
# synchronizer's first stage or at a held word, so each is bounded by one
# period and has no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
