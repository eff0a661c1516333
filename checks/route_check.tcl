# LIBRARIES
# Setup is checked at SS and hold at FF in one run, so the routed layout is
# read only once. The SRAM models have one view, read into both corners.
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
define_corners ss ff
foreach corner {ss ff} {
  set kit_corner [string toupper $corner]
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_${kit_corner}_nldm_2*.lib* \
                  $platform/lib/NLDM/asap7sc7p5t_*_SLVT_${kit_corner}_nldm_2*.lib*] {
    read_liberty -corner $corner $file
  }
  foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# LAYOUT
if {![file readable $::env(LAYOUT_DEF)]} {
  puts "CHECK FAIL route_check: no routed layout $::env(LAYOUT_DEF)"
  exit 1
}
source [file join [file dirname [info script]] load_layout.tcl]

proc read_lines {path} {
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  return $lines
}

# PENDING MISSES
set pending {}
if {![file readable $::env(PENDING_FILE)]} {
  fail "no pending list $::env(PENDING_FILE)"
} else {
  foreach line [read_lines $::env(PENDING_FILE)] {
    if {[regexp {^\s*(#|$)} $line]} continue
    regexp {^\s*(\S+)} $line -> key
    lappend pending $key
  }
}

# CONSTRAINTS
# Every warning of read_sdc is kept, and one about an object that is not
# found means a constraint that matches nothing.
set ::clock_tree_built 1
set sdc_messages ""
if {[catch {tee -variable sdc_messages -quiet [list read_sdc $::env(SDC)]} sdc_error]} {
  fail "read_sdc stopped: $sdc_error [string trim $sdc_messages]"
}
set sdc_warnings 0
set unmatched 0
foreach line [split $sdc_messages "\n"] {
  if {[string match {*WARNING*} $line]} {
    incr sdc_warnings
  }
  if {[string match {*not found*} $line]} {
    puts "  $line"
    incr unmatched
  }
}
puts "constraints: $sdc_warnings warnings, $unmatched objects not found"
if {$unmatched > 0} {
  fail "$unmatched constraints match nothing"
}

# UNCONSTRAINED ENDPOINTS
# check_setup also lists the first stage of each reset chain, whose only
# bound is a set_max_delay from a port without input delay. An endpoint
# that a timed path reaches is taken as constrained.
set setup_messages ""
if {[catch {tee -variable setup_messages -quiet {check_setup -verbose -unconstrained_endpoints}} setup_error]} {
  fail "check_setup stopped: $setup_error [string trim $setup_messages]"
}
set listed 0
set endpoints {}
foreach line [split $setup_messages "\n"] {
  if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> listed]} {
    continue
  }
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    lappend endpoints $name
  } elseif {[string trim $line] ne "" && ![string match {*STA-1010*} $line]} {
    fail "unparsed line from check_setup: $line"
  }
}
if {$listed != [llength $endpoints]} {
  fail "check_setup counts $listed unconstrained endpoints and lists [llength $endpoints]"
}
set bounded 0
set unconstrained 0
foreach name $endpoints {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {$object ne "" && [llength [find_timing_paths -to $object -path_delay max]] > 0} {
    incr bounded
    continue
  }
  if {$unconstrained < 10} {
    puts "  unconstrained $name"
  }
  incr unconstrained
}
puts "endpoints: $listed listed by check_setup, $bounded bounded by a path delay, $unconstrained unconstrained"
if {$unconstrained > 0} {
  fail "$unconstrained unconstrained endpoints"
}

# MACROS
set tech [ord::get_db_tech]
set grid [$tech getManufacturingGrid]
if {$grid <= 0} {
  set grid 1
}
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_faults 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    fail "macro $name is a [[$inst getMaster] getName], not an SRAM"
    incr macro_faults
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
    incr macro_faults
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "macro $name is turned to [$inst getOrient]"
    incr macro_faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail [format "macro %s at (%.3f %.3f) - (%.3f %.3f) um leaves the core" $name \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    incr macro_faults
  }
  foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$edge % $grid != 0} {
      fail [format "macro %s has an edge at %.4f um, off the %.3f um manufacturing grid" $name [um $edge] [um $grid]]
      incr macro_faults
      break
    }
  }
}
set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      incr overlaps
    }
  }
}
puts [format "macros: %d SRAMs, %d placement faults, %d overlaps, grid %.3f um" [llength $macros] $macro_faults $overlaps [um $grid]]
set sram_count [expr {8 * $design_lanes}]
if {[llength $macros] != $sram_count} {
  fail "[llength $macros] SRAMs in the layout, $sram_count expected"
}

# SUPPLIES
foreach supply {VDD VSS} type {POWER GROUND} {
  set net [$block findNet $supply]
  if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type || [llength [$net getSWires]] == 0} {
    fail "$supply is not a special $type net with wires"
  }
  set supply_net($type) $supply
}
set supply_pins 0
set loose_pins 0
set supply_terms [dict create]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set terms {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend terms $mterm [$mterm getSigType]
      }
    }
    dict set supply_terms [$master getName] $terms
  }
}
foreach inst [$block getInsts] {
  foreach {mterm type} [dict get $supply_terms [[$inst getMaster] getName]] {
    incr supply_pins
    set net [[$inst getITerm $mterm] getNet]
    if {$net ne "NULL" && [$net getName] eq $supply_net($type) && [$net isSpecial]} continue
    if {$loose_pins < 10} {
      puts "  [$inst getName]/[$mterm getName] is not on $supply_net($type)"
    }
    incr loose_pins
  }
}
puts "supplies: $supply_pins supply pins, $loose_pins not on VDD or VSS"
if {$loose_pins > 0} {
  fail "$loose_pins supply pins off VDD and VSS"
}

# ROUTING
set routed_nets 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  incr routed_nets
  if {[$net getWire] ne "NULL"} continue
  if {$unrouted < 10} {
    puts "  [$net getName] has no wire"
  }
  incr unrouted
}
puts "routing: $routed_nets signal nets with two or more pins, $unrouted without a wire"
if {$unrouted > 0} {
  fail "$unrouted unrouted nets"
}

# ROUTER DRC
# The router writes one record per violation: a type line, then its sources
# and its box. An empty report means a clean route.
set violations 0
set violation_types [dict create]
if {![file readable $::env(ROUTE_DRC_REPORT)]} {
  fail "no router DRC report $::env(ROUTE_DRC_REPORT)"
} else {
  foreach line [read_lines $::env(ROUTE_DRC_REPORT)] {
    if {[regexp {^\s*violation type:\s*(.+?)\s*$} $line -> type]} {
      incr violations
      dict incr violation_types $type
    } elseif {![regexp {^\s*(srcs:|bbox = |comment:|$)} $line]} {
      fail "unparsed line in the router DRC report: $line"
      break
    }
  }
}
set drc_pending [expr {"$design_top:drc" in $pending}]
puts "router DRC: $violations violations $violation_types[expr {$drc_pending ? " (pending)" : ""}]"
if {$violations > 0 && !$drc_pending} {
  fail "$violations router DRC violations"
}

# SLACK
# Both corners take the extracted parasitics of the routed layout.
if {![file readable $::env(LAYOUT_SPEF)]} {
  fail "no parasitics $::env(LAYOUT_SPEF)"
} elseif {[catch {read_spef $::env(LAYOUT_SPEF)} spef_error]} {
  fail "read_spef stopped: $spef_error"
} elseif {[catch {
    # The SDC is read again, so that the port budgets count from the mean
    # clock arrival over the routed wires, not over none.
    read_sdc $::env(SDC)
    set setup_wns [sta::worst_slack -corner ss -max]
    set setup_tns [sta::total_negative_slack -corner ss -max]
    set hold_wns [sta::worst_slack -corner ff -min]
    set hold_tns [sta::total_negative_slack -corner ff -min]
  } sta_error]} {
  fail "timing stopped: $sta_error"
} else {
  set slack_pending [expr {"$design_top:slack" in $pending}]
  puts [format "slack: setup at SS WNS %.1f ps TNS %.1f ps, hold at FF WNS %.1f ps TNS %.1f ps%s" \
    $setup_wns $setup_tns $hold_wns $hold_tns [expr {$slack_pending ? " (pending)" : ""}]]
  if {($setup_wns < 0 || $hold_wns < 0) && !$slack_pending} {
    fail "negative slack"
  }
}

finish route_check
