set netlist [lindex $argv 0]
set out_dir [file dirname $netlist]
set sdc_file [lindex $argv 1]
set sources [lrange $argv 2 end]

# LIBRARIES
source [file join [file dirname [info script]] synth_libraries.tcl]

# The SRAM views come after the cells, because the first file sets the units.
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}

# Every register must have a scan twin, and only rising-edge flops are
# wanted. Clock gates come only from the RTL and set_clock_gating below.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* DHL* DLL*}

# SETTINGS
set_thread_count 2
set_flatten_separator /
set_keep_hierarchy -all -across
# The test-mode reset gates keep their borders, so that test_mode = 0 holds
# the raw reset pins off every register but the first synchronizer stages.
set_keep_hierarchy tsr_test_reset
set_keep_registers
set_register_policy keep
set_design_rules -same_polarity
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# DESIGN
read_rtl -top $::env(DESIGN_TOP) {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# CLOCK GATING
# Registers that hold their value behind an enable get a clock gate in place
# of the hold multiplexer, from 8 bits that share an enable. The release 1.0
# power report put 3,878 such registers on the free clock at about 2 uW each
# against 0.4 uW behind a gate. The stream and APB port registers must be
# clocked with the tree's mean, and the crossings' receivers keep the
# structure that the crossing check expects, so those units keep their
# multiplexers. The layout ties each new gate's test enable to scan_en, as
# the RTL gates have it. The units are named from the design's top, so a
# wrapper's prefix goes in front.
set ungated [lmap unit {u_stream u_apb u_cdc} {string cat $::env(DESIGN_PREFIX) $unit}]
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8 -except $ungated

# SYNTHESIS
synthesize -stages $out_dir/stages
report_results
write_netlist -flat -paths $netlist
report_choices > $out_dir/synth_choices.txt

# REPORTS
report_cell_usage > $out_dir/synth_cells.txt
report_design_area > $out_dir/synth_area.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt

# CELLS BY INSTANCE
# Counts go by the first two levels of each flat name (u_lane0/u_accum), and
# the SLVT share is held against its limit of 28% of all cells.
set counts [dict create]
foreach cell [get_cells *] {
  set path [lrange [split [get_full_name $cell] /] 0 end-1]
  set group [expr {[llength $path] ? [join [lrange $path 0 1] /] : "(top)"}]
  set ref [get_property $cell ref_name]
  dict incr counts "$group cells"
  dict incr counts "total cells"
  if {[string match *_SL $ref]} {
    dict incr counts "$group slvt"
    dict incr counts "total slvt"
  }
  if {[regexp {^(DFF|SDF)} $ref]} {
    dict incr counts "$group registers"
    dict incr counts "total registers"
  }
}
set groups [lsort -unique [lmap key [dict keys $counts] {lindex $key 0}]]
set report [open $out_dir/synth_hier.txt w]
puts $report [format "%-24s %8s %10s %8s" instance cells registers slvt]
foreach group [concat [lsearch -all -inline -not $groups total] total] {
  set row {}
  foreach kind {cells registers slvt} {
    lappend row [expr {[dict exists $counts "$group $kind"] ? [dict get $counts "$group $kind"] : 0}]
  }
  puts $report [format "%-24s %8d %10d %8d" $group {*}$row]
}
set share [expr {100.0 * [dict get $counts "total slvt"] / [dict get $counts "total cells"]}]
puts $report [format "SLVT share %.1f%% of cells, limit 28%%" $share]
close $report
if {$share > 28.0} {
  puts stderr [format "SLVT share %.1f%% is over the limit of 28%%" $share]
  exit 1
}
