# Connects each flop's scan input to the output of the flop before it.
proc link_scan_chain {block chain index prefix} {
  for {set position 1} {$position < [llength $chain]} {incr position} {
    set previous [lindex $chain [expr {$position - 1}]]
    set output [[$previous findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "${prefix}_${index}_$position"]
      [$previous findITerm QN] connect $output
    }
    set input [[lindex $chain $position] findITerm SI]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $output
  }
}
