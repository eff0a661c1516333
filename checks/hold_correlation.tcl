# HOLD CORRELATION
# Hold slack at the fast corner of every endpoint, first as the flow
# estimates it from global routes, then from the extracted parasitics that
# the sign-off times with. The difference by endpoint class gives the hold
# margin that the flow's repair must keep.
set platform $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] .. flow read_layout.tcl]
read_corner_libraries $platform FF
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# The flow's own estimate settings where given (ESTIMATE_TCL), else the
# platform's wire values.
if {[info exists ::env(ESTIMATE_TCL)] && $::env(ESTIMATE_TCL) ne ""} {
  source $::env(ESTIMATE_TCL)
} else {
  source $platform/setRC.tcl
}

proc endpoint_slacks {} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6] {
    dict set slacks [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]
  }
  return $slacks
}

# ESTIMATE FROM GLOBAL ROUTES
set_routing_layers -signal M2-M7
global_route -allow_congestion
estimate_parasitics -global_routing
set estimated [endpoint_slacks]

# EXTRACTED
read_spef $::env(SPEF)
set extracted [endpoint_slacks]

# BY CLASS
# Only endpoints within 40 ps of the hold limit count: these are the ones
# that the repair pads, and far ones say little of the margin it needs.
set classes [dict create]
set out [open $::env(OUT_FILE) w]
puts $out "endpoint estimated extracted"
set unmatched 0
dict for {pin slack} $extracted {
  if {![dict exists $estimated $pin]} {
    incr unmatched
    continue
  }
  set estimate [dict get $estimated $pin]
  puts $out "$pin $estimate $slack"
  if {$slack > 40.0} {
    continue
  }
  set class other
  if {[string match {*u_ram/*} $pin]} {
    set class "SRAM input"
  } elseif {[string match */SI $pin]} {
    set class "scan input"
  }
  dict lappend classes $class [expr {$estimate - $slack}]
}
close $out
if {$unmatched} {
  puts "FAIL $unmatched extracted endpoints have no estimate"
  exit 1
}

puts [format "%-12s %8s %9s %9s %9s %9s %9s" class endpoints "mean ps" "p90 ps" "p99 ps" "p99.9 ps" "max ps"]
dict for {class values} $classes {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / double($count)}]
  set p90 [lindex $sorted [expr {int(0.90 * ($count - 1))}]]
  set p99 [lindex $sorted [expr {int(0.99 * ($count - 1))}]]
  set p999 [lindex $sorted [expr {int(0.999 * ($count - 1))}]]
  puts [format "%-12s %8d %9.1f %9.1f %9.1f %9.1f %9.1f" $class $count $mean $p90 $p99 $p999 [lindex $sorted end]]
}
