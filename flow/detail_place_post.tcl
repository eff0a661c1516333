# AFTER DETAILED PLACEMENT
# Where the design's settings ask for it (PLACE_REPAIR_MARGIN), setup is
# repaired on the placed wires before the tree, so that the placed timing
# shows what the floorplan costs rather than what synthesis left unsized.
# The scan chains are traced link by link once the tree stands, so the
# nets into scan inputs are left as stitched.
if {$::env(PLACE_REPAIR_MARGIN) ne ""} {
  set scan_nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
      lappend scan_nets [$scan_input getNet]
    }
  }
  foreach net $scan_nets { $net setDoNotTouch 1 }

  estimate_parasitics -placement
  repair_timing -setup -setup_margin $::env(PLACE_REPAIR_MARGIN) -repair_tns 100
  detailed_placement
  check_placement

  foreach net $scan_nets { $net setDoNotTouch 0 }
}

source [file join [file dirname [info script]] place_report.tcl]
