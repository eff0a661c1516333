# FLAT BLOCK
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
source [file join [file dirname [info script]] .. flow read_layout.tcl]
read_routed_block $platform $corner $::env(LAYOUT_DEF) $::env(SPEF) $::env(SDC)

source [file join [file dirname [info script]] port_groups.tcl]
set figures [open $::env(FIGURES) w]
puts $figures [list corner $corner]

# REFERENCE REGISTERS
# The register nearest each clock's mean arrival, from which the port
# budgets count; the chip stand-in needs its early and late arrival.
foreach clock {clk pclk} {
  set chosen [array names ::clock_arrival::chosen "$clock,*"]
  if {[llength $chosen] != 1} {
    error "[llength $chosen] reference registers for $clock"
  }
  set pin $::clock_arrival::chosen([lindex $chosen 0])
  set early [format %.2f [get_property $pin arrival_min_rise]]
  set late [format %.2f [get_property $pin arrival_max_rise]]
  puts $figures [list reference $clock $early $late [get_full_name $pin]]
  puts [format "%s reference %s, early %s ps, late %s ps" $clock [get_full_name $pin] $early $late]
}

# SLACK BY CLASS
foreach {class arguments} [port_groups] {
  set setup [worst_slack $arguments max]
  set hold [worst_slack $arguments min]
  puts $figures [list slack $class $setup $hold]
  puts [format "%-15s setup %9s  hold %9s" $class $setup $hold]
}
close $figures
