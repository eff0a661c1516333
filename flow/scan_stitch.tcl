# SCAN CHAINS
# There is one chain for each scan_in port. The last takes the pclk flops
# and the others the clk flops (chains 0 to 6 and 7 with eight ports). The
# clk flops are cut by height into strips of equal count, one a chain; each
# chain runs east along the lower half of its strip and back west along the
# upper half, so that it starts and ends near its scan pins on the west
# edge. Along the way, the flops of one clock gate follow each other within
# each 20 um column, so that few links cross from one gate's branch to
# another's. Once the tree is built, each chain is put in order of clock
# arrival (scan_reorder.tcl).
set db [ord::get_db]
set block [ord::get_db_block]

proc clock_root {net} {
  # Follows a clock net back through buffers, inverters and clock gates.
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

proc cone_flops {net levels} {
  # The flops within a few levels of logic behind a net.
  set found {}
  set driver ""
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
  if {$driver eq ""} { return {} }
  set inst [$driver getInst]
  if {[string match SDFH* [[$inst getMaster] getName]] || [string match DFF* [[$inst getMaster] getName]]} {
    return [list $inst]
  }
  if {$levels == 0} { return {} }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found {*}[cone_flops [$iterm getNet] [expr {$levels - 1}]]
    }
  }
  return $found
}

proc port_net {block port} {
  # The net that a port's buffer drives or reads, else the port's own net.
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]] && ![$iterm isOutputSignal]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# DOMAINS
set domain [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni {clk pclk}} {
    error "scan flop [$inst getName] is clocked from '$root', not from clk or pclk"
  }
  dict set domain $inst $root
}

# A flop that captures from the other clock, as a synchronizer's first stage
# does, has a flop of that clock within three levels of logic before it; a
# chain must not end on one.
set first_stages {}
dict for {inst root} $domain {
  foreach source [cone_flops [[$inst findITerm D] getNet] 3] {
    if {[dict exists $domain $source] && [dict get $domain $source] ne $root} {
      lappend first_stages $inst
      break
    }
  }
}

proc clock_gate {net} {
  # The clock gate in front of a clock net, or free for the tree alone.
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return free }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} { return free }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return free }
  }
  return free
}

proc by_columns {flops direction} {
  # Columns in the given direction, the flops of one gate together in each.
  # lsort is stable, so each sort keeps the order of the one before.
  set column_width [expr {20 * $::scan_units}]
  set flops [lsort -integer $direction -index 1 $flops]
  set flops [lsort -index 3 $flops]
  set keyed [lmap flop $flops {list [expr {[lindex $flop 1] / $column_width}] $flop}]
  return [lmap entry [lsort -integer $direction -index 0 $keyed] {lindex $entry 1}]
}

proc serpentine {flops} {
  # Lower half eastward, upper half westward.
  set by_height [lsort -integer -index 2 $flops]
  set half [expr {[llength $by_height] / 2}]
  set lower [by_columns [lrange $by_height 0 [expr {$half - 1}]] -increasing]
  set upper [by_columns [lrange $by_height $half end] -decreasing]
  return [lmap flop [concat $lower $upper] {lindex $flop 0}]
}

set ::scan_units [$block getDbUnitsPerMicron]
set flops [dict create clk {} pclk {}]
dict for {inst root} $domain {
  lassign [$inst getLocation] x y
  dict lappend flops $root [list $inst $x $y [clock_gate [[$inst findITerm CLK] getNet]]]
}

set chains {}
set core_flops [lsort -integer -index 2 [dict get $flops clk]]
set strips [expr {[llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]] - 1}]
if {$strips < 1} {
  error "scan: [expr {$strips + 1}] scan_in ports, at least two are needed"
}
for {set strip 0} {$strip < $strips} {incr strip} {
  set first [expr {$strip * [llength $core_flops] / $strips}]
  set last [expr {($strip + 1) * [llength $core_flops] / $strips - 1}]
  lappend chains [serpentine [lrange $core_flops $first $last]]
}
lappend chains [serpentine [dict get $flops pclk]]

# STITCHING
source [file join [file dirname [info script]] scan_link.tcl]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-5s %6s  %s" chain clock flops "first ... last"]
# Every flop of every chain in shift order, for the shift simulation.
set order [open $::env(REPORTS_DIR)/scan_chain_order.txt w]
set index 0
foreach chain $chains {
  if {![llength $chain]} { error "scan chain $index has no flops" }
  if {[lindex $chain end] in $first_stages} {
    set at [expr {[llength $chain] - 2}]
    while {$at >= 0 && [lindex $chain $at] in $first_stages} { incr at -1 }
    if {$at < 0} { error "scan chain $index holds only first synchronizer stages" }
    set chain [concat [lreplace $chain $at $at] [list [lindex $chain $at]]]
  }

  [[lindex $chain 0] findITerm SI] connect [port_net $block "scan_in\[$index\]"]
  link_scan_chain $block $chain $index scan_link

  # The RTL ties scan_out low. The tie cell gives way to the last flop of the
  # chain, through the port's buffer or through a new one.
  set tail [lindex $chain end]
  set tail_net [[$tail findITerm QN] getNet]
  if {$tail_net eq "NULL"} {
    set tail_net [odb::dbNet_create $block "scan_tail_$index"]
    [$tail findITerm QN] connect $tail_net
  }
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver [lsearch -inline -all [lmap iterm [$out_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : ""}}] ?*]
  set port_buffer ""
  set driver_cell [expr {[llength $driver] == 1 ? [[lindex $driver 0] getInst] : ""}]
  if {$driver_cell ne "" && [string match BUF* [[$driver_cell getMaster] getName]]} {
    set port_buffer $driver_cell
    set out_net [[$port_buffer findITerm A] getNet]
    set driver [lsearch -inline -all [lmap iterm [$out_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : ""}}] ?*]
  }
  foreach iterm $driver {
    set tie [$iterm getInst]
    if {![regexp {^TIE} [[$tie getMaster] getName]] || [llength [$out_net getITerms]] > 2} {
      error "scan_out\[$index\] is driven by [$tie getName], not by a tie cell of its own"
    }
    odb::dbInst_destroy $tie
  }
  if {$port_buffer ne ""} {
    [$port_buffer findITerm A] connect $tail_net
    odb::dbNet_destroy $out_net
  } else {
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $tail_net
    [$buffer findITerm Y] connect $out_net
    lassign [$tail getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }

  foreach flop $chain { puts $order "$index [string map {\\/ /} [$flop getName]]" }
  set label [dict get $domain [lindex $chain 0]]
  puts $report [format "%-6d %-5s %6d  %s ... %s" $index $label [llength $chain] \
    [string map {\\/ /} [[lindex $chain 0] getName]] [string map {\\/ /} [$tail getName]]]
  incr index
}
close $report
close $order
puts "scan: [llength $chains] chains stitched, [llength $first_stages] first synchronizer stages kept off the chain ends"
