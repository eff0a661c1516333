# STREAM PORT REGISTERS
# Each stream pin's registers are placed by hand in the bottom rows, as near
# the pin as the rows allow, and fixed there, so that they stay within 20 um
# of it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] stream_pins.tcl]

# REGISTERS BY PIN
# An input's registers are the flops that it reaches through at most three
# gates, and an output's the flops that drive it through them.
set wanted [stream_pin_registers $block 3]

# FREE ROWS
# The rows below the SRAM row are filled from the bottom; taps and endcaps
# already stand there and are stepped over.
set rows {}
foreach row [$block getRows] {
  lappend rows [list [[$row getBBox] yMin] $row]
}
set rows [lsort -integer -index 0 $rows]
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_at {spans x width} {
  # The first x at or right of x where a cell of this width fits.
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span left right
    if {$x + $width > $left && $x < $right} { set x $right }
  }
  return $x
}

set placed {}
foreach entry [lsort -integer -index 0 $wanted] {
  lassign $entry pin_x flop
  if {[dict exists $placed $flop]} continue
  set width [[$flop getMaster] getWidth]
  set best {}
  foreach {y row} [concat {*}$rows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    set start [expr {max([$box xMin], $pin_x - $width / 2)}]
    set start [expr {[$box xMin] + (($start - [$box xMin] + $site - 1) / $site) * $site}]
    set x [free_at $spans $start $width]
    set x [expr {[$box xMin] + (($x - [$box xMin] + $site - 1) / $site) * $site}]
    if {$x + $width > [$box xMax]} continue
    set cost [expr {abs($x + $width / 2 - $pin_x) + ($y - [lindex $rows 0 0])}]
    if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $x $y $row] }
    if {$y - [lindex $rows 0 0] > 20 * $dbu} break
  }
  if {![llength $best]} { error "no room for the register of the pin at x [expr {double($pin_x) / $dbu}] um" }
  lassign $best cost x y row
  $flop setOrient [$row getOrient]
  $flop setLocation $x $y
  $flop setPlacementStatus FIRM
  dict lappend taken $y [list $x [expr {$x + $width}]]
  dict set placed $flop $pin_x
}

# DISTANCES
set farthest 0.0
dict for {flop pin_x} $placed {
  set box [$flop getBBox]
  set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + [$box yMax]) / double($dbu)}]
  set farthest [expr {max($farthest, $distance)}]
}
puts [format "port registers: %d placed for %d pin connections, farthest %.1f um from its pin" \
  [dict size $placed] [llength $wanted] $farthest]

# SPARE CELL ISLANDS
# The islands go in with the floorplan, onto the free sites at their
# lattice points, and are held there (FIRM, as the port registers are), so
# that placement flows around them.
# Placed after the tree, in a full layout, they found no compact room in
# the accumulator regions (an island 18 x 17 um wide, a point 41 um from any
# island). The script's procedures share its variables as globals, so it
# runs at the global level, not inside the procedure that sources this hook.
uplevel #0 [list source [file join [file dirname [info script]] spares.tcl]]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
