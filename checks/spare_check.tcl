source [file join [file dirname [info script]] load_layout.tcl]

# TARGETS
set reach_um 30.0
set sample_um 0.5
set island_span_um 10.0
set halo_um 2.0
set mix {nand {^NAND2x} 2 nor {^NOR2x} 2 inv {^INVx} 2 buf {^BUFx} 1 ao {^AO21x} 1 oa {^OA21x} 1 xor {^XOR2x} 1 flop {^SDFHx} 1 tie {^TIE(LO|HI)x} 1}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# SPARES IN USE
# A metal patch lists the spares that it takes into use. Those must be wired
# into the design, and their islands count as partial in the coverage below.
set used [dict create]
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  set source [open $::env(SPARES_USED)]
  foreach line [split [read $source] \n] {
    if {[lindex $line 0] eq "use"} {
      dict set used [lindex $line 1] 1
    }
  }
  close $source
  if {![dict size $used]} {
    fail "no spare in use in $::env(SPARES_USED)"
  }
}

# ISLANDS
set islands {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp {^spare_(\d+)_(tie|[a-z]+\d+)$} $name -> island label]} {
    fail "spare $name does not follow spare_<island>_<kind><n>"
    continue
  }
  if {![info exists members($island)]} {
    lappend islands $island
    set members($island) {}
  }
  lappend members($island) $inst
}
if {![llength $islands]} {
  fail "no spare islands in $::env(LAYOUT_DEF)"
  finish spare_check
}

# MIX AND TIES
# Every input of an island must sit on the output net of its own tie cell,
# which carries that island's pins alone, and every output must be open.
set cell_count 0
set area 0.0
foreach island $islands {
  set tie_net ""
  foreach inst $members($island) {
    if {[regexp {_tie$} [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set tie_net [$iterm getNet] }
      }
    }
  }
  if {$tie_net eq "" || $tie_net eq "NULL"} {
    fail "island $island has no tie cell driving a net"
    set tie_net ""
  } else {
    if {[$tie_net getSigType] in {CLOCK SCAN RESET}} {
      fail "island $island tie net [$tie_net getName] is a [$tie_net getSigType] net"
    }
    foreach iterm [$tie_net getITerms] {
      if {![string match spare_${island}_* [[$iterm getInst] getName]]} {
        fail "island $island tie net [$tie_net getName] reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {[llength [$tie_net getBTerms]]} {
      fail "island $island tie net [$tie_net getName] reaches a port"
    }
  }

  foreach {kind pattern count} $mix {
    set found($kind) 0
    set pattern_of($kind) $pattern
  }
  foreach inst $members($island) {
    set name [$inst getName]
    set master [$inst getMaster]
    incr cell_count
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    regexp {^spare_\d+_([a-z]+)} $name -> kind
    if {![info exists found($kind)]} {
      fail "$name is of no kind in the mix"
      continue
    }
    if {![regexp $pattern_of($kind) [$master getName]]} {
      fail "$name is a [$master getName]"
      continue
    }
    incr found($kind)
    if {![$inst isPlaced]} {
      fail "$name is not placed"
    }
    if {[dict exists $used $name]} {
      set partial($island) 1
      dict unset used $name
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          fail "$name/[[$iterm getMTerm] getName] is in use but open"
        } elseif {$tie_net ne "" && [$net getName] eq [$tie_net getName]} {
          fail "$name/[[$iterm getMTerm] getName] is in use but on its island's tie"
        }
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      set pin $name/[[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        if {$kind ne "tie" && $net ne "NULL"} {
          fail "$pin drives [$net getName], not open"
        }
      } elseif {[$iterm isInputSignal]} {
        if {$net eq "NULL"} {
          fail "$pin is floating"
        } elseif {$tie_net eq "" || [$net getName] ne [$tie_net getName]} {
          fail "$pin is on [$net getName], not on its island's tie"
        }
      }
    }
  }
  foreach {kind pattern count} $mix {
    if {$found($kind) != $count} {
      fail "island $island has $found($kind) $kind cells, expected $count"
    }
  }

  set first [[lindex $members($island) 0] getBBox]
  set xlo [$first xMin]
  set ylo [$first yMin]
  set xhi [$first xMax]
  set yhi [$first yMax]
  foreach inst $members($island) {
    set box [$inst getBBox]
    set xlo [expr {min($xlo, [$box xMin])}]
    set ylo [expr {min($ylo, [$box yMin])}]
    set xhi [expr {max($xhi, [$box xMax])}]
    set yhi [expr {max($yhi, [$box yMax])}]
  }
  set island_box($island) [list [um $xlo] [um $ylo] [um $xhi] [um $yhi]]
  if {[um [expr {$xhi - $xlo}]] > $island_span_um || [um [expr {$yhi - $ylo}]] > $island_span_um} {
    fail [format "island %s spans %.2f x %.2f um, over %.0f um" $island \
      [um [expr {$xhi - $xlo}]] [um [expr {$yhi - $ylo}]] $island_span_um]
  }
}
foreach name [dict keys $used] {
  fail "$name is listed in use but is no spare of the layout"
}
set full_islands {}
foreach island $islands {
  if {![info exists partial($island)]} { lappend full_islands $island }
}
puts [format "spares: %d islands, %d cells, %.2f um2, %d islands with cells in use" [llength $islands] $cell_count $area \
  [expr {[llength $islands] - [llength $full_islands]}]]

# REVISION TIES
# Each bit of ID.revision has a tie-high and a tie-low cell of its own,
# close together. The bit's net must be driven by exactly one of them and
# reach a load but no port, the other output must be open, and the levels
# in use must spell the revision that the RTL sets.
set pair_span_um 4.0
set source [open [file join [file dirname [info script]] .. rtl tsr_apb.sv]]
set rtl [read $source]
close $source
set expected -1
if {![regexp {localparam\s+logic\s+\[7:0\]\s+REVISION\s*=\s*8'h([0-9A-Fa-f]{1,2})\s*;} $rtl -> hex]} {
  fail "no REVISION localparam in the RTL of the APB registers"
} else {
  set expected [expr {"0x$hex"}]
}

set failures_before $failures
set revision 0
set revision_ok 1
set widest_pair 0.0
set bit_nets {}
for {set bit 0} {$bit < 8} {incr bit} {
  set connected {}
  set boxes {}
  foreach level {high low} pattern {{^TIEHIx} {^TIELOx}} {
    set name revision_tie_${bit}_$level
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "$name is missing"
      continue
    }
    if {![regexp $pattern [[$inst getMaster] getName]]} {
      fail "$name is a [[$inst getMaster] getName]"
    }
    if {![$inst isPlaced]} {
      fail "$name is not placed"
    }
    lappend boxes [box_um [$inst getBBox]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend connected [list $level [$iterm getNet]]
      }
    }
  }
  if {[llength $boxes] == 2} {
    lassign [lindex $boxes 0] xlo ylo xhi yhi
    lassign [lindex $boxes 1] xlo2 ylo2 xhi2 yhi2
    set span [expr {max(max($xhi, $xhi2) - min($xlo, $xlo2), max($yhi, $yhi2) - min($ylo, $ylo2))}]
    set widest_pair [expr {max($widest_pair, $span)}]
    if {$span > $pair_span_um} {
      fail [format "revision ties of bit %d span %.2f um, over %.1f um" $bit $span $pair_span_um]
    }
  }
  if {[llength $connected] != 1} {
    fail "bit $bit of the revision is on [llength $connected] of its pair, not one"
    set revision_ok 0
    continue
  }
  lassign [lindex $connected 0] level net
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers }
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$drivers != 1 || [llength [$net getBTerms]]} {
    fail "revision net [$net getName] of bit $bit has $drivers drivers and [llength [$net getBTerms]] ports"
  }
  if {!$loads} {
    fail "revision net [$net getName] of bit $bit has no load"
  }
  if {[$net getName] in $bit_nets} {
    fail "revision net [$net getName] carries two bits"
  }
  lappend bit_nets [$net getName]
  if {$level eq "high"} {
    set revision [expr {$revision | (1 << $bit)}]
  }
}
foreach inst [$block getInsts] {
  if {[string match ${design_prefix}u_apb/u_revision/* [string map {\\ {}} [$inst getName]]]} {
    fail "synthesized revision tie [$inst getName] is still in the layout"
  }
}
if {$revision_ok && $expected >= 0 && $revision != $expected} {
  fail [format "revision ties spell 0x%02X, the RTL's REVISION is 0x%02X" $revision $expected]
}
if {$failures == $failures_before} {
  puts [format "revision: 8 tie pairs spell 0x%02X as the RTL does, widest pair %.2f um" $revision $widest_pair]
}

# COVERAGE
# Samples along both edges of every row at a 0.5 um pitch and at the row
# ends, less the macros and their halos. The distance is the Manhattan
# distance to the nearest island's bounding box.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [box_um [$inst getBBox]] left bottom right top
    lappend macros [list [expr {$left - $halo_um}] [expr {$bottom - $halo_um}] \
      [expr {$right + $halo_um}] [expr {$top + $halo_um}]]
  }
}

proc in_macro {x y} {
  global macros
  foreach macro $macros {
    lassign $macro left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} { return 1 }
  }
  return 0
}

# The reach is bound on every island, since one that gave up cells still
# offers the rest. The distance to an island with the full mix is reported.
proc coverage {islands} {
  global block sample_um macros island_box
  set worst -1.0
  set worst_at {}
  set samples 0
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] left bottom right top
    set xs {}
    for {set x $left} {$x < $right} {set x [expr {$x + $sample_um}]} { lappend xs $x }
    lappend xs $right
    foreach y [list $bottom $top] {
      set by_height {}
      foreach island $islands {
        lassign $island_box($island) xlo ylo xhi yhi
        lappend by_height [list [expr {max(0.0, $ylo - $y, $y - $yhi)}] $xlo $xhi $island]
      }
      set by_height [lsort -real -index 0 $by_height]
      foreach x $xs {
        if {[llength $macros] && [in_macro $x $y]} continue
        incr samples
        set nearest 1e9
        foreach entry $by_height {
          lassign $entry dy xlo xhi
          if {$dy >= $nearest} break
          set distance [expr {$dy + max(0.0, $xlo - $x, $x - $xhi)}]
          if {$distance < $nearest} { set nearest $distance }
        }
        if {$nearest > $worst} {
          set worst $nearest
          set worst_at [list $x $y]
        }
      }
    }
  }
  return [list $samples $worst {*}$worst_at]
}

lassign [coverage $islands] samples worst x y
if {$samples == 0} {
  fail "no samples in the standard-cell rows"
} else {
  puts [format "coverage: %d samples, worst distance %.2f um at (%.2f, %.2f)" $samples $worst $x $y]
  if {$worst > $reach_um} {
    fail [format "point (%.2f, %.2f) is %.2f um from the nearest spare island, over %.0f um" $x $y $worst $reach_um]
  }
}
if {[llength $full_islands] < [llength $islands]} {
  if {![llength $full_islands]} {
    fail "no island keeps the full mix"
  } else {
    lassign [coverage $full_islands] samples worst x y
    puts [format "full mix: worst distance %.2f um at (%.2f, %.2f) from an island with every spare free" $worst $x $y]
  }
}
finish spare_check
