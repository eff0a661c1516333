# LAYOUT FLOW ONLY
# Appended to the functional constraints for the layout flow. The flow leaves
# the scan enable and test mode free, so that their buffer trees are repaired
# for slew like any other net and the shift paths get hold repair; a net
# under case analysis is skipped by the repair. The sign-off modes hold both
# by case analysis.
unset_case_analysis [get_ports {scan_en test_mode}]
# Both are static in the functional mode, so no path from them is timed.
set_false_path -from [get_ports {scan_en test_mode}]
