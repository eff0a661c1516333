# CLOSURE STAGE ON THE ROUTED DATABASE
# The layout stages' routed database, copied in as 5_base, takes one scripted
# repair of what misses setup or hold on its extracted wires. Fill gives way
# and is laid again; only the nets that the repair touches are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_base.odb 5_base.sdc
set block [ord::get_db_block]

proc worst_figures {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts [format "close: %s: setup %.1f ps (total %.1f ps), hold %.1f ps" $label $setup $tns $hold]
}

set cells_before [llength [$block getInsts]]
remove_fillers

# REPAIR
# Setup is repaired to CLOSE_SETUP_MARGIN past zero and hold to the routed
# hold margin, on the extracted wires, with incremental routing after each
# round.
source $::env(CLOSE_REPAIR_SCRIPT)

# ROUTER CHECK
# The detailed router runs once more over the repaired wiring, which it
# leaves as it is where nothing is open, and writes its violation report.
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1

# FILL AND SAVE
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  error "close: the design has unrouted nets"
}
worst_figures "after the repair"
puts "close: [expr {[llength [$block getInsts]] - $cells_before}] cells more than the routed database, fill included"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
