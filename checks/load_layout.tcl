set platform $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] .. flow read_layout.tcl]
read_block_lefs $platform
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# DESIGN
# The design's settings (flow/designs/) name its top, its lanes and the
# prefix of every instance path. The layout must be of that top.
foreach design_setting {DESIGN_TOP DESIGN_LANES DESIGN_PREFIX} {
  if {![info exists ::env($design_setting)]} {
    puts "CHECK FAIL: $design_setting is not set, so the design is unknown"
    exit 1
  }
}
set design_top $::env(DESIGN_TOP)
set design_lanes $::env(DESIGN_LANES)
set design_prefix $::env(DESIGN_PREFIX)
if {[$block getName] ne $design_top} {
  fail "the layout is of [$block getName], not of $design_top"
}

# An instance's path below the design's prefix, or "" for an instance that
# lies outside it, such as a cell that the flow added at the top.
proc block_path {inst} {
  global design_prefix
  set name [string map {\\/ /} [$inst getName]]
  if {$design_prefix ne "" && [string first $design_prefix $name] != 0} {
    return ""
  }
  return [string range $name [string length $design_prefix] end]
}

proc finish {name} {
  global failures
  if {$failures > 0} {
    puts "CHECK FAIL $name: $failures failures"
    exit 1
  }
  puts "CHECK PASS $name"
  exit 0
}

proc physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|FILLERxp5|DECAP)} [$master getName]]
}
