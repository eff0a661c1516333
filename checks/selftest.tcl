# Each layout check must fail on a copy of the placed layout that breaks its
# own target. Run with tclsh from the project root.
set good $::env(LAYOUT_DEF)
set work $::env(SELFTEST_DIR)
file mkdir $work

set source [open $good]
set text [read $source]
close $source

# Instance names in the DEF carry the design's prefix, with each slash
# escaped.
set prefix [string map {/ {\\/}} $::env(DESIGN_PREFIX)]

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
set def [broken_copy macro_orientation "^(\\s*- ${prefix}u_lane0\\\\/u_win0\\\\/u_ram fakeram_256x128 \\+ FIXED \\( \\d+ \\d+ \\)) FN ;" {\1 N ;}]
expect_failure floorplan_check $def "u_lane0/u_win0 is R0, expected MY"

# one fusion cell of lane 0 moved to the die's west edge
set def [broken_copy region_box "^(\\s*- ${prefix}u_lane0\\\\/u_fuse\\\\/\\S+ \\S+ \\+ PLACED) \\( \\d+ \\d+ \\)" {\1 ( 1080 1080 )} 0]
expect_failure box_report $def "exceeds 110 x 110 um"

# the first stream pin moved one M5 track east, which keeps the order of
# the pins but leaves the place that the committed pin order gives it
set start [string first "\n    - s_lr_tdata\[0\] + NET" $text]
if {$start < 0 || ![regexp -start $start -indices {\+ FIXED \( (\d+) } $text -> place]} {
  puts "SELFTEST FAIL moved_pin: no place of s_lr_tdata\[0\]"
  exit 1
}
set def [file join $work moved_pin.def]
set out [open $def w]
puts -nonewline $out [string replace $text {*}$place [expr {[string range $text {*}$place] + 48}]]
close $out
expect_failure floorplan_check $def "pins differ from doc/$::env(DESIGN_TOP).pins"

# one scan input taken off its chain
set def [broken_copy broken_chain {\( \S+ SI \)} {} 0]
expect_failure floorplan_check $def "does not reach scan_out"

# every LVT cell turned to SLVT
set def [broken_copy slvt_share {_ASAP7_75t_L \+} {_ASAP7_75t_SL +}]
expect_failure vt_share $def "SLVT share"

# spare islands added to a copy, which must pass, then the island nearest
# the core's south-west corner taken out of it, which leaves that corner out
# of reach
set spare_def [file join $work spares.def]
set ::env(SPARE_DEF) $spare_def
set ::env(LAYOUT_DEF) $good
if {[catch {exec openroad -no_splash -exit [file join checks spare_layout.tcl] 2>@1} output]} {
  puts "SELFTEST FAIL spare_layout did not add the spares: [lindex [split $output \n] end]"
  exit 1
}
set ::env(LAYOUT_DEF) $spare_def
if {[catch {exec openroad -no_splash -exit [file join checks spare_check.tcl] 2>@1} output]} {
  puts "SELFTEST FAIL spare_check fails on the layout with its spares"
  exit 1
}
set source [open $spare_def]
set text [read $source]
close $source

# revision bit 0 moved to the other tie of its pair
if {![regexp {\( revision_tie_0_(high|low) [HL] \)} $text -> level]} {
  puts "SELFTEST FAIL spare_check: revision bit 0 is on neither tie of its pair"
  exit 1
}
set other [expr {$level eq "high" ? "low L" : "high H"}]
set def [broken_copy revision_swap {\( revision_tie_0_(high H|low L) \)} "( revision_tie_0_$other )" 0]
expect_failure spare_check $def "revision ties spell"

set corner ""
foreach {line island x y} [regexp -all -inline -line {^\s*- spare_(\d+)_flop0 \S+ \+ (?:PLACED|FIXED) \( (\d+) (\d+) \)} $text] {
  if {$corner eq "" || $x + $y < [lindex $corner 1]} { set corner [list $island [expr {$x + $y}]] }
}
set island [lindex $corner 0]
set removed [regsub -all -line "^\\s*- spare_${island}_\\S+ \\S+ \\+ (?:PLACED|FIXED) .*\\n" $text {} text]
regsub -all "\\( spare_${island}_\\S+ \\S+ \\) ?" $text {} text
if {$removed != 12 || ![regsub "\\n\\s*- spare_${island}_low \[^;\]*;" $text {} text]} {
  puts "SELFTEST FAIL spare_check: island '$island' not found ($removed cells)"
  exit 1
}
regexp {COMPONENTS (\d+) ;} $text -> components
regsub {COMPONENTS \d+ ;} $text "COMPONENTS [expr {$components - 12}] ;" text
regexp {\nNETS (\d+) ;} $text -> nets
regsub {\nNETS \d+ ;} $text "\nNETS [expr {$nets - 1}] ;" text
set def [file join $work missing_island.def]
set out [open $def w]
puts -nonewline $out $text
close $out
expect_failure spare_check $def "from the nearest spare island"

puts "SELFTEST PASS"
