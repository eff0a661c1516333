source [file join [file dirname [info script]] load_layout.tcl]

# TARGETS
# The design's outline rule (OUTLINE_RULE) says how its core was sized: to
# the specification's 2:1 (aspect), or from the SRAM column and a logic band
# (band), which sets no ratio. Either way the long edge lies south.
set outline_rule [expr {[info exists ::env(OUTLINE_RULE)] ? $::env(OUTLINE_RULE) : ""}]
switch -- $outline_rule {
  aspect { set aspect 2.0 }
  band { set aspect "" }
  default {
    fail "outline rule '$outline_rule' is neither aspect nor band"
    set aspect ""
  }
}
set utilization 0.62
set utilization_tolerance 0.01
set stream_span_um 140.0
set top_layer M7
set chain_count 8
set pclk_chain 7
set lane_orientation {0 MY 1 R0}
set columns {{u_cur0 u_cur1} 26.0 {u_win0} 12.0 {u_win1} 8.0 {u_pval0 u_pval1} 8.0 {u_pwgt0 u_pwgt1} 8.0}

proc plain_name {inst} {
  return [string map {\\/ /} [$inst getName]]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [box_um $die] die_left die_bottom die_right die_top
lassign [box_um $core] core_left core_bottom core_right core_top
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height \
  [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]
if {$aspect ne "" && abs($die_width / $die_height - $aspect) > 0.01 * $aspect} {
  fail [format "die aspect %.3f, not %.1f with the long edge south" [expr {$die_width / $die_height}] $aspect]
}
if {$die_width <= $die_height} {
  fail [format "die is %.3f um wide and %.3f um high, so its long edge is not south" $die_width $die_height]
}

# UTILIZATION
# The core is sized from the synthesized cells and the SRAMs, which the
# outline file records.
set outline [open $::env(OUTLINE_FILE)]
set outline_text [read $outline]
close $outline
if {![regexp {cells ([0-9.]+) um2, SRAMs ([0-9.]+) um2} $outline_text -> cell_area macro_area]} {
  fail "no synthesized area in $::env(OUTLINE_FILE)"
} else {
  set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
  set start [expr {($cell_area + $macro_area) / $core_area}]
  puts [format "starting utilization %.2f%% (cells %.1f um2, SRAMs %.1f um2)" [expr {100 * $start}] $cell_area $macro_area]
  if {abs($start - $utilization) > $utilization_tolerance} {
    fail [format "starting utilization %.2f%%, target %.0f%%" [expr {100 * $start}] [expr {100 * $utilization}]]
  }
}

# MACROS
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[regexp {^(?:g_lane\d+\.)?u_lane(\d+)/(u_\w+)/u_ram$} [block_path $inst] -> lane name]} {
      dict set macros $lane,$name $inst
    } else {
      fail "macro [plain_name $inst] is not a lane SRAM"
    }
  }
}
set sram_count [expr {8 * $design_lanes}]
if {[dict size $macros] != $sram_count} {
  fail "[dict size $macros] SRAMs, expected $sram_count"
}
foreach {lane orientation} $lane_orientation {
  if {$lane >= $design_lanes} continue
  set previous_edge ""
  foreach {stack channel} $columns {
    set column_inner ""
    set column_outer ""
    set stack_top $core_top
    foreach name $stack {
      if {![dict exists $macros $lane,$name]} {
        fail "lane $lane has no $name"
        continue
      }
      set inst [dict get $macros $lane,$name]
      lassign [box_um [$inst getBBox]] left bottom right top
      if {[$inst getOrient] ne $orientation} {
        fail "${design_prefix}u_lane$lane/$name is [$inst getOrient], expected $orientation"
      }
      if {![$inst isFixed]} {
        fail "${design_prefix}u_lane$lane/$name is not fixed"
      }
      if {$top > $stack_top + 0.001 || $stack_top - $top > 1.5} {
        fail [format "%su_lane%d/%s top at %.3f um, expected within 1.5 um below %.3f" $design_prefix $lane $name $top $stack_top]
      }
      set stack_top $bottom
      set outer [expr {$lane == 0 ? $left : $right}]
      set inner [expr {$lane == 0 ? $right : $left}]
      if {$column_outer eq ""} {
        set column_outer $outer
        set column_inner $inner
      }
    }
    if {$column_outer eq ""} continue
    if {$previous_edge eq ""} {
      set lane_edge [expr {$lane == 0 ? $core_left : $core_right}]
      if {abs($column_outer - $lane_edge) > 0.5} {
        fail [format "lane %d first column starts %.3f um from the core edge" $lane [expr {abs($column_outer - $lane_edge)}]]
      }
    } else {
      lassign $previous_edge edge needed
      set gap [expr {abs($column_outer - $edge)}]
      if {$gap + 0.01 < $needed} {
        fail [format "lane %d channel before %s is %.3f um, at least %.1f needed" $lane [lindex $stack 0] $gap $needed]
      }
    }
    set previous_edge [list $column_inner $channel]
  }
}

# KEEP-OUTS
# No standard cell may sit in a channel's keep-out beside an SRAM: the halo
# of MACRO_ROWS_HALO_X and _Y around every macro. The design's settings
# file may set a value of its own, which then comes first.
set settings_files [list [file join flow designs $design_top.mk] [file join flow config.mk]]
foreach key {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MAX_ROUTING_LAYER} {
  set setting($key) ""
  foreach path $settings_files {
    set channel [open [file join [file dirname [info script]] .. $path]]
    set settings_text [read $channel]
    close $channel
    if {[regexp -line "^\\s*export $key\\s*\\??=\\s*(\\S+)" $settings_text -> value]} {
      set setting($key) $value
      break
    }
  }
  if {$setting($key) eq ""} {
    fail "neither [join $settings_files { nor }] sets $key"
  }
}
if {$setting(MAX_ROUTING_LAYER) ne $top_layer} {
  fail "MAX_ROUTING_LAYER is $setting(MAX_ROUTING_LAYER), the signal layers end at $top_layer"
}
if {$setting(MACRO_ROWS_HALO_X) ne "" && $setting(MACRO_ROWS_HALO_Y) ne ""} {
  set halos {}
  dict for {key inst} $macros {
    lassign [box_um [$inst getBBox]] left bottom right top
    lappend halos [list [expr {$left - $setting(MACRO_ROWS_HALO_X)}] [expr {$bottom - $setting(MACRO_ROWS_HALO_Y)}] \
      [expr {$right + $setting(MACRO_ROWS_HALO_X)}] [expr {$top + $setting(MACRO_ROWS_HALO_Y)}] [plain_name $inst]]
  }
  set intruders 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    lassign [box_um [$inst getBBox]] left bottom right top
    foreach halo $halos {
      lassign $halo halo_left halo_bottom halo_right halo_top macro
      if {$left < $halo_right - 0.001 && $right > $halo_left + 0.001 && $bottom < $halo_top - 0.001 && $top > $halo_bottom + 0.001} {
        if {$intruders < 5} {
          puts "  [plain_name $inst] in the keep-out of $macro"
        }
        incr intruders
      }
    }
  }
  if {$intruders > 0} {
    fail "$intruders cells in SRAM keep-outs"
  }
}

# PINS
set order_file [open [file join [file dirname [info script]] .. flow pins.txt]]
set expected {}
foreach line [split [read $order_file] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} continue
  lassign $line side layer bus
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $bus -> base first final]} {
    for {set bit $first} {$bit <= $final} {incr bit} {
      lappend expected [list $side $layer "$base\[$bit\]"]
    }
  } else {
    lappend expected [list $side $layer $bus]
  }
}
close $order_file
if {[llength $expected] != [llength [$block getBTerms]] - 2} {
  fail "pins.txt lists [llength $expected] pins, the block has [llength [$block getBTerms]] terminals and 2 supplies"
}
set previous(south) -1e9
set previous(west) -1e9
set south_min 1e9
set south_max -1e9
foreach entry $expected {
  lassign $entry side layer name
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "pin $name is missing"
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    fail "pin $name has [llength $bpins] shapes"
    continue
  }
  set boxes [[lindex $bpins 0] getBoxes]
  set box [lindex $boxes 0]
  set pin_layer [[$box getTechLayer] getName]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$pin_layer ne $layer} {
    fail "pin $name on $pin_layer, expected $layer"
  }
  if {$side eq "south"} {
    if {[um [$box yMin]] > $die_bottom + 0.001} {
      fail "pin $name is not on the south edge"
    }
    set position $x
    set south_min [expr {min($south_min, $x)}]
    set south_max [expr {max($south_max, $x)}]
  } else {
    if {[um [$box xMin]] > $die_left + 0.001} {
      fail "pin $name is not on the west edge"
    }
    set position $y
  }
  if {$position <= $previous($side)} {
    fail "pin $name is out of order on the $side edge"
  }
  set previous($side) $position
}
set centre [expr {($die_left + $die_right) / 2}]
puts [format "stream pins from %.3f to %.3f um, centre line %.3f um" $south_min $south_max $centre]
if {$south_min < $centre - $stream_span_um / 2 || $south_max > $centre + $stream_span_um / 2} {
  fail "stream pins leave the central $stream_span_um um of the south edge"
}

# COMMITTED PIN ORDER
# The hand-off's pin order file of the design (doc/<top>.pins) gives every
# signal pin's edge, layer and centre. The placed pins must match it to
# the file's last digit, since chip integration builds from it.
set pins_path [file join [file dirname [info script]] .. doc $design_top.pins]
if {![file readable $pins_path]} {
  fail "no committed pin order doc/$design_top.pins"
} else {
  set channel [open $pins_path]
  set committed {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(south|west)\s+(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(\S+)$} $line -> side layer x y name]} {
      fail "unparsed line in doc/$design_top.pins: $line"
      continue
    }
    lappend committed [list $side $layer $x $y $name]
  }
  close $channel
  set matched 0
  set moved 0
  foreach entry $committed {
    lassign $entry side layer x y name
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      fail "pin $name of doc/$design_top.pins is not in the layout"
      continue
    }
    set box [$bterm getBBox]
    set pin_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set placed_x [format %.3f [um [expr {([$box xMin] + [$box xMax]) / 2}]]]
    set placed_y [format %.3f [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set placed_side [expr {[$box yMin] == [$die yMin] ? "south" : ([$box xMin] == [$die xMin] ? "west" : "other")}]
    if {$placed_side ne $side || $pin_layer ne $layer || $placed_x != $x || $placed_y != $y} {
      if {$moved < 5} {
        puts "  pin $name at $placed_side $pin_layer ($placed_x, $placed_y), doc/$design_top.pins gives $side $layer ($x, $y)"
      }
      incr moved
      continue
    }
    incr matched
  }
  set signal_pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  puts "committed pin order: $matched of $signal_pins signal pins at the places of doc/$design_top.pins"
  if {$moved > 0} {
    fail "$moved pins differ from doc/$design_top.pins"
  }
  if {[llength $committed] != $signal_pins} {
    fail "doc/$design_top.pins lists [llength $committed] pins, the layout has $signal_pins signal pins"
  }
}

# SUPPLIES
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
        fail "supply [$net getName] has a shape on [$layer getName]"
        break
      }
    }
  }
}

# SIGNAL LAYERS
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
      fail "net [$net getName] is routed on [$layer getName]"
      break
    }
  }
}

# SCAN CHAINS
# Each chain runs from scan_in[i] through the SI pins of its flops, across
# buffers only, to scan_out[i]. Every scan flop is on exactly one chain, and
# each chain's flops share its clock.
proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A spare island's flop is tied off and on no chain until a metal change
# takes it into use.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    set on_chain([$inst getName]) 0
  }
}
set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set clock [expr {$chain == $pclk_chain ? "pclk" : "clk"}]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is not connected"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set ended 0
  for {set step 0} {$step < 100000} {incr step} {
    # The next flop's scan input or the chain's scan output, behind up to
    # six buffers, which the placement's repairs may have put on the link
    # beside the net's other loads.
    set next ""
    set nets [list $net]
    for {set depth 0} {$depth <= 6 && $next eq "" && [llength $nets]} {incr depth} {
      set buffered {}
      foreach candidate $nets {
        foreach port [$candidate getBTerms] {
          if {[$port getName] eq "scan_out\[$chain\]"} {
            set next [list port $port]
          }
        }
        foreach sink [net_sinks $candidate] {
          set inst [$sink getInst]
          set master [[$inst getMaster] getName]
          if {[string match SDFH* $master] && [[$sink getMTerm] getName] eq "SI"} {
            set next [list flop $inst]
          } elseif {[regexp {^(BUF|HB)} $master]} {
            lappend buffered [[$inst findITerm Y] getNet]
          }
        }
      }
      set nets $buffered
    }
    if {$next eq ""} {
      break
    }
    if {[lindex $next 0] eq "port"} {
      set ended 1
      break
    }
    set inst [lindex $next 1]
    if {$on_chain([$inst getName])} {
      fail "chain $chain visits [plain_name $inst] twice"
      break
    }
    set on_chain([$inst getName]) 1
    incr length
    set flop_clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$flop_clock ne $clock} {
      fail "chain $chain holds [plain_name $inst] clocked by '$flop_clock'"
    }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  puts "chain $chain ($clock): $length flops"
  if {!$ended} {
    fail "chain $chain does not reach scan_out\[$chain\]"
  }
  if {$length == 0} {
    fail "chain $chain is empty"
  }
  incr chained $length
}
puts "scan flops $scan_flops, on chains $chained"
if {$chained != $scan_flops} {
  fail "[expr {$scan_flops - $chained}] scan flops are on no chain"
}
if {$scan_flops == 0} {
  fail "the layout has no scan flops"
}

finish floorplan_check
