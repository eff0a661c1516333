# SCAN ORDER BY CLOCK TREE
# Once the tree is built, the flops between the first and the last of each
# chain are put in the order of a walk down the clock tree: the flops of one
# leaf net follow each other, and the leaves of one branch follow each other,
# the later-clocked branch first. Most links then launch and capture on one
# leaf net, where the tree's common path takes the on-chip variation out of
# the hold check, and the rest capture no later than they launch. The
# chain's ends, at the scan pins, stay. The flow sources this script inside
# a procedure.
set block [ord::get_db_block]
source [file join [file dirname [info script]] scan_link.tcl]
set ::scan_link_buffers {}

# The next flop of a chain, also where the placement's repair has put a
# buffer into the link. Such buffers are noted, for removal once the chain is
# stitched anew.
proc scan_next {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next_nets {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[[$load getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
          return $inst
        }
        if {[$load isInputSignal] && [regexp {^(BUF|HB)} $master]} {
          lappend ::scan_link_buffers $inst
          lappend next_nets [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next_nets
  }
  return ""
}

proc scan_head {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next ""
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[[$load getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[$load isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  error "scan_in\[$index\] reaches no scan input"
}

proc tree_key {flop} {
  # The drivers from the clk port down to the flop, each named after its
  # output's latest arrival, latest first, so that sorting the keys walks
  # the tree.
  set net [[$flop findITerm CLK] getNet]
  set key {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [join [lreverse $key] /]
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {![info exists ::tree_step($name)]} {
      set arrival [get_property [get_pins "$name/[[$driver getMTerm] getName]"] arrival_max_rise]
      if {$arrival eq ""} {
        error "no clock arrival at $name"
      }
      set ::tree_step($name) [format "%07.1f:%s" [expr {10000.0 - $arrival}] $name]
    }
    lappend key $::tree_step($name)
    set input ""
    foreach name {A CLK} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq ""} {
      error "clock path of [$flop getName] ends at [$inst getName]"
    }
    set net [$input getNet]
  }
  error "clock path of [$flop getName] is too deep"
}

# The stitched lengths, which the chains must still have.
set stitched [dict create]
set summary [open $::env(REPORTS_DIR)/scan_chains.txt]
foreach line [lrange [split [read $summary] \n] 1 end] {
  if {[llength $line] >= 3} {
    dict set stitched [lindex $line 0] [lindex $line 2]
  }
}
close $summary

set order [open $::env(REPORTS_DIR)/scan_chain_order.txt w]
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  # Read the chain as stitched.
  set chain [list [scan_head $block $index]]
  while {[set next [scan_next [lindex $chain end]]] ne ""} {
    lappend chain $next
    if {[llength $chain] > 100000} {
      error "scan chain $index does not end"
    }
  }
  if {[llength $chain] != [dict get $stitched $index]} {
    error "scan chain $index reads [llength $chain] flops, [dict get $stitched $index] were stitched"
  }
  set head [lindex $chain 0]
  set tail [lindex $chain end]
  set middle [lrange $chain 1 end-1]

  # Leaves in tree order, each walked east and west in turn.
  set leaves [dict create]
  foreach flop $middle {
    lassign [$flop getLocation] x y
    dict lappend leaves [tree_key $flop] [list $flop $x]
  }
  set ordered {}
  set eastward 1
  foreach leaf [lsort [dict keys $leaves]] {
    set members [dict get $leaves $leaf]
    if {$eastward} {
      set members [lsort -integer -index 1 $members]
    } else {
      set members [lsort -integer -decreasing -index 1 $members]
    }
    foreach member $members {
      lappend ordered [lindex $member 0]
    }
    set eastward [expr {!$eastward}]
  }
  set chain [concat [list $head] $ordered [list $tail]]

  # Stitch again. Every flop but the tail feeds the next one's scan input.
  link_scan_chain $block $chain $index scan_order

  # Nets left without loads, where a flop had fed only a scan input.
  foreach flop [lrange $chain 0 end-1] {
    set net [[$flop findITerm QN] getNet]
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      error "[$flop getName] feeds nothing after the new order"
    }
  }

  foreach flop $chain {
    puts $order "$index [string map {\\/ /} [$flop getName]]"
  }
  puts [format "scan: chain %d, %d flops on %d leaf nets" $index [llength $chain] [dict size $leaves]]
}
close $order

# Buffers that served only a scan link drive nothing now.
set removed 0
set buffers [lsort -unique $::scan_link_buffers]
set found 1
while {$found} {
  set found 0
  set kept {}
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
      set found 1
    } else {
      lappend kept $buffer
    }
  }
  set buffers $kept
}
puts "scan: $removed buffers of old scan links removed"
