set platform $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] read_layout.tcl]
read_block_lefs $platform
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set lef_file $::env(LEF)

# PINS
# The abstract writer gives the outline, the signal pins and the M7 supply
# pins as routed. Its obstructions cover each used layer over the whole die,
# pins included, and the Vt implant layers too, so they are replaced below.
write_abstract_lef -bloat_occupied_layers $lef_file.pins

# OBSTRUCTIONS
# Every routing layer up to the top layer is blocked over the die, except a
# cut-out of one spacing around each pin on it, so that the chip's wires and
# vias can land on the pins. Layers above stay free for the chip's grid.
proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc merged {intervals} {
  set result {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval low high
    if {[llength $result] && $low <= [lindex $result end 1]} {
      lset result end 1 [expr {max([lindex $result end 1], $high)}]
    } else {
      lappend result [list $low $high]
    }
  }
  return $result
}

# The die less the cut-outs, as rectangles: band by band between the
# cut-outs' edges, with equal spans of neighbouring bands joined.
proc free_rectangles {die cutouts} {
  set x_low [$die xMin]
  set x_high [$die xMax]
  set edges [list [$die yMin] [$die yMax]]
  foreach cutout $cutouts {
    lappend edges [lindex $cutout 1] [lindex $cutout 3]
  }
  set edges [lsort -integer -unique $edges]
  set done {}
  set open [dict create]
  for {set index 0} {$index < [llength $edges] - 1} {incr index} {
    set band_low [lindex $edges $index]
    set band_high [lindex $edges [expr {$index + 1}]]
    set covered {}
    foreach cutout $cutouts {
      lassign $cutout left bottom right top
      if {$bottom <= $band_low && $top >= $band_high} {
        lappend covered [list $left $right]
      }
    }
    set spans {}
    set from $x_low
    foreach interval [merged $covered] {
      lassign $interval left right
      if {$left > $from} {
        lappend spans [list $from $left]
      }
      set from [expr {max($from, $right)}]
    }
    if {$from < $x_high} {
      lappend spans [list $from $x_high]
    }
    set next [dict create]
    foreach span $spans {
      set bottom [expr {[dict exists $open $span] ? [dict get $open $span] : $band_low}]
      dict set next $span $bottom
    }
    dict for {span bottom} $open {
      if {![dict exists $next $span]} {
        lappend done [list [lindex $span 0] $bottom [lindex $span 1] $band_low]
      }
    }
    set open $next
  }
  dict for {span bottom} $open {
    lappend done [list [lindex $span 0] $bottom [lindex $span 1] [lindex $edges end]]
  }
  return $done
}

set top_level [[$tech findLayer $::env(TOP_LAYER)] getRoutingLevel]
set cutouts [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set gap [$layer getSpacing]
      set cutout [list \
        [expr {max([$die xMin], [$box xMin] - $gap)}] [expr {max([$die yMin], [$box yMin] - $gap)}] \
        [expr {min([$die xMax], [$box xMax] + $gap)}] [expr {min([$die yMax], [$box yMax] + $gap)}]]
      dict lappend cutouts [$layer getName] $cutout
    }
  }
}

set obstruction_lines [list "  OBS"]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
  set name [$layer getName]
  set layer_cutouts [expr {[dict exists $cutouts $name] ? [dict get $cutouts $name] : {}}]
  lappend obstruction_lines "    LAYER $name ;"
  foreach rectangle [free_rectangles $die $layer_cutouts] {
    lassign $rectangle left bottom right top
    lappend obstruction_lines "      RECT [um $left] [um $bottom] [um $right] [um $top] ;"
  }
  puts "obstruction on $name: [llength $layer_cutouts] pin cut-outs"
}
lappend obstruction_lines "  END"

# ABSTRACT
set channel [open $lef_file.pins]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set start [lsearch -exact $lines "  OBS"]
set end [lsearch -exact -start $start $lines "  END"]
if {$start < 0 || $end < 0} {
  error "no obstruction section in the abstract writer's output"
}
set lines [lreplace $lines $start $end {*}$obstruction_lines]

foreach supply {VDD VSS} {
  if {[lsearch -exact $lines "  PIN $supply"] < 0} {
    error "the abstract has no supply pin $supply"
  }
}

set channel [open $lef_file w]
puts $channel [join $lines \n]
close $channel
file delete $lef_file.pins
puts "abstract: [llength [$block getBTerms]] pins, die [um [$die xMax]] x [um [$die yMax]] um, obstructions up to $::env(TOP_LAYER)"
