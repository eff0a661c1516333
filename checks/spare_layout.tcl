source [file join [file dirname [info script]] load_layout.tcl]

# The revision ties and the spares on a copy of a layout, as the clock tree
# stage adds them once the fillers are out.
remove_fillers
source [file join [file dirname [info script]] .. flow revision_ties.tcl]
source [file join [file dirname [info script]] .. flow spares.tcl]
check_placement
write_def $::env(SPARE_DEF)
