source [file join [file dirname [info script]] load_layout.tcl]

# Each lane's register file, scatter and fusion must sit in one 110 x 110 um box.
set limit_um 110.0
set lanes {}
foreach inst [$block getInsts] {
  if {![regexp {^(?:g_lane\d+\.)?u_lane(\d+)/u_(accum|scatter|fuse)/} [block_path $inst] -> lane unit]} {
    continue
  }
  set box [$inst getBBox]
  set key $lane
  if {![info exists low_x($key)]} {
    lappend lanes $key
    set low_x($key) [$box xMin]
    set low_y($key) [$box yMin]
    set high_x($key) [$box xMax]
    set high_y($key) [$box yMax]
    set count($key) 0
  }
  set low_x($key) [expr {min($low_x($key), [$box xMin])}]
  set low_y($key) [expr {min($low_y($key), [$box yMin])}]
  set high_x($key) [expr {max($high_x($key), [$box xMax])}]
  set high_y($key) [expr {max($high_y($key), [$box yMax])}]
  incr count($key)
  incr units($key,$unit)
}

if {[llength $lanes] != $design_lanes} {
  fail "found cells of [llength $lanes] lanes, expected $design_lanes"
}
foreach lane [lsort $lanes] {
  foreach unit {accum scatter fuse} {
    if {![info exists units($lane,$unit)]} {
      fail "lane $lane has no placed cell of u_$unit"
    }
  }
  set width [expr {[um $high_x($lane)] - [um $low_x($lane)]}]
  set height [expr {[um $high_y($lane)] - [um $low_y($lane)]}]
  puts [format "lane %s box (%.2f, %.2f) to (%.2f, %.2f) um, %.2f x %.2f um, %d cells" \
    $lane [um $low_x($lane)] [um $low_y($lane)] [um $high_x($lane)] [um $high_y($lane)] \
    $width $height $count($lane)]
  if {$width > $limit_um || $height > $limit_um} {
    fail [format "lane %s box %.2f x %.2f um exceeds %.0f x %.0f um" $lane $width $height $limit_um $limit_um]
  }
}
finish box_report
