proc read_block_lefs {platform {technology 1}} {
  if {$technology} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
  }
  foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
  }
  foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
  }
}

# The SRAM models have one view, which every corner reads.
proc read_corner_libraries {platform corner} {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_${corner}_nldm_2*.lib* $platform/lib/NLDM/asap7sc7p5t_*_SLVT_${corner}_nldm_2*.lib*] {
    read_liberty $file
  }
  foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

# The routed block at one corner with its parasitics. They go in ahead of
# the SDC, whose port budgets count from the mean clock arrival over the
# routed wires.
proc read_routed_block {platform corner def spef sdc} {
  read_block_lefs $platform
  read_corner_libraries $platform $corner
  read_def $def
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
}
