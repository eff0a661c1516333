# Paths at the block's ports by class, for the flat block and for the chip
# stand-in that holds its Liberty model. Both have the block's port names.
proc port_groups {} {
  return [list \
    "stream inputs"  [list -from [get_ports {s_lr_* s_win_* m_fus_tready}]] \
    "prior inputs"   [list -from [get_ports s_pri_*]] \
    "stream outputs" [list -to [get_ports {s_lr_tready s_win_tready s_pri_tready m_fus_tdata* m_fus_tvalid m_fus_tlast}]] \
    "APB inputs"     [list -from [get_ports {psel penable pwrite paddr* pwdata*}]] \
    "APB outputs"    [list -to [get_ports {prdata* pready pslverr}]] \
    "scan outputs"   [list -to [get_ports scan_out*]] \
    "reset pins"     [list -from [get_ports {rst_n presetn}]] \
  ]
}

# Worst slack of a class in ps, or "none" where no path is timed.
proc worst_slack {arguments delay} {
  set worst ""
  foreach path [find_timing_paths {*}$arguments -path_delay $delay -sort_by_slack -group_path_count 1] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.2f $worst]}]
}
