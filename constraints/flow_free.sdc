# LAYOUT FLOW ONLY
# Appended to the functional constraints for the layout flow. The flow leaves
# the scan enable and test mode free, so that their buffer trees are repaired
# for slew like any other net and the shift paths get hold repair; a net
# under case analysis is skipped by the repair. The sign-off modes hold both
# by case analysis.
unset_case_analysis [get_ports {scan_en test_mode}]
# Both are static in the functional mode, so no path from them is timed.
set_false_path -from [get_ports {scan_en test_mode}]

# SRAM HOLD MARGIN
# Before routing, the flow's estimate reads hold at the SRAM inputs 11 ps too
# well at the 90th percentile, 7 ps more than at the registers, so their
# clock pins carry 7 ps more hold uncertainty in the flow. The repair on
# extracted wires keeps it, and takes the SRAM inputs to 14 ps. Each lane
# has eight SRAMs.
set sram_clock_pins [get_pins -hierarchical */u_ram/clk]
set sram_count [expr {8 * $::env(DESIGN_LANES)}]
if {[llength $sram_clock_pins] != $sram_count} {
  error "expected $sram_count SRAM clock pins, found [llength $sram_clock_pins]"
}
set_clock_uncertainty -hold 15 $sram_clock_pins

# RESET BYPASS
# With test_mode free, a reset pin reaches the logic and the stream ports
# through its test-mode bypass gate as well. That path exists only with
# test_mode high, which no functional or shift mode of the sign-off has (both
# hold test_mode by case analysis), and at 666.7 ps it set a reset pin's
# bound of one period against an output budget of 370 ps on the placed
# trial (rst_n to m_fus_tvalid, -40.5 ps). The flow leaves it untimed.
set reset_unit $::env(DESIGN_PREFIX)u_reset
set_false_path -from [get_ports {rst_n presetn}] -through [get_pins "$reset_unit/u_core_bypass/*/Y $reset_unit/u_apb_bypass/*/Y"]
