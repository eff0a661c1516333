set netlist [lindex $argv 0]
set sdc_file [lindex $argv 1]
set source [lindex $argv 2]

# LIBRARIES
# The patch is mapped as the base was: the same cells in the same order, the
# same barred cells, the same polarity of every register and no register
# dropped.
source [file join [file dirname [info script]] synth_libraries.tcl]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* DHL* DLL* ICG*}

# SETTINGS
set_thread_count 2
set_keep_registers
set_register_policy keep
set_design_rules -same_polarity
set_port_buffer -none

# PATCH
read_rtl -top eco_patch $source
read_sdc $sdc_file
synthesize -effort high
report_results
write_netlist -flat $netlist
report_cell_usage > [file rootname $netlist]_cells.txt
