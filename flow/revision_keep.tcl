# REVISION TIES
# The floorplan's tie repair would give every load of a tie cell a new tie
# named after that load, so the revision bits' tie cells are held as they
# are. The clock tree stage replaces each with its pair of ties by name.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match $::env(DESIGN_PREFIX)u_apb/u_revision/* [string map {\\ {}} [$inst getName]]]} continue
  $inst setDoNotTouch 1
  incr kept
}
if {$kept != 8} {
  error "revision: $kept tie cells under u_apb/u_revision, expected 8"
}
puts "revision: $kept tie cells held through the tie repair"
