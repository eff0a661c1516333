set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_verilog $::env(BASE_NETLIST)
link_design woodpecker_tsr
set block [ord::get_db_block]

# REGISTERS
# Registers go by their name up to the synthesis suffix, as in the patch.
set registers [dict create]
foreach inst [$block getInsts] {
  set cut [string first {$} [$inst getName]]
  if {$cut > 0} {
    dict set registers [string range [$inst getName] 0 [expr {$cut - 1}]] $inst
  }
}

proc register_pin {name pin} {
  set key [string map {/ \\/ [ \\[ ] \\]} $name]
  if {![dict exists $::registers $key]} { error "no register $name" }
  return [[dict get $::registers $key] findITerm $pin]
}

proc net_of {reference} {
  set object [join [lrange [split $reference :] 1 end] :]
  switch [lindex [split $reference :] 0] {
    new {
      set net [$::block findNet $object]
      if {$net eq "NULL"} { set net [odb::dbNet_create $::block $object] }
      return $net
    }
    tree - port { set net [[$::block findBTerm $object] getNet] }
    clock { set net [[register_pin $object CLK] getNet] }
    qn { set net [[register_pin $object QN] getNet] }
    d { set net [[register_pin $object D] getNet] }
    net { set net [$::block findNet [string map {/ \\/ [ \\[ ] \\]} $object]] }
    default { error "unknown reference $reference" }
  }
  if {$net eq "NULL"} { error "no net for $reference" }
  return $net
}

# PATCH
# The synthesized netlist takes the patch as the layout does, with plain
# flops and with clock trees and port buffers read as the clock and port nets
# that they come from.
set source [open $::env(ECO_PATCH)]
set cells 0
foreach line [split [read $source] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line kind name second reference
  switch $kind {
    cell {
      set master [[ord::get_db] findMaster $second]
      if {$master eq "NULL"} { error "no master $second" }
      odb::dbInst_create $block $master [string map {/ \\/ [ \\[ ] \\]} $name]
      incr cells
    }
    pin {
      set inst [$block findInst [string map {/ \\/ [ \\[ ] \\]} $name]]
      [$inst findITerm $second] connect [net_of $reference]
    }
    take {
      set iterm [register_pin $name $second]
      $iterm disconnect
      $iterm connect [net_of $reference]
    }
    default { error "unreadable patch line: $line" }
  }
}
close $source
puts "patched netlist: $cells cells added"
write_verilog $::env(NETLIST)
