# ACCUMULATE REGIONS
# Each lane's accumulator, scatter and fusion units share one region in the
# logic band below that lane's prior SRAMs, beside the stream interface. The
# region keeps a gap from a line on the lane's inner side (ACCUMULATE_LINE
# and ACCUMULATE_GAP in the design's settings): the die's centre line in the
# two-lane block, the core's east edge with one lane. It is as tall as the
# band and as wide as the units need at 58% density, and never over 110 um
# either way. At 60% the cells piled up against the region's edges and
# global routing overflowed along them. At 53% the matcher outside the
# regions was packed to 74% and global routing overflowed below the window
# SRAMs. The regions start 8 um above the core's bottom edge: the stream port
# registers fill the lowest rows, and where the regions reached down to them,
# global routing overflowed at the regions' inner corners.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
switch $::env(ACCUMULATE_LINE) {
  centre { set line [expr {([$core xMin] + [$core xMax]) / 2}] }
  east { set line [$core xMax] }
  default { error "unknown accumulate region line $::env(ACCUMULATE_LINE)" }
}
set gap [expr {round($::env(ACCUMULATE_GAP) * $dbu)}]
set limit [expr {round(110.0 * $dbu)}]

set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
  }
}
set band_top [expr {$band_top - round(2.0 * $dbu)}]
set bottom [expr {[$core yMin] + round(8.0 * $dbu)}]
set height [expr {min($band_top - $bottom, $limit)}]

set members [dict create]
set areas [dict create]
foreach inst [$block getInsts] {
  if {[regexp {(?:^|[/.])u_lane(\d+)/(?:u_accum|u_scatter|u_fuse)/} [string map {\\/ /} [$inst getName]] -> lane]} {
    if {![dict exists $members $lane]} {
      dict set areas $lane 0.0
    }
    dict lappend members $lane $inst
    set master [$inst getMaster]
    dict set areas $lane [expr {[dict get $areas $lane] + double([$master getWidth]) * [$master getHeight]}]
  }
}
if {![dict size $members]} {
  error "no lane has accumulator, scatter or fusion cells"
}

foreach lane [lsort -integer [dict keys $members]] {
  set area [dict get $areas $lane]
  set width [expr {min(round($area / 0.58 / $height), $limit)}]
  if {$lane == 0} {
    set right [expr {$line - $gap}]
    set left [expr {$right - $width}]
  } else {
    set left [expr {$line + $gap}]
    set right [expr {$left + $width}]
  }
  set region [odb::dbRegion_create $block accumulate_lane$lane]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $bottom $right [expr {$bottom + $height}]
  set group [odb::dbGroup_create $region accumulate_lane$lane]
  foreach inst [dict get $members $lane] { $group addInst $inst }
  puts [format "region accumulate_lane%d: %d cells, %.1f x %.1f um, %.0f%% full" $lane [llength [dict get $members $lane]] \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [expr {100.0 * $area / $width / $height}]]
}
