set platform $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] .. flow read_layout.tcl]
read_block_lefs $platform
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc finish {name} {
  global failures
  if {$failures > 0} {
    puts "CHECK FAIL $name: $failures failures"
    exit 1
  }
  puts "CHECK PASS $name"
  exit 0
}

proc physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|FILLERxp5|DECAP)} [$master getName]]
}
