source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_base.odb 5_base.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set patch_file $::env(ECO_PATCH)

proc odb_name {name} {
  return [string map {/ \\/ [ \\[ ] \\]} $name]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# BASE
# Every cell of release 1.1 is locked where it stands, so that legalising and
# repair move only what the ECO adds. Fill gives way to the new cells and is
# laid again at the end.
remove_fillers
global_route -start_incremental

# SPARE CELLS
# The spares go first, onto the free sites of the base alone, so that each
# island stays compact wherever the base is dense. They are then held with
# the base cells, and the patch's cells are legalised around them.
source [file join [file dirname [info script]] spares.tcl]

set base_status [dict create]
foreach inst [$block getInsts] {
  dict set base_status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

set registers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cut [string first {$} $name]
  if {$cut > 0} {
    dict set registers [string range $name 0 [expr {$cut - 1}]] $inst
  }
}

proc register {name} {
  set key [odb_name $name]
  if {![dict exists $::registers $key]} {
    error "ECO: no register $name in the base"
  }
  return [dict get $::registers $key]
}

proc register_net {name pin} {
  set net [[[register $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: $name/$pin has no net"
  }
  return $net
}

# A base net that the patch reads, and a cell near which it lies.
proc base_net {reference} {
  lassign [split $reference :] kind object
  set object [join [lrange [split $reference :] 1 end] :]
  switch $kind {
    qn { return [register_net $object QN] }
    d { return [register_net $object D] }
    clock { return [register_net $object CLK] }
    net {
      set net [$::block findNet [odb_name $object]]
      if {$net eq "NULL"} { error "ECO: no net $object in the base" }
      return $net
    }
    port {
      set bterm [$::block findBTerm $object]
      if {$bterm eq "NULL"} { error "ECO: no port $object" }
      set loads [[$bterm getNet] getITerms]
      if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        error "ECO: port $object does not end on one input buffer"
      }
      return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
  }
  error "ECO: unknown reference $reference"
}

# PATCH
# Cells are made as the patch lists them, with each flop as its scan twin.
# Pins on clock trees are joined once the cells have places.
set new_cells {}
set new_nets [dict create]
set touched [dict create]
set tree_pins {}
set anchors [dict create]
set taken 0

proc new_net {name} {
  if {![dict exists $::new_nets $name]} {
    dict set ::new_nets $name [odb::dbNet_create $::block $name]
  }
  return [dict get $::new_nets $name]
}

proc join_pin {iterm reference} {
  if {[string match new:* $reference]} {
    set net [new_net [string range $reference 4 end]]
  } elseif {[string match tree:* $reference]} {
    lappend ::tree_pins [list $iterm [string range $reference 5 end]]
    return
  } else {
    set net [base_net $reference]
    dict set ::touched [$net getName] $net
    set source [driver $net]
    if {$source ne ""} {
      dict lappend ::anchors [[$iterm getInst] getName] [centre $source]
    }
  }
  $iterm connect $net
}

proc apply_line {line} {
  global db block new_cells anchors touched taken
  switch [lindex $line 0] {
    cell {
      lassign $line - name master
      if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master -> size vt]} {
        set master SDFHx${size}_ASAP7_75t_$vt
      }
      set lib_master [$db findMaster $master]
      if {$lib_master eq "NULL"} { error "ECO: no master $master" }
      set inst [odb::dbInst_create $block $lib_master [odb_name $name]]
      if {$inst eq "NULL"} { error "ECO: cell $name exists already" }
      lappend new_cells $inst
    }
    pin {
      lassign $line - name pin reference
      set inst [$block findInst [odb_name $name]]
      join_pin [$inst findITerm $pin] $reference
    }
    take {
      lassign $line - name pin reference
      set iterm [[register $name] findITerm $pin]
      set old [$iterm getNet]
      dict set touched [$old getName] $old
      $iterm disconnect
      $iterm connect [new_net [string range $reference 4 end]]
      dict lappend anchors [[$iterm getInst] getName] [centre [$iterm getInst]]
      incr taken
    }
    default { error "ECO: unreadable patch line: $line" }
  }
}

set source [open $patch_file]
foreach line [split [read $source] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[catch {apply_line $line} message]} {
    error "ECO: patch line '$line': $message"
  }
}
close $source
puts "ECO: [llength $new_cells] cells, [dict size $new_nets] nets, $taken pins taken over"

# PLACES
# Each new cell starts at the mean of the base cells that it reads or drives,
# or of its new neighbours, then the legaliser finds it free sites.
proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

set place [dict create]
foreach inst $new_cells {
  set name [$inst getName]
  if {[dict exists $anchors $name]} {
    set points [dict get $anchors $name]
    dict set place $name [mean_point $points]
  }
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set name [$inst getName]
    if {[dict exists $anchors $name]} continue
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name ne $name && [dict exists $place $other_name]} {
          lappend points [dict get $place $other_name]
        }
      }
    }
    if {[llength $points]} {
      dict set place $name [mean_point $points]
    }
  }
}

# The open tie of each revision bit goes beside the connected one.
foreach inst $new_cells {
  set name [$inst getName]
  if {![dict exists $place $name] && [regexp {^(eco_revision_\d+)_(high|low)$} $name -> bit level]} {
    set partner ${bit}_[expr {$level eq "high" ? "low" : "high"}]
    if {[dict exists $place $partner]} {
      dict set place $name [dict get $place $partner]
    }
  }
}
foreach inst $new_cells {
  set name [$inst getName]
  if {![dict exists $place $name]} {
    error "ECO: $name has no base neighbour to be placed by"
  }
  $inst setLocation {*}[dict get $place $name]
  $inst setPlacementStatus PLACED
}

detailed_placement
check_placement

# CLOCK LEAVES
# A new flop takes the nearest leaf net of its own tree that clocks flops,
# and the scan enable from the nearest net of its buffer tree.
proc tree_nets {root} {
  set nets [list $root]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUF} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(SDFH|DFF)} $master]} {
        incr flops
      }
    }
    if {$flops} {
      lappend found $net
    }
  }
  return $found
}

proc nearest_net {nets point} {
  set best ""
  foreach net $nets {
    set source [driver $net]
    if {$source eq ""} continue
    set gap [distance [centre $source] $point]
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  return $best
}

set leaves [dict create]
foreach clock {clk pclk} {
  dict set leaves $clock [tree_nets [[$block findBTerm $clock] getNet]]
}
set scan_enables [tree_nets [[$block findBTerm scan_en] getNet]]
set clock_report {}
foreach entry $tree_pins {
  lassign $entry iterm clock
  set inst [$iterm getInst]
  set leaf [nearest_net [dict get $leaves $clock] [centre $inst]]
  $iterm connect $leaf
  dict set touched [$leaf getName] $leaf
  lappend clock_report [list [$inst getName] [$leaf getName]]
}
foreach inst $new_cells {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set enable [nearest_net $scan_enables [centre $inst]]
  [$inst findITerm SE] connect $enable
  dict set touched [$enable getName] $enable
}

# SCAN CHAINS
# A new flop goes into the chain of its clock just ahead of the nearest flop
# of that clock, taking over that flop's scan input.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set source [driver $net]
    if {$source eq ""} { return "" }
    set pin [expr {[string match ICG* [[$source getMaster] getName]] ? "CLK" : "A"}]
    set input [$source findITerm $pin]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

set chain_flops [dict create clk {} pclk {}]
set new_names [lmap inst $new_cells {$inst getName}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[lsearch -exact $new_names [$inst getName]] >= 0} continue
  if {[string match spare_* [$inst getName]]} continue
  set port [clock_port $inst]
  if {[dict exists $chain_flops $port]} {
    dict lappend chain_flops $port $inst
  }
}

set scan_report {}
foreach inst $new_cells {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port $inst]
  if {![dict exists $chain_flops $port]} {
    error "ECO: [$inst getName] is clocked from no chained clock"
  }
  set next ""
  foreach flop [dict get $chain_flops $port] {
    set gap [distance [centre $flop] [centre $inst]]
    if {$next eq "" || $gap < $next_gap} {
      set next $flop
      set next_gap $gap
    }
  }
  set scan_input [$next findITerm SI]
  set link [$scan_input getNet]
  $scan_input disconnect
  [$inst findITerm SI] connect $link
  $scan_input connect [[$inst findITerm QN] getNet]
  dict set touched [$link getName] $link
  dict lappend chain_flops $port $inst
  lappend scan_report [list [$inst getName] $port [$next getName]]
}

# The chains are walked from their scan inputs for the scan run's files.
proc scan_next {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  for {set depth 0} {$depth < 12} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[[$load getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
          return $inst
        }
        if {[$load isInputSignal] && [regexp {^(BUF|HB|INV)} $master]} {
          lappend next_nets [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next_nets
  }
  return ""
}

set summary [open $::env(REPORTS_DIR)/scan_chains.txt w]
set order [open $::env(REPORTS_DIR)/scan_chain_order.txt w]
puts $summary "chain  clock  flops  first ... last"
for {set index 0} {[set bterm [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
  set net [$bterm getNet]
  set head ""
  for {set depth 0} {$depth < 12 && $head eq ""} {incr depth} {
    set next ""
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getName] eq "SI"} {
        set head [$load getInst]
      } elseif {[$load isInputSignal]} {
        set next [[[$load getInst] findITerm Y] getNet]
      }
    }
    set net $next
  }
  if {$head eq ""} { error "ECO: scan_in\[$index\] reaches no scan input" }
  set chain [list $head]
  while {[set next [scan_next [lindex $chain end]]] ne ""} {
    lappend chain $next
    if {[llength $chain] > 100000} { error "ECO: scan chain $index does not end" }
  }
  foreach flop $chain {
    puts $order "$index [string map {\\/ /} [$flop getName]]"
  }
  puts $summary [format "%-6d %-6s %5d  %s ... %s" $index [clock_port $head] [llength $chain] \
    [$head getName] [[lindex $chain end] getName]]
}
close $summary
close $order

set report [open $::env(REPORTS_DIR)/eco_registers.txt w]
puts $report "register  x_um  y_um  clock_net  scan_chain_clock  ahead_of"
foreach entry $scan_report {
  lassign $entry name port next
  set inst [$block findInst $name]
  lassign [centre $inst] x y
  set clock_net [[[$inst findITerm CLK] getNet] getName]
  puts $report [format "%s  %.2f  %.2f  %s  %s  %s" $name [expr {$x / 1000.0}] [expr {$y / 1000.0}] $clock_net $port $next]
}
close $report

# ROUTING
# Every net whose pins changed is routed anew, the rest keep their wires.
foreach net [dict values $new_nets] {
  dict set touched [$net getName] $net
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route"
foreach inst [$block getInsts] {
  if {[dict exists $base_status [$inst getName]] || [string match {eco_revision_*} [$inst getName]] \
      || [string match {spare_*} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
global_route -end_incremental
set_propagated_clock [all_clocks]

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]
foreach {variable option} {OR_SEED -or_seed DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend route_args $option $::env($variable)
  }
}
detailed_route {*}$route_args

# REPAIR
# The base cells stay as they are, so repair works with new cells and
# buffers on the paths that the patch made or lengthened.
source [file join [file dirname [info script]] .. tools eco_repair.tcl]

# FILL AND SAVE
filler_placement $::env(FILL_CELLS)
global_connect
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_status $name]} {
    $inst setPlacementStatus [dict get $base_status $name]
  }
}
check_placement
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
