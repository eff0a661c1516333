set platform $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] read_layout.tcl]
read_block_lefs $platform
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

# INTERFACE NOTE
# The port tables give the pins in order, each bus with its width: the
# stream table for the south edge, west to east, and the APB, clock, reset
# and scan table for the west edge. Tables are found by their titles.
proc port_table {path title} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set start [lsearch -regexp $lines "^\\.\\. list-table:: $title"]
  if {$start < 0} {
    error "the interface note has no table titled $title"
  }
  set ports {}
  set names {}
  foreach line [lrange $lines [expr {$start + 1}] end] {
    if {[regexp {^\S} $line]} break
    if {[regexp {^\s*\* - (.*)$} $line -> first]} {
      set names [lmap {match name} [regexp -all -inline {``(\w+)``} $first] {set name}]
    } elseif {[llength $names] && [regexp {^\s+- (\d+)( each)?\s*$} $line -> width]} {
      foreach name $names {
        lappend ports [list $name $width]
      }
      set names {}
    } elseif {[regexp {^\s+- } $line]} {
      set names {}
    }
  }
  if {![llength $ports]} {
    error "the table titled $title lists no ports"
  }
  return $ports
}

proc expand {ports} {
  set pins {}
  foreach port $ports {
    lassign $port name width
    if {$width == 1} {
      lappend pins $name
    } else {
      for {set bit 0} {$bit < $width} {incr bit} {
        lappend pins "$name\[$bit\]"
      }
    }
  }
  return $pins
}

set south_ports [port_table $::env(INTERFACE_NOTE) Streams]
set west_ports [port_table $::env(INTERFACE_NOTE) APB3]
set south_expected [expand $south_ports]
set west_expected [expand $west_ports]

# ROUTED PINS
set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

set south {}
set west {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMin] == [$die yMin]} {
    lappend south [list $x $y $layer $name]
  } elseif {[$box xMin] == [$die xMin]} {
    lappend west [list $y $x $layer $name]
  } else {
    fail "pin $name lies on neither the south nor the west edge"
  }
}
set south [lsort -integer -index 0 $south]
set west [lsort -integer -index 0 $west]

# SOUTH EDGE
# Exactly the stream table's order, west to east.
set south_names [lmap pin $south {lindex $pin 3}]
if {[llength $south_names] != [llength $south_expected]} {
  fail "[llength $south_names] pins on the south edge, the interface note lists [llength $south_expected]"
}
for {set index 0} {$index < min([llength $south_names], [llength $south_expected])} {incr index} {
  if {[lindex $south_names $index] ne [lindex $south_expected $index]} {
    fail "south pin [expr {$index + 1}] from the west is [lindex $south_names $index], the interface note gives [lindex $south_expected $index]"
    break
  }
}

# WEST EDGE
# Every port of the second table, each bus in ascending bit order from south
# to north.
set west_names [lmap pin $west {lindex $pin 3}]
if {[lsort $west_names] ne [lsort $west_expected]} {
  fail "the west edge holds [llength $west_names] pins, not the [llength $west_expected] of the interface note"
}
foreach port $west_ports {
  lassign $port name width
  set last -1
  for {set bit 0} {$bit < $width} {incr bit} {
    set pin [expr {$width == 1 ? $name : "$name\[$bit\]"}]
    set position [lsearch -exact $west_names $pin]
    if {$position >= 0 && $position < $last} {
      fail "west pin $pin lies south of the bit below it"
      break
    }
    set last $position
  }
}

if {$failures > 0} {
  puts "PIN ORDER FAIL: $failures faults, no file written"
  exit 1
}

# PIN ORDER FILE
proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}
set channel [open $::env(PIN_ORDER) w]
puts $channel "# $::env(DESIGN_TOP) pin order, written by flow/pin_order.tcl from the routed layout ([file tail $::env(LAYOUT_DEF)])"
puts $channel "# edge, layer, pin centre x and y in um, pin"
puts $channel "# south edge from west to east, west edge from south to north"
foreach pin $south {
  lassign $pin x y layer name
  puts $channel [format "south %s %9s %9s %s" $layer [um $x] [um $y] $name]
}
foreach pin $west {
  lassign $pin y x layer name
  puts $channel [format "west  %s %9s %9s %s" $layer [um $x] [um $y] $name]
}
close $channel
puts "PIN ORDER PASS: [llength $south] south pins in the order of the interface note, [llength $west] west pins"
