# SRAM ROW
# Each lane has one row of SRAM columns along the north edge of the core,
# listed from the lane's outer edge inward, each followed by its channel.
# Lane 0 fills the west half with MY and lane 1 mirrors it with R0, so every
# macro's pin edge faces the die's vertical centre line.

# Stacked macros stand 1 um apart. The lower one's top pins lie within 1 um
# of its edge, and wires to them broke M4 spacing to the upper one's supply
# bar when the two abutted.
set stack_gap 1.0

# The current SRAMs' 256-bit buses leave their pin edge into the channel
# beside them. At 18 um its mouth overflowed in global routing. The first
# window SRAM's read bus to the matcher overflowed M4 and M6 in its 8 um
# channel, which takes the die's centre gap of 4 um a lane.
set columns {
  {u_cur0 u_cur1} 26.0
  {u_win0}        12.0
  {u_win1}        8.0
  {u_pval0 u_pval1} 8.0
  {u_pwgt0 u_pwgt1} 8.0
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Macros go by their path from the lane down, whatever generate block holds
# the lane.
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    regexp {(?:^|[/.])(u_lane\d+/.*)$} [string map {\\/ /} [$inst getName]] -> path
    dict set macros $path $inst
  }
}

set placed 0
foreach lane {0 1} orientation {MY R0} {
  if {![dict exists $macros u_lane$lane/u_cur0/u_ram]} continue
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
