# PLACED DESIGN
# Outline, utilization, cell mix and each lane's accumulate box, from the
# database as placed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set counts [dict create cells 0 slvt 0 registers 0 scan 0 gates 0 taps 0]
set cell_area 0.0
set macro_area 0.0
set boxes [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  if {[string match *_SL $name]} { dict incr counts slvt }
  if {[regexp {^(DFF|SDF)} $name]} { dict incr counts registers }
  if {[string match SDF* $name]} { dict incr counts scan }
  if {[string match ICG* $name]} { dict incr counts gates }
  if {[regexp {(?:^|[/.])u_lane(\d+)/(?:u_accum|u_scatter|u_fuse)/} [string map {\\/ /} [$inst getName]] -> lane]} {
    set box [$inst getBBox]
    if {[dict exists $boxes $lane]} {
      lassign [dict get $boxes $lane] x0 y0 x1 y1
      dict set boxes $lane [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set boxes $lane [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

set report [open $::env(REPORTS_DIR)/placement.txt w]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $report [format "utilization %.1f%% (cells and taps %.0f um2, SRAMs %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area]
puts $report [format "cells %d, registers %d (scan %d), clock gates %d, taps %d" \
  [dict get $counts cells] [dict get $counts registers] [dict get $counts scan] [dict get $counts gates] [dict get $counts taps]]
puts $report [format "SLVT %.1f%% of cells, limit 28%%" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
dict for {lane box} $boxes {
  lassign $box x0 y0 x1 y1
  set width [expr {double($x1 - $x0) / $dbu}]
  set height [expr {double($y1 - $y0) / $dbu}]
  puts $report [format "lane %d accumulator, scatter and fusion: %.1f x %.1f um at (%.1f %.1f), limit 110 x 110 um%s" \
    $lane $width $height [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
    [expr {$width > 110.0 || $height > 110.0 ? ", OVER" : ""}]]
}

# Each stream pin's nearest register against the 20 um limit, through up to
# six gates, since placement adds port and repair buffers.
source [file join [file dirname [info script]] stream_pins.tcl]
set nearest [dict create]
foreach entry [stream_pin_registers $block 6] {
  lassign $entry pin_x flop port
  set box [$flop getBBox]
  set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + [$box yMax] - [$die yMin]) / double($dbu)}]
  if {![dict exists $nearest $port] || $distance < [dict get $nearest $port]} { dict set nearest $port $distance }
}
set farthest [tcl::mathfunc::max {*}[dict values $nearest]]
set over [dict keys [dict filter $nearest script {port distance} {expr {$distance > 20.0}}]]
puts $report [format "stream pin registers: farthest %.1f um from its pin, limit 20 um%s" $farthest \
  [expr {[llength $over] ? ", OVER at [lsort $over]" : ""}]]
close $report
