# FAILING ENDPOINTS BY UNIT, CLASS AND STAGE
# Setup at one corner on a layout: a routed DEF with its extracted SPEF, or a
# stage's database with wires estimated from the placement. Every endpoint
# whose worst setup path fails is sorted by the unit that holds it (the first
# two levels of its name), the class of that path (by its start and end
# points) and its pipeline stage (the register's name with bit indices and
# the unit taken off). The table, and the worst three paths of each class,
# go to OUT_DIR.
#
# Environment: PLATFORM_DIR CORNER SDC OUT_DIR LABEL, and either LAYOUT_DEF
# with SPEF, or DATABASE with CLOCK_TREE_BUILT (and ESTIMATES, a script of
# wire estimates to source after the platform's).
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
source [file join [file dirname [info script]] read_layout.tcl]
if {[info exists ::env(LAYOUT_DEF)]} {
  read_routed_block $platform $corner $::env(LAYOUT_DEF) $::env(SPEF) $::env(SDC)
} else {
  read_corner_libraries $platform $corner
  read_db $::env(DATABASE)
  set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
  read_sdc $::env(SDC)
  source $platform/setRC.tcl
  # The layout stages' own wire estimates, where the flow has them.
  if {[info exists ::env(ESTIMATES)]} {
    source $::env(ESTIMATES)
  }
  estimate_parasitics -placement
}
set out_dir $::env(OUT_DIR)
set label $::env(LABEL)
file mkdir $out_dir

set sram_pattern {*/u_ram}

# Names count from the block's own top, below any wrapper's prefix.
proc in_block {name} {
  set prefix $::env(DESIGN_PREFIX)
  if {$prefix ne "" && [string first $prefix $name] == 0} {
    return [string range $name [string length $prefix] end]
  }
  return $name
}

# The unit of a pin or port: its first two levels (u_lane0/u_accum), or
# "ports" for a port.
proc unit_of {name} {
  set parts [split [in_block $name] /]
  if {[llength $parts] == 1} { return ports }
  set last [expr {[llength $parts] - 3}]
  if {$last < 0} { return "(top)" }
  return [join [lrange $parts 0 [expr {min(1, $last)}]] /]
}

# The stage of an endpoint: its cell's name without the unit, the bit
# indices and the register suffixes that synthesis adds.
proc stage_of {name} {
  set name [in_block $name]
  set parts [split $name /]
  if {[llength $parts] == 1} { return [regsub -all {\[\d+\]} $name {}] }
  set first [expr {min(2, [llength $parts] - 2)}]
  set cell [join [lrange $parts $first end-1] /]
  regsub -all {\[\d+\]} $cell {} cell
  regsub {\$_.*$} $cell {} cell
  return $cell
}

proc is_sram_pin {pin} {
  if {[$pin is_top_level_port]} { return 0 }
  set cells [get_cells -quiet -of_objects $pin]
  if {![llength $cells]} { return 0 }
  return [string match fakeram* [get_property [lindex $cells 0] ref_name]]
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} { return none }
  return [get_name $clock]
}

proc class_of {path} {
  set start [$path startpoint]
  set end [$path endpoint]
  set from_port [$start is_top_level_port]
  set to_port [$end is_top_level_port]
  set start_clock [clock_name [$path startpoint_clock]]
  set end_clock [clock_name [$path endpoint_clock]]
  if {$from_port && $to_port} { return "port to port" }
  if {$from_port} { return "input to register" }
  if {$to_port} { return "register to output" }
  if {$start_clock ne $end_clock} { return "crossing" }
  if {[is_sram_pin $start]} { return "SRAM read" }
  if {[is_sram_pin $end]} { return "SRAM write" }
  set sname [get_full_name $start]
  set ename [get_full_name $end]
  if {[string match *u_accum* $sname] && [string match *u_accum* $ename] && [unit_of $sname] eq [unit_of $ename]} {
    return "accumulate loop"
  }
  if {[unit_of $sname] ne [unit_of $ename]} { return "between units" }
  return "within a unit"
}

# Every failing endpoint, with its worst path.
set paths [find_timing_paths -path_delay max -sort_by_slack -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
set rows {}
set by_class [dict create]
set worst_class [dict create]
foreach path $paths {
  set slack [sta::time_sta_ui [$path slack]]
  set end [get_full_name [$path endpoint]]
  set unit [unit_of $end]
  set class [class_of $path]
  set stage [stage_of $end]
  lappend rows [list $unit $class $stage $slack]
  dict lappend by_class $class $path
}

proc add_to {dictname key slack} {
  upvar $dictname table
  if {![dict exists $table $key]} {
    dict set table $key [list 0 $slack 0.0]
  }
  lassign [dict get $table $key] count worst total
  dict set table $key [list [expr {$count + 1}] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
}

set by_unit [dict create]
set by_unit_class [dict create]
set by_stage [dict create]
foreach row $rows {
  lassign $row unit class stage slack
  add_to by_unit $unit $slack
  add_to by_unit_class [list $unit $class] $slack
  add_to by_stage [list $unit $stage] $slack
}

proc write_table {file title table} {
  puts $file ""
  puts $file $title
  puts $file [format "%-52s %9s %10s %12s" key endpoints "worst ps" "total ps"]
  set keys [lsort -command [list apply {{table a b} {
    expr {[lindex [dict get $table $a] 1] < [lindex [dict get $table $b] 1] ? -1 : 1}
  }} $table] [dict keys $table]]
  foreach key $keys {
    lassign [dict get $table $key] count worst total
    puts $file [format "%-52s %9d %10.1f %12.1f" [join $key " | "] $count $worst $total]
  }
}

set report [open $out_dir/endpoints_$corner.txt w]
puts $report "$label: setup at $corner, [llength $rows] failing endpoints"
puts $report [format "worst %.1f ps, total %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
write_table $report "BY UNIT" $by_unit
write_table $report "BY UNIT AND CLASS" $by_unit_class
write_table $report "BY UNIT AND STAGE" $by_stage
close $report

# The worst three paths of each class.
foreach class [dict keys $by_class] {
  set file [open $out_dir/paths_[string map {" " _} $class]_$corner.rpt w]
  puts $file "$label: $class, worst paths at $corner"
  close $file
  foreach path [lrange [dict get $by_class $class] 0 2] {
    set start [get_full_name [$path startpoint]]
    set end [get_full_name [$path endpoint]]
    report_checks -from $start -to $end -path_delay max -fields {slew cap fanout} -digits 1 \
      >> $out_dir/paths_[string map {" " _} $class]_$corner.rpt
  }
}

# Worst slack by unit, failing or not, over the endpoints within 200 ps.
set near [find_timing_paths -path_delay max -sort_by_slack -slack_max 200 -group_path_count 200000 -endpoint_path_count 1]
set unit_worst [dict create]
foreach path $near {
  set unit [unit_of [get_full_name [$path endpoint]]]
  if {![dict exists $unit_worst $unit]} {
    dict set unit_worst $unit [sta::time_sta_ui [$path slack]]
  }
}
set file [open $out_dir/units_$corner.txt w]
puts $file "$label: worst setup slack at $corner by unit, endpoints within 200 ps"
foreach unit [lsort [dict keys $unit_worst]] {
  puts $file [format "%-36s %8.1f" $unit [dict get $unit_worst $unit]]
}
close $file

# Worst slack of the accumulate loop, failing or not.
set loop_paths [find_timing_paths -from [get_cells *u_lane*/u_accum/*] -to [get_cells *u_lane*/u_accum/*] \
  -path_delay max -sort_by_slack -group_path_count 1]
set summary [open $out_dir/summary_$corner.txt w]
puts $summary "$label at $corner"
puts $summary [format "failing endpoints %d" [llength $rows]]
puts $summary [format "worst %.1f ps, total %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
if {[llength $loop_paths]} {
  set loop [lindex $loop_paths 0]
  puts $summary [format "accumulate loop %.1f ps: %s -> %s" [sta::time_sta_ui [$loop slack]] \
    [get_full_name [$loop startpoint]] [get_full_name [$loop endpoint]]]
  report_checks -from [$loop startpoint] -to [$loop endpoint] -path_delay max -fields {slew cap fanout} -digits 1 \
    > $out_dir/accumulate_loop_$corner.rpt
} else {
  puts $summary "accumulate loop: no path"
}
close $summary
puts [read [open $out_dir/summary_$corner.txt]]
