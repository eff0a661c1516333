source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_base.odb 6_base.sdc
set block [ord::get_db_block]
source [file join [file dirname [info script]] metal_patch.tcl]

# BASE
# Every cell, fill included, stays as release 1.2 placed it.
proc cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

set base [cell_state $block]

# PATCH
global_route -start_incremental
set touched [apply_metal_patch $block $::env(METAL_PATCH)]

# ROUTING
# A net that lost a pin loses its wires, since they still reach that pin. The
# router takes every touched net up again in any case, so the new wiring is
# held to M2-M4 to leave the upper masks with removals only.
set report [open $::env(REPORTS_DIR)/metal_nets.txt w]
puts $report "net pins old_wires"
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  set wire [$net getWire]
  set old_wires routed
  if {$wire ne "NULL" && [dict exists $::metal_patch_left $name]} {
    odb::dbWire_destroy $wire
    set old_wires destroyed
  }
  puts $report "$name [llength [$net getITerms]] $old_wires"
}
close $report
puts "metal: [dict size $touched] nets to route"
set_routing_layers -signal M2-M4
global_route -end_incremental
set_propagated_clock [all_clocks]

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1

# CHECKS
set after [cell_state $block]
if {[dict size $after] != [dict size $base]} {
  error "metal: [dict size $base] cells before, [dict size $after] after"
}
dict for {name state} $base {
  if {![dict exists $after $name] || [dict get $after $name] ne $state} {
    error "metal: $name was moved, removed or changed"
  }
}
if {![design_is_routed]} {
  error "metal: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
