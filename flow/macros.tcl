# SRAM ROW
# Lane 0 fills the row from the core's west edge with MY, and lane 1 mirrors
# it from the east edge with R0, so every macro's pin edge faces the lanes'
# shared centre line. A one-lane block has lane 0 alone, and the room left
# east of its last column is that column's channel.
source [file join [file dirname [info script]] sram_row.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

set macros [sram_paths $block]
set lanes [lsort -integer -unique [lmap path [dict keys $macros] {regexp -inline {\d+} $path}]]
if {[lindex $lanes end] > 1} {
  error "the SRAM row holds two lanes, not lanes $lanes"
}

set placed 0
foreach lane $lanes {
  set orientation [lindex {MY R0} $lane]
  set inward 0.0
  foreach {stack channel} $columns {
    set top $core_top
    set column_width 0.0
    foreach name $stack {
      set inst [dict get $macros u_lane$lane/$name/u_ram]
      set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
      set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
      set x [expr {$lane == 0 ? $core_left + $inward : $core_right - $inward - $width}]
      # place_macro puts the pins on tracks and may round upward, so a macro
      # that ends above its place is moved down by a track at a time.
      set y [expr {$top - $height}]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
      while {double([[$inst getBBox] yMax]) / $dbu > $top + 0.0005} {
        set y [expr {$y - 0.048}]
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
      }
      set top [expr {double([[$inst getBBox] yMin]) / $dbu - $stack_gap}]
      $inst setPlacementStatus FIRM
      set column_width [expr {max($column_width, $width)}]
      incr placed
    }

    # The current and window SRAMs' pins take the routing at their edge, and
    # matcher logic placed in the channel beside them overflowed global
    # routing there. A soft blockage keeps global placement out of those
    # channels; legalization and the repairs may still use them.
    if {$name in {u_cur1 u_win0 u_win1}} {
      set column_bottom [expr {$top + $stack_gap}]
      if {$lane == 0} {
        set left [expr {$core_left + $inward + $column_width}]
      } else {
        set left [expr {$core_right - $inward - $column_width - $channel}]
      }
      set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($column_bottom * $dbu)}] \
        [expr {round(($left + $channel) * $dbu)}] [expr {round($core_top * $dbu)}]]
      $blockage setSoft
    }
    set inward [expr {$inward + $column_width + $channel}]
  }
}

if {$placed != [dict size $macros]} {
  error "the SRAM row places $placed of [dict size $macros] macros"
}
