set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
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
