set platform $::env(FLOW_HOME)/platforms/asap7
set top_layer $::env(TOP_LAYER)
set design_top $::env(DESIGN_TOP)

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc rect_text {layer box dbu} {
  format "%s %.3f %.3f %.3f %.3f" $layer \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
}

proc overlap {first second} {
  expr {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]}
}

# ABSTRACT
# A fresh database with the kit's technology LEF and the abstract alone.
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(LEF)
set tech [ord::get_db_tech]
set lef_dbu [$tech getDbUnitsPerMicron]
set master ""
foreach library [[ord::get_db] getLibs] {
  set found [$library findMaster $design_top]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  puts "CHECK FAIL lef_readback: no macro $design_top in $::env(LEF)"
  exit 1
}

set lef_pins [dict create]
set pin_boxes {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [rect_text [[$box getTechLayer] getName] $box $lef_dbu]
      lappend pin_boxes $box
    }
  }
  dict set lef_pins [$mterm getName] [list [$mterm getIoType] [lsort $shapes]]
}

# OBSTRUCTIONS
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set obstructed [dict create]
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  set name [$layer getName]
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} {
    fail "obstruction on $name, which must stay free"
    continue
  }
  dict set obstructed $name [expr {[dict exists $obstructed $name] ? [dict get $obstructed $name] : 0.0}]
  dict set obstructed $name [expr {[dict get $obstructed $name] + double([$box getDX]) * [$box getDY] / $lef_dbu / $lef_dbu}]
  foreach pin_box $pin_boxes {
    if {[$pin_box getTechLayer] eq $layer && [overlap $box $pin_box]} {
      fail "obstruction [rect_text $name $box $lef_dbu] covers a pin"
      break
    }
  }
}
set die_area [expr {double([$master getWidth]) * [$master getHeight] / $lef_dbu / $lef_dbu}]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set name [$layer getName]
  if {[$layer getRoutingLevel] > $top_level} {
    puts [format "obstruction %-3s free" $name]
  } elseif {![dict exists $obstructed $name]} {
    fail "no obstruction on $name"
  } else {
    set share [expr {100.0 * [dict get $obstructed $name] / $die_area}]
    puts [format "obstruction %-3s %.2f%% of the die" $name $share]
    if {$share < 85.0} {
      fail [format "obstruction on %s covers only %.2f%% of the die" $name $share]
    }
  }
}

# ROUTED LAYOUT
source [file join [file dirname [info script]] .. flow read_layout.tcl]
read_block_lefs $platform 0
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

set size_lef [format "%.3f x %.3f" [expr {double([$master getWidth]) / $lef_dbu}] [expr {double([$master getHeight]) / $lef_dbu}]]
set size_def [format "%.3f x %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts "size: abstract $size_lef um, routed die $size_def um"
if {$size_lef ne $size_def || [$die xMin] != 0 || [$die yMin] != 0} {
  fail "abstract size $size_lef differs from the die $size_def at ([$die xMin] [$die yMin])"
}

# PINS
set compared 0
set shapes_compared 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [rect_text [[$box getTechLayer] getName] $box $dbu]
    }
  }
  set shapes [lsort $shapes]
  if {![dict exists $lef_pins $name]} {
    fail "pin $name of the routed layout is not in the abstract"
    continue
  }
  lassign [dict get $lef_pins $name] direction lef_shapes
  dict unset lef_pins $name
  if {$direction ne [$bterm getIoType]} {
    fail "pin $name is $direction in the abstract and [$bterm getIoType] in the routed layout"
  }
  if {$shapes ne $lef_shapes} {
    fail "pin $name: abstract [lindex $lef_shapes 0] ([llength $lef_shapes] shapes), routed [lindex $shapes 0] ([llength $shapes] shapes)"
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach shape $shapes {
      if {[lindex $shape 0] ne $top_layer} {
        fail "supply pin $name has a shape on [lindex $shape 0]"
        break
      }
    }
  }
  incr compared
  incr shapes_compared [llength $shapes]
}
foreach name [dict keys $lef_pins] {
  fail "pin $name of the abstract is not in the routed layout"
}
puts "pins: $compared compared by name, direction, layer and position, $shapes_compared shapes"

if {$failures > 0} {
  puts "CHECK FAIL lef_readback: $failures failures"
  exit 1
}
puts "CHECK PASS lef_readback"
