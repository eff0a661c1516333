# SCAN FLOPS
# Every flop but the reset chains becomes its scan twin of the same size and
# Vt, under the same name, with the scan enable on scan_en. SDFH stores D as
# DFFHQN does and has the same QN output, so the functional nets stay as they
# are. The database swaps masters only between cells of the same pins, so
# each flop is made anew.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set chain_flops 0
set stray {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF} $master]} continue
  if {[string match {u_reset\\/*} $name]} {
    incr chain_flops
    continue
  }
  # Flops with an asynchronous set or reset have no scan twin in the kit,
  # and only the reset chains may hold them.
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master -> size vt]} {
    lappend stray "[string map {\\/ /} $name] ($master)"
    continue
  }
  set nets [lmap pin {D CLK QN} {[$inst findITerm $pin] getNet}]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  foreach pin {D CLK QN} net $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

if {[llength $stray]} {
  error "flops without a scan twin outside the reset chains: [lrange $stray 0 9]"
}
puts "scan: $swapped flops swapped, $chain_flops left in the reset chains"
