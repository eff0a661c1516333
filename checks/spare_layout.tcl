source [file join [file dirname [info script]] load_layout.tcl]

# The revision ties on a copy of a placed layout, as the clock tree stage
# adds them. The spare islands come with the floorplan, so they are added
# here only to a layout that has none.
remove_fillers
source [file join [file dirname [info script]] .. flow revision_ties.tcl]
set islands 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { incr islands }
}
if {!$islands} {
  source [file join [file dirname [info script]] .. flow spares.tcl]
}
check_placement
write_def $::env(SPARE_DEF)
