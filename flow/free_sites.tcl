# FREE SITES
# The free sites of the standard-cell rows, for cells that go in after
# placement without moving any placed cell. The block is loaded and has no
# fillers. Each script that places such cells sources this file afresh, so
# that the cells placed before count as occupied.
set block [ord::get_db_block]
set supply_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    dict set supply_nets [$net getSigType] $net
  }
}

# ROWS
unset -nocomplain row_spans row_orient occupied free
set row_height 0
set row_bottom ""
set site_width 0
foreach row [$block getRows] {
  set site [$row getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  set y [lindex [$row getOrigin] 1]
  if {$row_bottom eq "" || $y < $row_bottom} { set row_bottom $y }
}
set row_count 0
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set k [expr {($y - $row_bottom) / $row_height}]
  set row_count [expr {max($row_count, $k + 1)}]
  set box [$row getBBox]
  lappend row_spans($k) [list [$box xMin] [$box xMax]]
  set row_orient($k) [$row getOrient]
}

# OCCUPIED SPANS
# Placed cells and the macros with their halos and hard blockages. Cells
# that are not placed yet (the functional patch) are left to the legaliser
# that runs after this script. The soft and partial blockages keep global
# placement out of the channels beside the SRAM columns, or thin it there,
# so islands go there only where no other room lies within reach of a point.
proc mark_occupied {kind xlo ylo xhi yhi} {
  global row_bottom row_height row_count occupied
  set first [expr {max(0, ($ylo - $row_bottom) / $row_height)}]
  set last [expr {min($row_count - 1, ($yhi - $row_bottom - 1) / $row_height)}]
  for {set k $first} {$k <= $last} {incr k} {
    lappend occupied($kind,$k) [list $xlo $xhi]
  }
}

foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  mark_occupied hard [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    mark_occupied hard [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set kind [expr {[$blockage isSoft] || [$blockage getMaxDensity] > 0 ? "soft" : "hard"}]
  mark_occupied $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# FREE SEGMENTS
# Per row, the gaps between occupied spans, trimmed to whole sites. One map
# keeps out of the soft blockages and one does not.
proc on_site {origin x up} {
  global site_width
  set steps [expr {double($x - $origin) / $site_width}]
  set steps [expr {$up ? int(ceil($steps)) : int(floor($steps))}]
  return [expr {$origin + $steps * $site_width}]
}

for {set k 0} {$k < $row_count} {incr k} {
  foreach map {open soft} kinds {{hard soft} {hard}} {
    set free($map,$k) {}
    if {![info exists row_spans($k)]} continue
    set spans {}
    foreach kind $kinds {
      if {[info exists occupied($kind,$k)]} { lappend spans {*}$occupied($kind,$k) }
    }
    set spans [lsort -integer -index 0 $spans]
    foreach span $row_spans($k) {
      lassign $span origin end
      set x $origin
      foreach taken $spans {
        lassign $taken taken_lo taken_hi
        if {$taken_hi <= $x || $taken_lo >= $end} continue
        set lo [on_site $origin $x 1]
        set hi [on_site $origin [expr {min($taken_lo, $end)}] 0]
        if {$hi > $lo} { lappend free($map,$k) [list $lo $hi] }
        set x [expr {max($x, $taken_hi)}]
      }
      set lo [on_site $origin $x 1]
      if {$end > $lo} { lappend free($map,$k) [list $lo $end] }
    }
  }
}

proc take_sites {k xlo xhi} {
  global free
  foreach map {open soft} {
    set kept {}
    foreach segment $free($map,$k) {
      lassign $segment lo hi
      if {$hi <= $xlo || $lo >= $xhi} {
        lappend kept $segment
        continue
      }
      if {$lo < $xlo} { lappend kept [list $lo $xlo] }
      if {$hi > $xhi} { lappend kept [list $xhi $hi] }
    }
    set free($map,$k) $kept
  }
}

# GROUP RESERVATION
# The first cell of a group, the widest, takes the free site nearest the
# target point, and every other cell the free site nearest the first. The
# sites are reserved, and each cell comes back as {label master x row}.
proc reserve_sites {cells target_x target_y {map open}} {
  global free row_bottom row_height row_count
  set home [expr {max(0, min($row_count - 1, ($target_y - $row_bottom) / $row_height))}]
  set placed {}
  foreach cell $cells {
    lassign $cell label master
    set width [$master getWidth]
    set best ""
    for {set step 0} {$step < 2 * $row_count} {incr step} {
      set k [expr {$home + (($step % 2) ? -($step + 1) / 2 : $step / 2)}]
      if {$k < 0 || $k >= $row_count} continue
      if {$best ne "" && (($step + 1) / 2 - 1) * $row_height >= [lindex $best 0]} break
      set dy [expr {abs($row_bottom + $k * $row_height + $row_height / 2 - $target_y)}]
      if {$best ne "" && $dy >= [lindex $best 0]} continue
      foreach segment $free($map,$k) {
        lassign $segment lo hi
        if {$hi - $lo >= $width} {
          set x [on_site $lo [expr {min(max($target_x - $width / 2, $lo), $hi - $width)}] 0]
          set cost [expr {abs($x + $width / 2 - $target_x) + $dy}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $k $x]
          }
        }
      }
    }
    if {$best eq ""} {
      error "no free site for $label near ([expr {$target_x}], [expr {$target_y}])"
    }
    lassign $best cost k x
    take_sites $k $x [expr {$x + $width}]
    lappend placed [list $label $master $x $k]
    if {[llength $placed] == 1} {
      set target_x [expr {$x + $width / 2}]
      set target_y [expr {$row_bottom + $k * $row_height + $row_height / 2}]
      set home $k
    }
  }
  return $placed
}

# A new cell on a reserved site, with its supply pins on the block's
# power and ground nets.
proc place_cell {name master x k} {
  global block row_bottom row_height row_orient supply_nets
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $row_orient($k)
  $inst setLocation $x [expr {$row_bottom + $k * $row_height}]
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {[dict exists $supply_nets $type]} {
      $iterm connect [dict get $supply_nets $type]
      $iterm setSpecial
    }
  }
  return $inst
}
