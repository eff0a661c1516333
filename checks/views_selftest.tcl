set work $::env(SELFTEST_DIR)
file mkdir $work
set routed_def $::env(LAYOUT_DEF)

proc run {name command} {
  set status [catch {exec {*}$command 2>@1} output]
  set channel [open [file join $::work $name.log] w]
  puts $channel $output
  close $channel
  return [list $status $output]
}

proc expect_failure {name command says} {
  lassign [run $name $command] status output
  if {$status == 0 || [string first $says $output] < 0} {
    puts "SELFTEST FAIL $name passed or missed '$says'"
    exit 1
  }
  puts "selftest: $name fails as it should ($says)"
}

proc expect_pass {name command} {
  lassign [run $name $command] status output
  if {$status != 0} {
    puts "SELFTEST FAIL $name fails on its unchanged input, see [file join $::work $name.log]"
    exit 1
  }
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# GDS
# The routed DEF cut down to its units and SRAMs, once as it is and once
# with the first SRAM moved by one um to the east.
set source [open $::env(LAYOUT_DEF)]
set units ""
set srams {}
while {[gets $source line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} continue
  if {[regexp {^\s*- \S+ fakeram\S* \+ (FIXED|PLACED)} $line]} {
    lappend srams $line
  }
}
close $source
if {$units eq "" || ![llength $srams]} {
  puts "SELFTEST FAIL gds_cells: no units or no SRAMs in the routed DEF"
  exit 1
}
set header "VERSION 5.8 ;\nUNITS DISTANCE MICRONS $units ;\nCOMPONENTS [llength $srams] ;\n"
write_file [file join $work srams.def] "$header[join $srams \n]\nEND COMPONENTS\n"
if {![regexp {^(.*\+ (?:FIXED|PLACED) \( )(-?\d+)( .*)$} [lindex $srams 0] -> before x after]} {
  puts "SELFTEST FAIL gds_cells: no place in '[lindex $srams 0]'"
  exit 1
}
set moved_sram "$before[expr {$x + $units}]$after"
write_file [file join $work sram_moved.def] "$header[join [lreplace $srams 0 0 $moved_sram] \n]\nEND COMPONENTS\n"
set gds_cells [list python3 checks/gds_cells.py $::env(GDS)]
set lefs [concat {*}[lmap lef $::env(SRAM_LEFS) {list --lef $lef}]]
expect_pass gds_cells_unchanged [list {*}$gds_cells [file join $work srams.def] --top $::env(DESIGN_TOP) {*}$lefs]
expect_failure gds_cells_moved_sram [list {*}$gds_cells [file join $work sram_moved.def] --top $::env(DESIGN_TOP) {*}$lefs] \
  "has no GDS instance there"

# PIN ORDER
# The routed DEF cut down to its header and pins, without the sections that
# name cells, once as it is and once with
# the places of two neighbouring stream pins swapped.
set source [open $::env(LAYOUT_DEF)]
set kept {}
set section ""
while {[gets $source line] >= 0} {
  if {[regexp {^(COMPONENTS|NETS|SPECIALNETS|BLOCKAGES|GROUPS|REGIONS|FILLS) } $line -> section]} continue
  if {$section ne ""} {
    if {$line eq "END $section"} {
      set section ""
    }
    continue
  }
  lappend kept $line
}
close $source
set pins_def [join $kept \n]\n
write_file [file join $work pins.def] $pins_def

set first {s_lr_tdata\[3\]}
set second {s_lr_tdata\[4\]}
set place {\+ FIXED \( (\d+) (\d+) \) (\S+) ;}
regexp "\n    - $first \[^;\]*?$place" $pins_def -> x1 y1 o1
regexp "\n    - $second \[^;\]*?$place" $pins_def -> x2 y2 o2
if {![info exists x1] || ![info exists x2]} {
  puts "SELFTEST FAIL pin_order: stream pins not found in the DEF"
  exit 1
}
set swapped [string map [list \
  "+ FIXED ( $x1 $y1 ) $o1 ;" "+ FIXED ( $x2 $y2 ) $o2 ;" \
  "+ FIXED ( $x2 $y2 ) $o2 ;" "+ FIXED ( $x1 $y1 ) $o1 ;"] $pins_def]
write_file [file join $work pins_swapped.def] $swapped

set pin_order [list {*}$::env(LAYOUT_SCRIPT) flow/pin_order.tcl]
set ::env(INTERFACE_NOTE) doc/interface.rst
set ::env(PIN_ORDER) [file join $work pins.txt]
set ::env(LAYOUT_DEF) [file join $work pins.def]
expect_pass pin_order_unchanged $pin_order
set ::env(LAYOUT_DEF) [file join $work pins_swapped.def]
expect_failure pin_order_swapped $pin_order "south pin 4 from the west is s_lr_tdata\[4\]"

# LEF
# One stream pin moved by one pin pitch along the edge.
set source [open $::env(LEF)]
set lef [read $source]
close $source
set start [string first "PIN s_lr_tdata\[5\]\n" $lef]
set line_start [string first " RECT " $lef $start]
set line_end [string first ";" $lef $line_start]
if {$start < 0 || $line_start < 0 || $line_end < 0} {
  puts "SELFTEST FAIL lef_readback: pin s_lr_tdata\[5\] not found in the abstract"
  exit 1
}
lassign [string range $lef $line_start [expr {$line_end - 1}]] keyword left bottom right top
set rect [format "RECT %.3f %s %.3f %s " [expr {$left + 0.144}] $bottom [expr {$right + 0.144}] $top]
set moved [string replace $lef $line_start [expr {$line_end - 1}] $rect]
write_file [file join $work moved_pin.lef] $moved
set ::env(LEF) [file join $work moved_pin.lef]
set ::env(LAYOUT_DEF) $routed_def
expect_failure lef_readback_moved_pin {openroad -no_splash -exit checks/lef_readback.tcl} "pin s_lr_tdata\[5\]: abstract"

# LIBERTY
# Every setup arc of the SS model 20 ps shorter, which makes the model
# optimistic against the flat figures.
set source [open $::env(MODEL)]
set model [read $source]
close $source
set shortened ""
set groups 0
foreach group [split [string map [list "timing() \{" \x01] $model] \x01] {
  if {$shortened ne ""} {
    append shortened "timing() \{"
  }
  if {[string match "*timing_type : setup_rising;*" $group]} {
    set edited ""
    while {[regexp -indices {values\(([^)]*)\)} $group match inner]} {
      append edited [string range $group 0 [expr {[lindex $inner 0] - 1}]]
      set numbers [string range $group {*}$inner]
      append edited [join [lmap value [regexp -all -inline {[-\d.]+|[^-\d.]+} $numbers] {
        expr {[string is double -strict $value] ? [format %.2f [expr {$value - 20.0}]] : $value}
      }] ""]
      set group [string range $group [expr {[lindex $inner 1] + 1}] end]
    }
    set group $edited$group
    incr groups
  }
  append shortened $group
}
if {$groups == 0} {
  puts "SELFTEST FAIL liberty_readback: no setup arc in the model"
  exit 1
}
write_file [file join $work short_setup.lib] $shortened
set ::env(MODEL) [file join $work short_setup.lib]
set ::env(CORNER) SS
set ::env(SDC) constraints/func.sdc
set ::env(PENDING_FILE) signoff/pending
expect_failure liberty_readback_short_setup {sta -no_splash -exit checks/liberty_readback.tcl} "FAIL stream inputs setup"

# SDC
# The project's own functional constraints, which take the period from the
# environment and source the sign-off's helper, and the view with the
# period of another design.
set sdc_readback [list env -i PATH=$::env(PATH) tclsh checks/sdc_readback.tcl]
expect_pass sdc_readback_view [list {*}$sdc_readback $::env(VIEW_SDC) $::env(CLOCK_PERIOD)]
expect_failure sdc_readback_constraints [list {*}$sdc_readback constraints/func.sdc $::env(CLOCK_PERIOD)] \
  {can't read "::env(CORE_PERIOD_PS)"}
set source [open $::env(VIEW_SDC)]
set view [read $source]
close $source
set other [expr {$::env(CLOCK_PERIOD) + 74.0}]
if {[regsub -line {^set core_period \S+$} $view "set core_period $other" view] != 1} {
  puts "SELFTEST FAIL sdc_readback: no core period in $::env(VIEW_SDC)"
  exit 1
}
write_file [file join $work other_period.sdc] $view
expect_failure sdc_readback_other_period [list {*}$sdc_readback [file join $work other_period.sdc] $::env(CLOCK_PERIOD)] \
  "clk has a period of $other ps"

puts "SELFTEST PASS views"
