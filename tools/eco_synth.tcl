set netlist [lindex $argv 0]
set sdc_file [lindex $argv 1]
set source [lindex $argv 2]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# LIBRARIES
# The patch is mapped as the base was: LVT first, the same barred cells, the
# same polarity of every register and no register dropped.
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* DHL* DLL* ICG*}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
flow_source $platform/setRC.tcl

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
