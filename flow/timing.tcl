# TIMING BY CLASS
# Setup at the slow corner (SS) or hold at the fast one (FF), with the scan
# flops and clock gates in place, the SDC's derates and uncertainty, and wires
# estimated from the placement. Clocks are ideal until the tree is built.
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set delay [expr {$corner eq "SS" ? "max" : "min"}]
foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_${corner}_nldm_2*.lib* $platform/lib/NLDM/asap7sc7p5t_*_SLVT_${corner}_nldm_2*.lib*] {
  read_liberty $file
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(DATABASE)
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set srams [get_cells -hierarchical */u_ram]
set classes [list \
  "all paths"          {} \
  "stream inputs"      [list -from [get_ports {s_lr_* s_win_* m_fus_tready}]] \
  "prior inputs"       [list -from [get_ports s_pri_*]] \
  "stream outputs"     [list -to [get_ports {s_*_tready m_fus_tdata* m_fus_tvalid m_fus_tlast}]] \
  "APB ports"          [list -from [get_ports {psel penable pwrite paddr* pwdata*}]] \
  "APB outputs"        [list -to [get_ports {prdata* pready pslverr}]] \
  "SRAM reads"         [list -from $srams] \
  "SRAM writes"        [list -to $srams] \
  "accumulate loop"    [list -from [get_cells *u_lane*/u_accum/*] -to [get_cells *u_lane*/u_accum/*]] \
  "matcher"            [list -to [get_cells *u_lane*/u_match/*]] \
  "scatter"            [list -to [get_cells *u_lane*/u_scatter/*]] \
  "fusion"             [list -to [get_cells *u_lane*/u_fuse/*]] \
  "crossings to clk"   [list -from [get_clocks pclk] -to [get_clocks clk]] \
  "crossings to pclk"  [list -from [get_clocks clk] -to [get_clocks pclk]] \
  "reset pins"         [list -from [get_ports {rst_n presetn}]] \
]

set summary [open $::env(OUT_DIR)/summary_$corner.txt w]
puts $summary [format "%-18s %9s  %s" class "$delay ps" "worst path"]
foreach {class arguments} $classes {
  set paths [find_timing_paths {*}$arguments -path_delay $delay -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    puts $summary [format "%-18s %9s  %s" $class - "no path"]
    continue
  }
  set path [lindex $paths 0]
  set start [get_full_name [$path startpoint]]
  set end [get_full_name [$path endpoint]]
  puts $summary [format "%-18s %9.1f  %s -> %s" $class [sta::time_sta_ui [$path slack]] $start $end]
  set report_file $::env(OUT_DIR)/[string map {" " _} $class]_$corner.rpt
  report_checks {*}$arguments -path_delay $delay -sort_by_slack -group_path_count 3 -fields {slew cap fanout} -digits 1 > $report_file
}
puts $summary ""
puts $summary [format "%s at %s: worst %.1f ps, total %.1f ps" [expr {$delay eq "max" ? "setup" : "hold"}] $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd $delay]] [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]]
close $summary
