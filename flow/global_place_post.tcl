# AFTER GLOBAL PLACEMENT
# Partial blockages thin global placement in the SRAM channels, but the
# legalizer takes them for hard ones and fails on the taps beneath, so they
# become soft ones here, which it and the repairs may use.
set block [ord::get_db_block]
set released 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] > 0} {
    $blockage setMaxDensity 0
    $blockage setSoft
    incr released
  }
}
if {$released} {
  puts "channels: $released partial blockages made soft after global placement"
}

source [file join [file dirname [info script]] scan_stitch.tcl]
