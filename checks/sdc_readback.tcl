# A view SDC read in a plain Tcl shell, with no environment, no file to
# source and every SDC command an empty procedure, so that only the file's
# own Tcl runs. The core clock must come out at the given period.
lassign $argv sdc period
set name [file rootname [file tail $sdc]]
if {$sdc eq "" || ![string is double -strict $period]} {
  puts "CHECK FAIL sdc_readback: usage: tclsh sdc_readback.tcl FILE CLK_PERIOD_PS"
  exit 1
}
set channel [open $sdc]
set text [read $channel]
close $channel
array unset ::env

# EMPTY SDC COMMANDS
# Constraint commands record their arguments, and object queries return
# their own words, so a budget's reference stays visible.
set reader [interp create]
$reader eval {
  array unset ::env
  rename source {}
  rename load {}
  rename exec {}
  rename open {}
  proc unknown {args} {
    error "unknown command [lindex $args 0]"
  }
}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks all_registers}
set constraints {create_clock create_generated_clock set_clock_uncertainty set_propagated_clock set_clock_latency
  set_case_analysis set_timing_derate set_driving_cell set_load set_input_delay set_output_delay set_max_delay
  set_min_delay set_false_path set_multicycle_path set_clock_groups set_input_transition set_max_transition
  set_max_capacitance set_max_fanout set_disable_timing set_ideal_network set_dont_touch current_design}
set calls {}
proc record {command args} {
  lappend ::calls [list $command $args]
  return ""
}
proc query {command args} {
  return [list $command {*}$args]
}
foreach command $queries {
  $reader alias $command query $command
}
foreach command $constraints {
  $reader alias $command record $command
}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

if {[catch {$reader eval $text} message]} {
  puts "CHECK FAIL sdc_readback $name: the file stops: $message"
  exit 1
}

# CLOCKS
# Every period is a number, and clk's is the one given.
set periods [dict create]
foreach call $calls {
  lassign $call command arguments
  if {$command ne "create_clock"} continue
  set clock [lindex $arguments [expr {[lsearch -exact $arguments -name] + 1}]]
  set value [lindex $arguments [expr {[lsearch -exact $arguments -period] + 1}]]
  if {![string is double -strict $value]} {
    fail "clock $clock has the period '$value'"
    continue
  }
  dict set periods $clock $value
}
foreach clock {clk pclk} {
  if {![dict exists $periods $clock]} {
    fail "no create_clock for $clock"
  }
}
if {[dict exists $periods clk] && abs([dict get $periods clk] - $period) > 0.05} {
  fail "clk has a period of [dict get $periods clk] ps, not $period ps"
}

# PORT BUDGETS
# Each one names its clock and a numeric delay, and its reference pin, if
# any, is a query of the file itself.
set budgets 0
set references [dict create]
foreach call $calls {
  lassign $call command arguments
  if {$command ni {set_input_delay set_output_delay}} continue
  incr budgets
  set at [lsearch -exact $arguments -clock]
  if {$at < 0 || [lindex $arguments $at+1] ni [dict keys $periods]} {
    fail "$command [join $arguments] has no clock of the file"
  }
  set at [lsearch -exact $arguments -reference_pin]
  if {$at >= 0} {
    set pin [lindex $arguments $at+1]
    if {[lindex $pin 0] ne "get_pins" || [llength $pin] != 2} {
      fail "$command has the reference '$pin'"
    } else {
      dict set references [lindex $pin 1] 1
    }
  }
  set delay [lindex $arguments end-1]
  if {![string is double -strict $delay]} {
    fail "$command [join $arguments] has the delay '$delay'"
  }
}
if {$budgets == 0} {
  fail "no port budget"
}

set clocks [lmap {clock value} $periods { format "%s %s ps" $clock $value }]
puts "sdc_readback $name: [llength $calls] commands, clocks [join $clocks {, }], $budgets port budgets, reference pins [join [dict keys $references] {, }]"
if {$failures > 0} {
  puts "CHECK FAIL sdc_readback $name: $failures failures"
  exit 1
}
puts "CHECK PASS sdc_readback $name"
