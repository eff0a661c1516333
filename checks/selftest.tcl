# Each layout check must fail on a copy of the placed layout that breaks its
# own target. Run with tclsh from the project root.
set good $::env(LAYOUT_DEF)
set work [file join build checks]
file mkdir $work

set source [open $good]
set text [read $source]
close $source

proc broken_copy {name pattern replacement {every 1}} {
  global text work
  if {$every} {
    set count [regsub -line -all $pattern $text $replacement edited]
  } else {
    set count [regsub -line $pattern $text $replacement edited]
  }
  if {$count == 0} {
    puts "SELFTEST FAIL $name: the edit matched nothing"
    exit 1
  }
  set path [file join $work $name.def]
  set out [open $path w]
  puts -nonewline $out $edited
  close $out
  return $path
}

proc expect_failure {check def says} {
  set command [list openroad -no_splash -exit [file join checks $check.tcl]]
  set ::env(LAYOUT_DEF) $def
  set status [catch {exec {*}$command 2>@1} output]
  if {$status == 0 || ![string match "*$says*" $output]} {
    puts "SELFTEST FAIL $check passed or missed '$says' on [file tail $def]"
    exit 1
  }
  puts "selftest: $check fails on [file tail $def] as it should"
}

# lane 0's first window SRAM turned to R0, its pins away from the centre
set def [broken_copy macro_orientation {^(\s*- u_lane0\\/u_win0\\/u_ram fakeram_256x128 \+ FIXED \( \d+ \d+ \)) FN ;} {\1 N ;}]
expect_failure floorplan_check $def "u_lane0/u_win0 is R0, expected MY"

# one fusion cell of lane 0 moved to the die's west edge
set def [broken_copy region_box {^(\s*- u_lane0\\/u_fuse\\/\S+ \S+ \+ PLACED) \( \d+ \d+ \)} {\1 ( 1080 1080 )} 0]
expect_failure box_report $def "exceeds 110 x 110 um"

# one scan input taken off its chain
set def [broken_copy broken_chain {\( \S+ SI \)} {} 0]
expect_failure floorplan_check $def "does not reach scan_out"

# every LVT cell turned to SLVT
set def [broken_copy slvt_share {_ASAP7_75t_L \+} {_ASAP7_75t_SL +}]
expect_failure vt_share $def "SLVT share"

puts "SELFTEST PASS"
