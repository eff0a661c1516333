source [file join [file dirname [info script]] load_layout.tcl]

# The spares on a copy of a layout, as the clock tree stage adds them once the
# fillers are out.
remove_fillers
source [file join [file dirname [info script]] .. flow spares.tcl]
check_placement
write_def $::env(SPARE_DEF)
