# REVISION TIES
# Each bit of ID.revision gets a tie-high and a tie-low cell of its own on
# free sites beside its loads, in place of the tie cell from synthesis. The
# bit's net stays on the cell of its value and the other output is open, so
# that a metal-only change can flip the bit by moving the net to the other
# cell of its pair.
source [file join [file dirname [info script]] free_sites.tcl]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pair [list [list high [$db findMaster TIEHIx1_ASAP7_75t_L]] [list low [$db findMaster TIELOx1_ASAP7_75t_L]]]

# SYNTHESIZED TIES
set drivers [dict create]
set revision $::env(DESIGN_PREFIX)u_apb/u_revision/
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string first $revision $name] == 0 && [regexp {^g_bit\[(\d+)\]\.} [string range $name [string length $revision] end] -> bit]} {
    dict lappend drivers $bit $inst
  }
}

# PAIRS
set value 0
for {set bit 0} {$bit < 8} {incr bit} {
  if {![dict exists $drivers $bit] || [llength [dict get $drivers $bit]] != 1} {
    error "revision: bit $bit has no single tie cell under u_apb/u_revision"
  }
  set driver [dict get $drivers $bit]
  switch -glob [[$driver getMaster] getName] {
    TIEHI* { set level high }
    TIELO* { set level low }
    default { error "revision: bit $bit is driven by [$driver getName], a [[$driver getMaster] getName]" }
  }
  set net NULL
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
  }
  if {$net eq "NULL"} {
    error "revision: the tie cell of bit $bit drives no net"
  }

  set load_count 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr load_count
  }
  if {!$load_count} {
    error "revision: net [$net getName] of bit $bit has no load"
  }
  set target_x [expr {$sum_x / $load_count}]
  set target_y [expr {$sum_y / $load_count}]
  if {[catch {reserve_sites $pair $target_x $target_y} cells]} {
    error "revision: bit $bit: $cells"
  }

  $driver setDoNotTouch 0
  odb::dbInst_destroy $driver
  foreach cell $cells {
    lassign $cell label master x k
    set inst [place_cell revision_tie_${bit}_$label $master $x $k]
    if {$label eq $level} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $net }
      }
    }
    $inst setDoNotTouch 1
  }
  $net setDoNotTouch 1
  if {$level eq "high"} {
    set value [expr {$value | (1 << $bit)}]
  }
  lassign [lindex $cells 0] label master x k
  set x [expr {$x + [$master getWidth] / 2}]
  set y [expr {$row_bottom + $k * $row_height + $row_height / 2}]
  puts [format "revision: bit %d %s on %s, pair at (%.2f, %.2f) um, %.2f um from the mean of its %d loads" $bit $level \
    [string map {\\ {}} [$net getName]] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {(abs($x - $target_x) + abs($y - $target_y)) / double($dbu)}] $load_count]
}
puts [format "revision: 8 tie pairs, ID.revision 0x%02X" $value]
