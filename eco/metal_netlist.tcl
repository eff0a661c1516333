source [file join [file dirname [info script]] netlist_cells.tcl]

source [file join [file dirname [info script]] metal_patch.tcl]
apply_metal_patch [ord::get_db_block] $::env(METAL_PATCH) 0
write_verilog $::env(NETLIST)
