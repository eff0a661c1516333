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
  if {[string match $::env(DESIGN_PREFIX)u_reset/* [string map {\\ {}} $name]]} {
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

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of the gates that it adds low, and the RTL's
# gates reach scan_en behind the port buffer. In shift mode every gate must
# pass the clock, so each one goes onto the scan_en net with the scan flops,
# whose buffer tree the repair builds.
set retied 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net ne "NULL" && [$net getName] eq [$scan_enable getName]} continue
  if {$net ne "NULL"} { $test_enable disconnect }
  $test_enable connect $scan_enable
  incr retied
}

# Tie cells, and the buffers that carried scan_en to the RTL's gates, are
# left without a load. They are removed until none is left.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
        set found 1
        break
      }
    }
  }
}
puts "scan: $retied clock gate test enables moved onto scan_en, $removed cells without a load removed"
