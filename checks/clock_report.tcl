source [file join [file dirname [info script]] load_layout.tcl]

# CORNER AND PARASITICS
# The parasitics go in ahead of the SDC, whose port budgets count from the
# mean clock arrival over the routed wires.
set corner $::env(CORNER)
read_corner_libraries $platform $corner
if {[catch {read_spef $::env(SPEF)} message]} {
  fail "parasitics not read: $message"
  finish clock_report_$corner
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

proc sink_arrival {clock_name pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} {
    fail "$clock_name: no arrival at [get_full_name $pin]"
  }
  return $arrival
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
set sink_allowance 40.0
set loop_pattern {u_lane[01]\\?/u_accum\\?/}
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
    set arrival [sink_arrival $clock_name $pin]
    if {$arrival ne ""} {
      dict set arrivals [get_full_name [get_cells -of_objects $pin]] $arrival
    }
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

  # Every sink, the SRAM clock pins with the registers, against the mean of
  # all of them, within the accumulate loop's skew allowance of the timing
  # budget. The loop's own registers are reported apart.
  set sinks $arrivals
  foreach pin [get_pins -quiet -hierarchical */clk] {
    if {[lsearch -exact [get_property $pin clocks] $clock] < 0} {
      continue
    }
    set arrival [sink_arrival $clock_name $pin]
    if {$arrival ne ""} {
      dict set sinks [get_full_name $pin] $arrival
    }
  }
  set sink_values [dict values $sinks]
  set sink_mean [expr {[tcl::mathop::+ {*}$sink_values] / double([dict size $sinks])}]
  set outside 0
  set loop_worst 0.0
  set loop_worst_name ""
  set loop_count 0
  dict for {name arrival} $sinks {
    set offset [expr {$arrival - $sink_mean}]
    if {abs($offset) > $sink_allowance} {
      incr outside
      if {$outside <= 10} {
        puts [format "%s %s: sink %s is %.1f ps from the mean" $clock_name $corner $name $offset]
      }
    }
    if {[regexp $loop_pattern $name]} {
      incr loop_count
      if {abs($offset) > abs($loop_worst)} {
        set loop_worst $offset
        set loop_worst_name $name
      }
    }
  }
  puts [format "%s %s: %d sinks with %d SRAM clock pins, mean %.1f ps, %d more than %.0f ps from it" \
    $clock_name $corner [dict size $sinks] [expr {[dict size $sinks] - $count}] $sink_mean $outside $sink_allowance]
  if {$outside} {
    fail [format "%s: %d sinks more than %.0f ps from the mean arrival" $clock_name $outside $sink_allowance]
  }
  foreach {label low_bound high_bound} {"below -40" -1e9 -40 "-40 to -20" -40 -20 "-20 to 0" -20 0 "0 to 20" 0 20 "20 to 40" 20 40 "above 40" 40 1e9} {
    set in_bin 0
    foreach value $sink_values {
      set offset [expr {$value - $sink_mean}]
      if {$offset >= $low_bound && $offset < $high_bound} {
        incr in_bin
      }
    }
    puts [format "%s %s: offset %-11s ps %6d sinks" $clock_name $corner $label $in_bin]
  }
  if {$loop_count} {
    puts [format "%s %s: %d accumulate loop registers, worst %.1f ps from the mean at %s" \
      $clock_name $corner $loop_count $loop_worst $loop_worst_name]
    if {abs($loop_worst) > $sink_allowance} {
      fail [format "%s: accumulate loop register %s is %.1f ps from the mean (allowance %.0f ps)" \
        $clock_name $loop_worst_name $loop_worst $sink_allowance]
    }
  }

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
