# SPARE CELL ISLANDS
# Islands of spare gates for later metal-only changes, spread so that every
# point of the standard-cell rows lies within 30 um (Manhattan) of one. The
# block is loaded and its fillers are already removed. Existing cells are
# never moved: every spare goes onto a site that the scan below finds free.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MASTERS
# The smallest LVT master of each function that the flow allows.
set barred {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL*}
set mix {nand NAND2 2 nor NOR2 2 inv INV 2 buf BUF 1 ao AO21 1 oa OA21 1 xor XOR2 1 flop SDFH 1}
foreach {kind function count} $mix {
  set best ""
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp "^${function}x\\d+f?_ASAP7_75t_L\$" $name]} continue
      set allowed 1
      foreach pattern $barred {
        if {[string match $pattern $name]} { set allowed 0 }
      }
      if {$allowed && ($best eq "" || [$master getWidth] < [$best getWidth])} {
        set best $master
      }
    }
  }
  if {$best eq ""} {
    error "spares: no allowed LVT master for $function"
  }
  set spare_master($kind) $best
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

# Widest first, so that the flop takes the gap nearest the lattice point.
set island_cells {}
foreach {kind function count} $mix {
  for {set n 0} {$n < $count} {incr n} {
    lappend island_cells [list $kind$n $spare_master($kind)]
  }
}
set island_cells [lsort -command {apply {{a b} {
  expr {[[lindex $b 1] getWidth] - [[lindex $a 1] getWidth]}
}}} $island_cells]
lappend island_cells [list tie $tie_master]

source [file join [file dirname [info script]] free_sites.tcl]

# ROOM MAP
# Tiles of 4 um by eight rows that hold a gap wide enough for the flop, once
# outside the soft blockages and once with them, each with the flop's place
# in its first such gap. An island aimed there forms around that flop.
set tile_width [expr {round(4.0 * $dbu)}]
set tile_rows 8
set flop_width [$spare_master(flop) getWidth]
foreach map {open soft} {
  for {set k 0} {$k < $row_count} {incr k} {
    foreach segment $free($map,$k) {
      lassign $segment lo hi
      if {$hi - $lo < $flop_width} continue
      for {set t [expr {$lo / $tile_width}]} {$t <= ($hi - $flop_width) / $tile_width} {incr t} {
        set key $map,[expr {$k / $tile_rows}],$t
        if {![info exists room($key)]} {
          set x [on_site $lo [expr {max($lo, $t * $tile_width)}] 1]
          set room($key) [list [expr {$x + $flop_width / 2}] [expr {$row_bottom + $k * $row_height + $row_height / 2}]]
        }
      }
    }
  }
}

# The room nearest a point, within its own tile.
proc room_at {map x y} {
  global room row_bottom row_height tile_rows tile_width
  set key $map,[expr {($y - $row_bottom) / $row_height / $tile_rows}],[expr {$x / $tile_width}]
  return [expr {[info exists room($key)] ? $room($key) : ""}]
}

# ISLAND RESERVATION
# The flop, the widest cell, takes the free site nearest the island's target
# point, and every other cell the free site nearest the flop. Gaps wide
# enough for the flop can be far from a point on a macro, and the island
# must stay a tight cluster wherever it lands. The sites are reserved here and
# the cells are made only for the islands that the plan keeps.
proc reserve_island {target_x target_y {map open}} {
  global island_cells
  if {[catch {reserve_sites $island_cells $target_x $target_y $map} cells]} {
    error "spares: $cells"
  }
  return $cells
}

proc island_box {cells} {
  global row_bottom row_height
  set box {}
  foreach cell $cells {
    lassign $cell label master x k
    set ylo [expr {$row_bottom + $k * $row_height}]
    set xhi [expr {$x + [$master getWidth]}]
    if {$box eq ""} {
      set box [list $x $ylo $xhi [expr {$ylo + $row_height}]]
    } else {
      lassign $box bxlo bylo bxhi byhi
      set box [list [expr {min($bxlo, $x)}] [expr {min($bylo, $ylo)}] \
        [expr {max($bxhi, $xhi)}] [expr {max($byhi, $ylo + $row_height)}]]
    }
  }
  return $box
}

# COVERAGE SAMPLES
# Row centres at a 0.5 um pitch along each row. The plan keeps 0.5 um inside
# the 30 um rule for the space between samples.
set sample_pitch [expr {round(0.5 * $dbu)}]
set reach [expr {round(29.5 * $dbu)}]
set core [$block getCoreArea]
set sample_origin [$core xMin]
for {set k 0} {$k < $row_count} {incr k} {
  if {![info exists row_spans($k)]} continue
  foreach span $row_spans($k) {
    lassign $span lo hi
    set first [expr {int(ceil(double($lo - $sample_origin) / $sample_pitch))}]
    set last [expr {($hi - $sample_origin) / $sample_pitch}]
    for {set j $first} {$j <= $last} {incr j} {
      set covered($k,$j) 0
    }
  }
}

proc covered_samples {box} {
  global row_bottom row_height row_count sample_origin sample_pitch reach covered
  lassign $box xlo ylo xhi yhi
  set found {}
  set first [expr {max(0, ($ylo - $reach - $row_bottom) / $row_height)}]
  set last [expr {min($row_count - 1, ($yhi + $reach - $row_bottom) / $row_height)}]
  for {set k $first} {$k <= $last} {incr k} {
    set centre [expr {$row_bottom + $k * $row_height + $row_height / 2}]
    set left [expr {$reach - max(0, $ylo - $centre, $centre - $yhi)}]
    if {$left < 0} continue
    set jlo [expr {int(ceil(double($xlo - $left - $sample_origin) / $sample_pitch))}]
    set jhi [expr {int(floor(double($xhi + $left - $sample_origin) / $sample_pitch))}]
    for {set j $jlo} {$j <= $jhi} {incr j} {
      if {[info exists covered($k,$j)]} { lappend found $k,$j }
    }
  }
  return $found
}

set islands {}
proc add_island {cells} {
  global islands island_samples covered
  set number [llength $islands]
  lappend islands $cells
  set island_samples($number) [covered_samples [island_box $cells]]
  foreach sample $island_samples($number) { incr covered($sample) }
  return $number
}

# LATTICE
# A diamond lattice (points at i*a, j*a with i + j even) leaves no point
# farther than a from its nearest point, in Manhattan distance, so the pitch
# a is the 30 um rule itself. It is centred on the core. Points off the core
# are pulled onto its edge, which brings them no farther from any point
# inside it.
set pitch [expr {round(30.0 * $dbu)}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set span_i [expr {([$core xMax] - [$core xMin]) / (2 * $pitch) + 2}]
set span_j [expr {([$core yMax] - [$core yMin]) / (2 * $pitch) + 2}]
set lattice_count 0
for {set j -$span_j} {$j <= $span_j} {incr j} {
  for {set i -$span_i} {$i <= $span_i} {incr i} {
    if {($i + $j) % 2} continue
    set x [expr {min(max($centre_x + $i * $pitch, [$core xMin]), [$core xMax])}]
    set y [expr {min(max($centre_y + $j * $pitch, [$core yMin]), [$core yMax])}]
    if {[info exists lattice_point($x,$y)]} continue
    set lattice_point($x,$y) 1
    set place [room_at open $x $y]
    if {$place eq "" || ![llength [covered_samples [list $x $y $x $y]]]} continue
    add_island [reserve_island {*}$place]
    incr lattice_count
  }
}

# GREEDY COVER
# The rest of the rows, mostly the channels between the SRAM columns, are
# covered by islands at room tiles, each time the tile that covers the most
# uncovered samples on a 2 um grid. A tile in a soft blockage counts half,
# so that those hold an island only where it saves others.
proc coarse_gain {x y} {
  global row_bottom row_height row_count sample_origin sample_pitch reach covered
  set gain 0
  set first [expr {max(0, ($y - $reach - $row_bottom) / $row_height)}]
  set first [expr {$first + (4 - $first % 4) % 4}]
  set last [expr {min($row_count - 1, ($y + $reach - $row_bottom) / $row_height)}]
  for {set k $first} {$k <= $last} {incr k 4} {
    set left [expr {$reach - abs($row_bottom + $k * $row_height + $row_height / 2 - $y)}]
    if {$left < 0} continue
    set jlo [expr {int(ceil(double($x - $left - $sample_origin) / $sample_pitch))}]
    set jlo [expr {$jlo + (4 - $jlo % 4) % 4}]
    set jhi [expr {int(floor(double($x + $left - $sample_origin) / $sample_pitch))}]
    for {set j $jlo} {$j <= $jhi} {incr j 4} {
      if {[info exists covered($k,$j)] && $covered($k,$j) == 0} { incr gain }
    }
  }
  return $gain
}

set candidates {}
foreach key [array names room] {
  set map [lindex [split $key ,] 0]
  set weight [expr {$map eq "open" ? 1.0 : 0.5}]
  lappend candidates [list [expr {$weight * [coarse_gain {*}$room($key)]}] $key $weight]
}
set greedy_count 0
while {[llength $candidates]} {
  set candidates [lsort -real -decreasing -index 0 $candidates]
  lassign [lindex $candidates 0] stored key weight
  if {$stored <= 0} break
  set gain [expr {$weight * [coarse_gain {*}$room($key)]}]
  set next [expr {[llength $candidates] > 1 ? [lindex $candidates 1 0] : 0}]
  if {$gain < $next} {
    lset candidates 0 0 $gain
    continue
  }
  set candidates [lrange $candidates 1 end]
  if {$gain <= 0} continue
  add_island [reserve_island {*}$room($key) [lindex [split $key ,] 0]]
  incr greedy_count
}

# GAPS
# Samples between the 2 um grid points can still be out of reach. Each gap is taken from its first uncovered
# sample, row by row from the bottom left. Its island goes to the room tile
# within reach of that sample that covers most of the uncovered samples near
# it, counted on a coarser grid.
proc sample_point {sample} {
  global row_bottom row_height sample_origin sample_pitch
  lassign [split $sample ,] k j
  return [list [expr {$sample_origin + $j * $sample_pitch}] [expr {$row_bottom + $k * $row_height + $row_height / 2}]]
}

proc box_distance {box x y} {
  lassign $box xlo ylo xhi yhi
  return [expr {max(0, $xlo - $x, $x - $xhi) + max(0, $ylo - $y, $y - $yhi)}]
}

set added 0
set target_reach [expr {$reach - round(1.0 * $dbu)}]
while 1 {
  set uncovered {}
  foreach sample [array names covered] {
    if {$covered($sample) == 0} { lappend uncovered $sample }
  }
  if {![llength $uncovered]} break
  lassign [sample_point [lindex [lsort -dictionary $uncovered] 0]] ux uy
  set nearby {}
  foreach sample $uncovered {
    lassign [split $sample ,] k j
    if {$k % 4 || $j % 4} continue
    lassign [sample_point $sample] x y
    if {abs($x - $ux) + abs($y - $uy) <= 2 * $reach} { lappend nearby [list $x $y] }
  }
  set best ""
  set first_row [expr {max(0, ($uy - $target_reach - $row_bottom) / $row_height / $tile_rows)}]
  set last_row [expr {($uy + $target_reach - $row_bottom) / $row_height / $tile_rows}]
  foreach map {open soft} {
    for {set tk $first_row} {$tk <= $last_row} {incr tk} {
      for {set t [expr {($ux - $target_reach) / $tile_width}]} {$t <= ($ux + $target_reach) / $tile_width} {incr t} {
        if {![info exists room($map,$tk,$t)]} continue
        lassign $room($map,$tk,$t) x y
        if {abs($x - $ux) + abs($y - $uy) > $target_reach} continue
        set count 0
        foreach point $nearby {
          if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $reach} { incr count }
        }
        if {$best eq "" || $count > [lindex $best 0]} { set best [list $count $x $y $map] }
      }
    }
    if {$best ne ""} break
  }
  set distance [expr {2 * $reach}]
  if {$best ne ""} {
    lassign $best count x y map
    set cells [reserve_island $x $y $map]
    set distance [box_distance [island_box $cells] $ux $uy]
  }
  foreach map {open soft} {
    if {$distance <= $reach} break
    set cells [reserve_island $ux $uy $map]
    set distance [box_distance [island_box $cells] $ux $uy]
  }
  if {$distance > $reach} {
    error "spares: no free room within reach of ([expr {$ux / double($dbu)}], [expr {$uy / double($dbu)}])"
  }
  add_island $cells
  incr added
  if {$added > 200} {
    error "spares: gaps remain after 200 added islands"
  }
}

# REDUNDANT ISLANDS
# Islands whose every sample is also covered by another island are dropped,
# those covering the fewest samples first.
set order {}
for {set number 0} {$number < [llength $islands]} {incr number} {
  lappend order [list $number [llength $island_samples($number)]]
}
set kept {}
foreach entry [lsort -integer -index 1 $order] {
  set number [lindex $entry 0]
  set needed 0
  foreach sample $island_samples($number) {
    if {$covered($sample) < 2} {
      set needed 1
      break
    }
  }
  if {$needed} {
    lappend kept $number
  } else {
    foreach sample $island_samples($number) { incr covered($sample) -1 }
  }
}

# CELLS
# Every input of an island sits on the net of its own tie-low cell, the
# flop's clock, data, scan input and scan enable included, which keeps the
# flop off the scan chains and the clock tree. Outputs stay open.
proc box_key {number} {
  global islands
  lassign [island_box [lindex $islands $number]] xlo ylo
  return [list $number $ylo $xlo]
}

set island_index 0
set cell_count 0
set area 0.0
foreach entry [lsort -integer -index 1 [lsort -integer -index 2 [lmap number $kept {box_key $number}]]] {
  set prefix [format spare_%02d $island_index]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  set made {}
  foreach cell [lindex $islands [lindex $entry 0]] {
    lassign $cell label master x k
    set name [expr {$label eq "tie" ? "${prefix}_tie" : "${prefix}_$label"}]
    set inst [place_cell $name $master $x $k]
    foreach iterm [$inst getITerms] {
      if {$label eq "tie" && [$iterm isOutputSignal]} {
        $iterm connect $tie_net
      } elseif {$label ne "tie" && [$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend made $inst
    incr cell_count
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  foreach inst $made { $inst setDoNotTouch 1 }
  $tie_net setDoNotTouch 1
  incr island_index
}

puts [format "spares: %d islands (%d lattice points, %d greedy, %d added for gaps, %d dropped), %d cells, %.2f um2" \
  $island_index $lattice_count $greedy_count $added [expr {[llength $islands] - $island_index}] $cell_count $area]
puts "spares: [join [lmap {kind function count} $mix {string cat $count x [$spare_master($kind) getName]}] {, }], TIELOx1"
