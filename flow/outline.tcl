set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_TOP)

# SYNTHESIZED AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# SRAM ROW OF ONE LANE
# The row's width with its channels, and its tallest column.
source [file join [file dirname [info script]] sram_row.tcl]
set macros [sram_paths $block]
set lanes [llength [lsort -unique [lmap path [dict keys $macros] {regexp -inline {^u_lane\d+} $path}]]]
regexp {^u_lane\d+} [lindex [lsort [dict keys $macros]] 0] first_lane
set row_width 0.0
set column_height 0.0
foreach {stack channel} $columns {
  set column_width 0.0
  set height [expr {-$stack_gap}]
  foreach name $stack {
    set master [[dict get $macros $first_lane/$name/u_ram] getMaster]
    set column_width [expr {max($column_width, double([$master getWidth]) / $dbu)}]
    set height [expr {$height + double([$master getHeight]) / $dbu + $stack_gap}]
  }
  set row_width [expr {$row_width + $column_width + $channel}]
  set column_height [expr {max($column_height, $height)}]
}

set utilization 0.62
set site_width 0.054
set row_height 0.27
set margin_y [expr {4 * $row_height}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]

switch $::env(OUTLINE_RULE) {
  aspect {
    # CORE 2:1
    # The core is a 2:1 rectangle, long edge south, at 62% utilization of the
    # cells and SRAMs together. Each lane's half must also hold its SRAM row
    # (150.13 um from the outer edge to the centre line, channels included),
    # and that width wins if the area gives less. The side margins are sized
    # so that the die, not only the core, is as near 2:1 as whole sites allow.
    set lane_row 150.13
    set width [expr {max(sqrt(2.0 * $core_area), $lanes * $lane_row)}]
    set width [expr {ceil($width / $site_width) * $site_width}]
    set height [expr {ceil($width / 2.0 / $row_height) * $row_height}]
    set margin_x [expr {round((2.0 * ($height + 2 * $margin_y) - $width) / 2 / $site_width) * $site_width}]
  }
  band {
    # CORE FROM THE SRAM ROW AND A LOGIC BAND
    # The core is as tall as the tallest SRAM column and the logic band below
    # it, and as wide as 62% utilization of the cells and SRAMs together
    # needs at that height, but never narrower than the SRAM row.
    set height [expr {ceil(($column_height + $::env(OUTLINE_BAND)) / $row_height) * $row_height}]
    set width [expr {max($core_area / $height, $lanes * $row_width)}]
    set width [expr {ceil($width / $site_width) * $site_width}]
    set margin_x [expr {$::env(OUTLINE_SIDE_SITES) * $site_width}]
  }
  default {
    error "unknown outline rule $::env(OUTLINE_RULE)"
  }
}

# The margins are whole sites and rows, so that rows and tracks stay in step.
set core [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set die [list 0 0 [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]

set outline [open $::env(OUTLINE_FILE) w]
puts $outline [format "# Written by flow/outline.tcl (rule %s) from the synthesized netlist of %d standard cells." \
  $::env(OUTLINE_RULE) $cell_count]
puts $outline [format "# cells %.1f um2, SRAMs %.1f um2, %d lanes, core %.3f x %.3f um" \
  $cell_area $macro_area $lanes $width $height]
puts $outline "export CORE_AREA = [lmap value $core {format %.3f $value}]"
puts $outline "export DIE_AREA = [lmap value $die {format %.3f $value}]"
close $outline
