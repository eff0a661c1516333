# ACCUMULATE REGIONS
# Each lane's accumulator, scatter and fusion units share one region in the
# logic band below that lane's prior SRAMs, beside the centre line and the
# stream interface. The region is as tall as the band and as wide as the
# units need at 58% density, and never over 110 um either way. At 60% the
# cells piled up against the region's edges and global routing overflowed
# along them. At 53% the matcher outside the regions was packed to 74% and
# global routing overflowed below the window SRAMs. The two regions stand 24 um apart: the stream unit and the
# buses from its port registers to both lanes pass between them, and an 8 um
# channel there overflowed too. The regions start 8 um above the core's
# bottom edge: the stream port registers fill the lowest rows, and where the
# regions reached down to them, global routing overflowed at the regions'
# inner corners.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set gap [expr {round(12.0 * $dbu)}]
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

foreach lane {0 1} {
  set members {}
  set area 0.0
  set pattern [format {(^|[/.])u_lane%d/(u_accum|u_scatter|u_fuse)/} $lane]
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\/ /} [$inst getName]]]} {
      lappend members $inst
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  if {![llength $members]} {
    error "lane $lane has no accumulator, scatter or fusion cells"
  }
  set width [expr {min(round($area / 0.58 / $height), $limit)}]
  if {$lane == 0} {
    set right [expr {$centre - $gap}]
    set left [expr {$right - $width}]
  } else {
    set left [expr {$centre + $gap}]
    set right [expr {$left + $width}]
  }
  set region [odb::dbRegion_create $block accumulate_lane$lane]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $bottom $right [expr {$bottom + $height}]
  set group [odb::dbGroup_create $region accumulate_lane$lane]
  foreach inst $members { $group addInst $inst }
  puts [format "region accumulate_lane%d: %d cells, %.1f x %.1f um, %.0f%% full" $lane [llength $members] \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [expr {100.0 * $area / $width / $height}]]
}
