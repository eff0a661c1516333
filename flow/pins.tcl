# SOUTH AND WEST PINS
# The stream pins sit five M5 tracks apart, centred on the die, so that all
# 540 of them take about 130 um. At three tracks (78 um) their registers and
# the wires fanning out of them overflowed the rows at the centre in global
# routing. The west pins sit four M4 tracks apart, centred at a fifth of the
# die height, inside the logic band below the SRAM row.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

set pin_file [file join [file dirname [info script]] pins.txt]
set edges [dict create south {} west {}]
set channel [open $pin_file]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  lassign $line edge layer port
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> bus low high]} {
    for {set bit $low} {$bit <= $high} {incr bit} {
      dict lappend edges $edge [list $layer "$bus\[$bit\]"]
    }
  } else {
    dict lappend edges $edge [list $layer $port]
  }
}
close $channel

set placed 0
foreach {edge pitch_tracks} {south 5 west 4} {
  set pins [dict get $edges $edge]
  set layer [[ord::get_db_tech] findLayer [lindex $pins 0 0]]
  set pitch [expr {$pitch_tracks * double([$layer getPitch]) / $dbu}]
  set centre [expr {$edge eq "south" ? $die_width / 2.0 : $die_height / 5.0}]
  set first [expr {$centre - $pitch * ([llength $pins] - 1) / 2.0}]
  set index 0
  foreach pin $pins {
    lassign $pin pin_layer port
    if {[$block findBTerm $port] eq "NULL"} {
      error "pins.txt names $port, which the netlist lacks"
    }
    set offset [format %.3f [expr {$first + $index * $pitch}]]
    if {$edge eq "south"} {
      place_pin -pin_name $port -layer $pin_layer -location [list $offset 0] -force_to_die_boundary
    } else {
      place_pin -pin_name $port -layer $pin_layer -location [list 0 $offset] -force_to_die_boundary
    }
    incr index
    incr placed
  }
}

set ports [llength [$block getBTerms]]
if {$placed != $ports} {
  error "pins.txt places $placed of the $ports ports"
}
