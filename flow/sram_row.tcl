# SRAM ROW
# Each lane has one row of SRAM columns along the north edge of the core,
# listed from the lane's outer edge inward, each followed by its channel.

# Stacked macros stand 1 um apart. The lower one's top pins lie within 1 um
# of its edge, and wires to them broke M4 spacing to the upper one's supply
# bar when the two abutted.
set stack_gap 1.0

# The current SRAMs' 256-bit buses leave their pin edge into the channel
# beside them. At 18 um its mouth overflowed in global routing. The first
# window SRAM's read bus to the matcher overflowed M4 and M6 in its 8 um
# channel, which takes the die's centre gap of 4 um a lane.
set columns {
  {u_cur0 u_cur1} 26.0
  {u_win0}        12.0
  {u_win1}        8.0
  {u_pval0 u_pval1} 8.0
  {u_pwgt0 u_pwgt1} 8.0
}

# Macros go by their path from the lane down (u_lane0/u_cur0/u_ram),
# whatever generate block or wrapper holds the lane.
proc sram_paths {block} {
  set macros [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      if {![regexp {(?:^|[/.])(u_lane\d+/.*)$} [string map {\\/ /} [$inst getName]] -> path]} {
        error "SRAM [$inst getName] belongs to no lane"
      }
      dict set macros $path $inst
    }
  }
  return $macros
}
