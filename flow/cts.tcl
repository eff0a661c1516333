# CLOCK TREE OF CLK
# Each buffer of the tree is listed with its level and the net at its input,
# walking down from the clk port. The flow sources this script inside a
# procedure, so what hang_on_tree reads is declared global.
global block tree_input leaf_buffers buffer_master units branch_count
set block [ord::get_db_block]
set tree_level [dict create]
set tree_input [dict create]
set leaf_buffers {}
set nets [list [[$block findBTerm clk] getNet]]
set level 0
while {[llength $nets]} {
  set next_nets {}
  foreach net $nets {
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$load getInst]
      if {![string match clkbuf_* [$inst getName]]} {
        continue
      }
      dict set tree_level [$inst getName] $level
      dict set tree_input [$inst getName] $net
      set output [[$inst findITerm Y] getNet]
      set has_buffer_loads 0
      foreach output_load [$output getITerms] {
        if {[$output_load isInputSignal] && [string match clkbuf_* [[$output_load getInst] getName]]} {
          set has_buffer_loads 1
        }
      }
      if {!$has_buffer_loads} {
        lappend leaf_buffers $inst
      }
      lappend next_nets $output
    }
  }
  set nets $next_nets
  incr level
}
puts "cts: clk tree has [dict size $tree_level] buffers on $level levels, [llength $leaf_buffers] at the leaves"

# OWN BRANCHES
# A group of sinks gets a buffer of its own at the given place, fed from the
# net that feeds the nearest leaf buffer. The group is then clocked at the
# level of the registers around it, and that upper net sees one small input.
set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set units [$block getDbUnitsPerMicron]
set branch_count 0
proc hang_on_tree {pins x y} {
  global block buffer_master leaf_buffers tree_input branch_count units
  set nearest ""
  set nearest_distance 1e12
  foreach leaf $leaf_buffers {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set feed [dict get $tree_input [$nearest getName]]
  set buffer [odb::dbInst_create $block $buffer_master branch_clkbuf_$branch_count]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block branch_clknet_$branch_count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  incr branch_count
  return [format "%s from %s, %.1f um from %s" [$buffer getName] [$feed getName] \
    [expr {$nearest_distance / double($units)}] [$nearest getName]]
}

# SRAM CLOCK PINS
# Each SRAM's buffer stands in the channel beside the macro's pin edge, at
# the top of the logic band, where the tree's nets run. It drives the wire up
# the channel to the clock pin near the macro's top.
set band_top [[$block getCoreArea] yMax]
foreach entry $::sram_clock_pins {
  set band_top [expr {min($band_top, [[[$block findInst [lindex $entry 0]] getBBox] yMin])}]
}
set sram_buffers {}
foreach entry $::sram_clock_pins {
  lassign $entry name old_net
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set macro [$inst getBBox]
  if {$pin_x - [$macro xMin] < [$macro xMax] - $pin_x} {
    set buffer_x [expr {[$macro xMin] - 3 * $units}]
  } else {
    set buffer_x [expr {[$macro xMax] + 3 * $units}]
  }
  set buffer_y [expr {$band_top - 2 * $units}]
  puts "cts: $name clocked by [hang_on_tree [list $pin] $buffer_x $buffer_y]"
  lappend sram_buffers [list $name [$block findInst branch_clkbuf_[expr {$branch_count - 1}]]]
}
global_connect
detailed_placement

# PORT BUDGETS AFTER THE TREE
# The SDC is read again once the tree is built, so that the port delays
# count from the registers' mean clock arrival, and setup and hold are then
# repaired against it.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# SRAM CLOCKS BY ARRIVAL
# Each SRAM's clock buffer is fed from the tree net, within reach of the
# buffer, at which the SRAM's clock pin lands nearest the mean arrival of the
# registers that launch into its inputs. Hold at the SRAM inputs then has no
# skew to make up for, and the read paths keep the same share of the period.
# The delay from the feeding net to the clock pin is measured on the current
# feed, so a second round corrects what the move changed in it.
# Tree nets are sought within 40 um of the buffer, and within 80 um where no
# net in 40 um lands within 30 ps of the mean. In the one-lane outline the
# tree's root stood beside the first window SRAM's buffer, and the leaves
# nearest it were 49 um off, so the SRAM's clock pin came 67 ps early.
set reaches [list [expr {40 * $units}] [expr {80 * $units}]]
set reach_error 30.0
proc pin_arrival {name} {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {$arrival eq ""} {
    error "no clock arrival at $name"
  }
  return $arrival
}
proc feed_driver {buffer} {
  foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  error "[$buffer getName] has no feed"
}

set sram_targets [dict create]
foreach entry $sram_buffers {
  lassign $entry name buffer
  set inputs {}
  foreach pin [get_pins $name/*] {
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ne "clk"} {
      lappend inputs $pin
    }
  }
  set launch {}
  foreach cell [get_cells -quiet -of_objects [get_fanin -to $inputs -startpoints_only -flat]] {
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin ne "" && [get_property $clock_pin is_register_clock]} {
      lappend launch [get_property $clock_pin arrival_max_rise]
    }
  }
  if {![llength $launch]} {
    error "$name: no registers launch into its inputs"
  }
  dict set sram_targets $name [expr {[tcl::mathop::+ {*}$launch] / double([llength $launch])}]
}

foreach round {1 2} {
  foreach entry $sram_buffers {
    lassign $entry name buffer
    set target [dict get $sram_targets $name]
    set through [expr {[pin_arrival $name/clk] - [pin_arrival [feed_driver $buffer]]}]
    lassign [$buffer getLocation] buffer_x buffer_y
    set best ""
    set best_error 1e12
    foreach reach $reaches {
      foreach tree_buffer [dict keys $tree_level] {
        set inst [$block findInst $tree_buffer]
        lassign [$inst getLocation] x y
        if {abs($x - $buffer_x) + abs($y - $buffer_y) > $reach} {
          continue
        }
        set error [expr {abs([pin_arrival $tree_buffer/Y] + $through - $target)}]
        if {$error < $best_error} {
          set best $inst
          set best_error $error
        }
      }
      if {$best_error <= $reach_error} {
        break
      }
    }
    if {$best eq ""} {
      error "$name: no tree net within reach of its clock buffer"
    }
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [[$best findITerm Y] getNet]
  }
  estimate_parasitics -placement
  foreach entry $sram_buffers {
    lassign $entry name buffer
    set arrival [pin_arrival $name/clk]
    puts [format "cts: round %d, %s fed from %s, clock pin at %.1f ps, %.1f ps from its launch mean" $round $name \
      [feed_driver $buffer] $arrival [expr {$arrival - [dict get $sram_targets $name]}]]
  }
}

# PCLK PORT BUFFER
# The pclk tree's root buffer stands among the APB registers, some 120 um
# of wire from the pin. A Liberty view times a port's wire from an ideal
# ramp, and read the APB ports 4 ps off flat timing for it. A buffer at the
# pin keeps the port's wire short and the long wire inside the block.
source [file join [file dirname [info script]] port_buffer.tcl]
set pclk_port [$block findBTerm pclk]
set pclk_loads [llength [[$pclk_port getNet] getITerms]]
set pclk_buffer [buffer_at_pin $pclk_port [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] pclk_port_buffer \
  pclk_port_buffered]
[[$pclk_buffer findITerm Y] getNet] setSigType CLOCK
puts "cts: pclk buffered at its pin for $pclk_loads loads"

# CLK PORT BUFFER
# The tree builder puts the clk root buffer at the centre of its sinks. In
# the one-lane outline that is 100 um of wire from the pin, and the Liberty
# view read the clk ports' paths 3.6 ps off flat timing for it. A root
# further than 20 um from the pin gets a buffer at the pin, as pclk does.
set clk_port [$block findBTerm clk]
set clk_port_net [$clk_port getNet]
set clk_root [[lindex [$clk_port_net getITerms] 0] getInst]
lassign [$clk_root getLocation] root_x root_y
set clk_pin_box [$clk_port getBBox]
set clk_port_wire [expr {(abs($root_x - [$clk_pin_box xMin]) + abs($root_y - [$clk_pin_box yMin])) / double($units)}]
if {$clk_port_wire > 20.0} {
  set clk_buffer [buffer_at_pin $clk_port [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] clk_port_buffer \
    clk_port_buffered]
  set clk_buffered [[$clk_buffer findITerm Y] getNet]
  $clk_buffered setSigType CLOCK
  if {[$clk_port_net getNonDefaultRule] ne "NULL"} {
    $clk_buffered setNonDefaultRule [$clk_port_net getNonDefaultRule]
  }
  puts [format "cts: clk buffered at its pin, %.1f um from the root buffer [$clk_root getName]" $clk_port_wire]
} else {
  puts [format "cts: clk root buffer [$clk_root getName] %.1f um from the pin" $clk_port_wire]
}
detailed_placement
estimate_parasitics -placement

# SCAN ORDER
source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

# HOLD CELLS
source [file join [file dirname [info script]] hold_cells.tcl]

# SLEW AND SETUP REPAIR
# The scan enable reaches every flop, and its buffer tree is sized again
# here against the clock tree's placement.
repair_design_helper
repair_timing_helper
detailed_placement

# REVISION TIES
# REVISION TIES
# Each revision bit's tie pair takes free sites beside the bit's loads. The
# script shares the free-site procedures' globals, so it runs at the global
# level, not inside the procedure that sources this hook.
uplevel #0 [list source [file join [file dirname [info script]] revision_ties.tcl]]

