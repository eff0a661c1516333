# SRAM CLOCK PINS OFF THE TREE
# The tree builder would put the SRAMs on a tree of their own, clocked well
# apart from the registers that feed them. Their clock pins are taken off the
# clock net here and hung on the register tree once it is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] has no clock net"
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins taken off the clock net"
set sram_count [expr {8 * $::env(DESIGN_LANES)}]
if {[llength $::sram_clock_pins] != $sram_count} {
  error "expected $sram_count SRAM clock pins, found [llength $::sram_clock_pins]"
}


# PORT BUFFERS
# Every read input but the clocks reaches its loads through a buffer or an
# inverter of its own at its pin.
# Synthesis leaves none where a port meets a kept module, as rst_n does.
source [file join [file dirname [info script]] port_buffer.tcl]
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set port_buffers {}
set port_nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk pclk}} {
    continue
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {![llength $loads]} {
    continue
  }
  set name [$bterm getName]
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax])}]

  # A lone buffer or inverter that placement drew towards its logic is moved
  # back to the pin. A Liberty view lumps the port's wire into the pin and
  # times it from an ideal ramp, which read a 160 um APB port wire 10 ps
  # late, so hold at the port read optimistic.
  if {[llength $loads] == 1 && [regexp {^(BUF|INV)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $loads 0] getInst]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend port_buffers $buffer
    lappend port_nets $net
    continue
  }
  set plain [string map {"\[" _ "\]" _} $name]
  set buffer [buffer_at_pin $bterm $port_buffer_master port_buffer_$plain ${plain}_buffered]
  puts "cts: input $name buffered"
  lappend port_buffers $buffer
  lappend port_nets $net
}

# The repair after the tree would take these buffers out again to speed up
# the path, so they and the port nets are not touched from here on.
foreach buffer $port_buffers {
  $buffer setDoNotTouch 1
}
foreach net $port_nets {
  $net setDoNotTouch 1
}
