# CHIP STAND-IN
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set tolerance $::env(TOLERANCE_PS)
# The kit's cell libraries warn about timing groups on output ports.
suppress_msg 1212
source [file join [file dirname [info script]] .. flow read_layout.tcl]
read_corner_libraries $platform $corner
read_liberty $::env(MODEL)
read_verilog $::env(TOP_NETLIST)
link_design tsr_views_top

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# ARCS
# Every port but the clocks must carry an arc, except the inputs that the
# sign-off configuration lists as unread, and scan_en and test_mode, which
# the functional mode holds by case analysis.
set unread {}
set channel [open $::env(SIGNOFF_CONFIG)]
set config [read $channel]
close $channel
if {![regexp {what = "unread_input"\s*\nnames = \[([^\n]*)\]\s*\n} $config -> names]} {
  puts "CHECK FAIL liberty_readback_$corner: no unread inputs listed in $::env(SIGNOFF_CONFIG)"
  exit 1
}
foreach {match name} [regexp -all -inline {"([^"]+)"} $names] {
  lappend unread $name
}
set design_top $::env(DESIGN_TOP)
set model_cell [get_lib_cells */$design_top]
if {[llength $model_cell] != 1} {
  puts "CHECK FAIL liberty_readback_$corner: [llength $model_cell] models of $design_top read"
  exit 1
}
set with_arc [dict create]
foreach arc_set [[lindex $model_cell 0] timing_arc_sets] {
  dict set with_arc [get_name [$arc_set to]] [$arc_set role]
}
set without_arc {}
set unexpected {}
set ports 0
foreach port [get_lib_pins -of_objects $model_cell] {
  if {[$port is_bus]} continue
  incr ports
  set name [get_name $port]
  if {$name in {clk pclk} || [dict exists $with_arc $name]} continue
  lappend without_arc $name
  if {$name ni $unread && $name ni {scan_en test_mode}} {
    lappend unexpected $name
  }
}
puts "arcs: $ports ports, [expr {$ports - [llength $without_arc] - 2}] with an arc, 2 clocks, [llength $without_arc] without ([join $without_arc { }])"
if {[llength $unexpected]} {
  fail "ports without an arc: [join $unexpected { }]"
}

# CONSTRAINTS
# The block's own constraints, with propagated clocks as the chip will time
# it. The model's setup and hold arcs hold the block's derates, and its clock
# to output arcs are written without them, so the block takes the derates of
# the SDC like any cell.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# REFERENCE ARRIVALS
# In the block, the port budgets count from the register nearest the mean
# clock arrival, late for setup and early for hold. Here the model's clock
# pin is the only register, so they count from the pin, and each slack is
# moved by the difference of the two reference arrivals.
set channel [open $::env(FIGURES)]
set figures [split [string trim [read $channel]] \n]
close $channel
set flat [dict create]
foreach line $figures {
  switch [lindex $line 0] {
    corner {
      if {[lindex $line 1] ne $corner} {
        fail "flat figures are for [lindex $line 1], not $corner"
      }
    }
    reference {
      lassign $line kind clock early late
      dict set block_reference $clock [list $early $late]
    }
    slack {
      lassign $line kind class setup hold
      dict set flat $class [list $setup $hold]
    }
  }
}
foreach clock {clk pclk} {
  set chosen [array names ::clock_arrival::chosen "$clock,*"]
  if {[llength $chosen] != 1 || ![dict exists $block_reference $clock]} {
    puts "CHECK FAIL liberty_readback_$corner: no reference arrival of $clock"
    exit 1
  }
  set pin $::clock_arrival::chosen([lindex $chosen 0])
  lassign [dict get $block_reference $clock] block_early block_late
  set pin_early [get_property $pin arrival_min_rise]
  set pin_late [get_property $pin arrival_max_rise]
  dict set offset $clock min [expr {$block_early - $pin_early}]
  dict set offset $clock max [expr {$block_late - $pin_late}]
  puts [format "%s: budgets count from %s at %.2f to %.2f ps, the block's from %.2f to %.2f ps" \
    $clock [get_full_name $pin] $pin_early $pin_late $block_early $block_late]
}

# SLACK BY CLASS
# Worst slack from the block's reference, over the worst path of each clock.
# A later reference delays an input's launch and an output's capture.
proc moved_slack {arguments delay} {
  global offset
  set input [expr {[lindex $arguments 0] eq "-from"}]
  set sign [expr {$input == ($delay eq "max") ? -1 : 1}]
  set worst ""
  foreach path [find_timing_paths {*}$arguments -path_delay $delay -sort_by_slack -group_path_count 1] {
    set clock [get_name [$path target_clk]]
    set slack [expr {[sta::time_sta_ui [$path slack]] + $sign * [dict get $offset $clock $delay]}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.2f $worst]}]
}

# A Liberty slack below the flat one by more than the tolerance stays a
# listed miss while signoff/pending names views_liberty; one above it never
# passes, since it would hide a miss at the chip.
set pending 0
set channel [open $::env(PENDING_FILE)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*views_liberty\s} $line]} {
    set pending 1
  }
}
close $channel

source [file join [file dirname [info script]] port_groups.tcl]
puts [format "%-15s %-6s %10s %10s %10s" class check Liberty flat difference]
foreach {class arguments} [port_groups] {
  if {![dict exists $flat $class]} {
    fail "no flat figure for $class"
    continue
  }
  foreach delay {max min} check {setup hold} block [dict get $flat $class] {
    # The reset pins are bounded by a delay that leaves out the clock
    # latency inside the block, which an arc from the clock pin can't do.
    if {$class eq "reset pins"} {
      puts [format "%-15s %-6s %10s %10s %10s" $class $check [worst_slack $arguments $delay] $block "not compared"]
      continue
    }
    set model [moved_slack $arguments $delay]
    if {$model eq "none" || $block eq "none"} {
      puts [format "%-15s %-6s %10s %10s" $class $check $model $block]
      if {$model ne $block} {
        fail "$class $check is timed on one side only"
      }
      continue
    }
    set difference [expr {$model - $block}]
    set mark ""
    if {$difference < -$tolerance && $pending} {
      set mark " pending"
    } elseif {abs($difference) > $tolerance} {
      set mark " over"
      fail "$class $check: Liberty $model ps, flat $block ps"
    }
    if {$model < 0} {
      set mark "$mark missed"
      fail "$class $check misses its budget by [expr {-$model}] ps"
    }
    puts [format "%-15s %-6s %10.2f %10.2f %10.2f%s" $class $check $model $block $difference $mark]
  }
}

if {$failures > 0} {
  puts "CHECK FAIL liberty_readback_$corner: $failures failures"
  exit 1
}
puts "CHECK PASS liberty_readback_$corner"
