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
if {[llength $::sram_clock_pins] != 16} {
  error "expected 16 SRAM clock pins, found [llength $::sram_clock_pins]"
}

