source [file join [file dirname [info script]] load_layout.tcl]

set limit_pct 28.0
set total 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  incr total
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

if {$total == 0} {
  fail "no standard cells in the layout"
  finish vt_share
}
set share [expr {100.0 * $slvt / $total}]
puts [format "slvt_cells %d of %d (%.2f%%, limit %.1f%%)" $slvt $total $share $limit_pct]
if {$share > $limit_pct} {
  fail [format "SLVT share %.2f%% over %.1f%%" $share $limit_pct]
}
finish vt_share
