source [file join [file dirname [info script]] load_layout.tcl]

# CORNER AND PARASITICS
set corner $::env(CORNER)
foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_${corner}_nldm_2*.lib* $platform/lib/NLDM/asap7sc7p5t_*_SLVT_${corner}_nldm_2*.lib*] {
  read_liberty $file
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[catch {read_spef $::env(SPEF)} message]} {
  fail "parasitics not read: $message"
  finish clock_report_$corner
}

# PORT REGISTERS
# Registers at the far end of every timed path from an input port or to an
# output port.
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk pclk}} {
    lappend inputs $port
  }
}
set port_pins {}
foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
  set pin [$path pin]
  if {![get_property $pin is_port]} {
    lappend port_pins [get_full_name [get_cells -of_objects $pin]]
  }
}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
  set pins [[$path path] pins]
  set start [lindex $pins end]
  if {[get_full_name $start] in {clk pclk}} {
    set start [lindex $pins end-1]
  }
  if {![get_property $start is_port]} {
    lappend port_pins [get_full_name [get_cells -of_objects $start]]
  }
}
set port_registers [lsort -unique $port_pins]

# ARRIVALS BY CLOCK
# The window around the port registers' mean is 5% of the period, as the
# sign-off's for ASAP7.
foreach clock_name {clk pclk} {
  set clock [get_clocks $clock_name]
  set period [get_property $clock period]
  set window [expr {0.05 * $period}]
  set arrivals [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    if {[lsearch -exact [get_property $pin clocks] $clock] < 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      fail "$clock_name: no arrival at [get_full_name $pin]"
      continue
    }
    dict set arrivals [get_full_name [get_cells -of_objects $pin]] $arrival
  }
  set count [dict size $arrivals]
  if {$count == 0} {
    fail "$clock_name: no register clock pins"
    continue
  }
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "%s %s: %d registers, insertion %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
    $clock_name $corner $count $low $high $mean [expr {$high - $low}]]

  # Port registers are held to the mean of their own arrivals, the point
  # from which the port budgets count.
  set port_arrivals {}
  foreach name $port_registers {
    if {[dict exists $arrivals $name]} {
      lappend port_arrivals $name [dict get $arrivals $name]
    }
  }
  if {![llength $port_arrivals]} {
    fail "$clock_name: no port registers found"
    continue
  }
  set port_values [dict values $port_arrivals]
  set port_mean [expr {[tcl::mathop::+ {*}$port_values] / double([llength $port_values])}]
  set worst 0.0
  set worst_name ""
  dict for {name arrival} $port_arrivals {
    set offset [expr {$arrival - $port_mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_name $name
    }
    if {abs($offset) > $window} {
      fail [format "%s: port register %s is %.1f ps from the mean (window %.1f ps)" $clock_name $name $offset $window]
    }
  }
  puts [format "%s %s: %d port registers, mean %.1f ps, worst %.1f ps from it at %s (window %.1f ps)" \
    $clock_name $corner [llength $port_values] $port_mean $worst $worst_name $window]
}
report_clock_skew
finish clock_report_$corner
