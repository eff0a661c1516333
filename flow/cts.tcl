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
# Each SRAM's buffer stands just outside the macro's edge nearest its pin.
foreach entry $::sram_clock_pins {
  lassign $entry name old_net
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set macro [$inst getBBox]
  if {$pin_x - [$macro xMin] < [$macro xMax] - $pin_x} {
    set buffer_x [expr {[$macro xMin] - 3 * $units}]
  } else {
    set buffer_x [expr {[$macro xMax] + 3 * $units}]
  }
  puts "cts: $name clocked by [hang_on_tree [list $pin] $buffer_x $pin_y]"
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

# SLEW AND SETUP REPAIR
# The scan enable reaches every flop, and its buffer tree is sized again
# here against the clock tree's placement.
repair_design_helper
repair_timing_helper
detailed_placement
