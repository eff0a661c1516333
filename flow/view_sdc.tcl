# ROUTED BLOCK AT SS AND FF
set platform $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] read_layout.tcl]
read_block_lefs $platform
define_corners SS FF
foreach corner {SS FF} {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_${corner}_nldm_2*.lib* $platform/lib/NLDM/asap7sc7p5t_*_SLVT_${corner}_nldm_2*.lib*] {
    read_liberty -corner $corner $file
  }
  foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
read_def $::env(LAYOUT_DEF)
foreach corner {SS FF} {
  read_spef -corner $corner $::env(SPEF)
}

# The project's constraints of the mode, with the parasitics in, so that the
# port budgets take their reference registers from the routed clock trees.
set ::clock_tree_built 1
read_sdc $::env(SDC)

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

# REFERENCE REGISTERS
# The register nearest each clock's mean arrival at both corners, named so
# that the view finds the same pin without the helper.
foreach clock {clk pclk} {
  set chosen [array names ::clock_arrival::chosen "$clock,*"]
  if {[llength $chosen] != 1} {
    stop "[llength $chosen] reference registers for $clock"
  }
  set pin $::clock_arrival::chosen([lindex $chosen 0])
  set name [get_full_name $pin]
  set found [get_pins -quiet $name]
  if {[llength $found] != 1 || [get_full_name [lindex $found 0]] ne $name} {
    stop "the reference pin $name of $clock is found [llength $found] times by its name"
  }
  dict set reference $clock $name
  set arrivals {}
  foreach corner {SS FF} {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 2 $pin
    set report [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
      stop "no rising arrival of $clock at $name at $corner in '$report'"
    }
    lappend arrivals "$early to $late ps at $corner"
  }
  dict set arrival $clock [join $arrivals {, }]
  puts "$clock reference $name, [dict get $arrival $clock]"
}

# VIEW
# The mode's own constraints with the period written out, the clocks
# propagated and each budget's reference pin named.
set channel [open $::env(SDC)]
set text [read $channel]
close $channel

proc replace {pattern replacement wanted} {
  upvar text text
  set count [regsub -all -line $pattern $text $replacement text]
  if {$count != $wanted} {
    stop "'$pattern' matched $count times in $::env(SDC), not $wanted"
  }
}

set period_lines [regexp -all -line {^set core_period \$::env\(CORE_PERIOD_PS\)$} $text]
replace {^set core_period \$::env\(CORE_PERIOD_PS\)$} "set core_period $::env(CORE_PERIOD_PS)" $period_lines
replace {^if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n  (set_propagated_clock \[all_clocks\])\n\}$} {\1} 1
replace {^source \S+/sdc\.tcl\n} {} 1
replace {^set core_clock \[at_mean_arrival clk\]$} \
  "set core_clock \[list -clock clk -reference_pin \[get_pins {[dict get $reference clk]}\]\]" 1
replace {^set apb_clock \[at_mean_arrival pclk\]$} \
  "set apb_clock \[list -clock pclk -reference_pin \[get_pins {[dict get $reference pclk]}\]\]" 1
foreach pattern {{::env} {at_mean_arrival} {clock_tree_built} {^\s*source\s}} {
  if {[regexp -line $pattern $text]} {
    stop "'$pattern' is left in the view of $::env(SDC)"
  }
}

set top $::env(DESIGN_TOP)
set header "# Written by flow/view_sdc.tcl from [file tail $::env(SDC)] and the routed $top.
# The port budgets count from the clock pins of the reference registers,
# the registers nearest each clock's mean arrival at SS and FF. Their
# arrivals from the clock pins, early to late:
# clk: [dict get $arrival clk]
# pclk: [dict get $arrival pclk]
"
set channel [open $::env(VIEW_SDC) w]
puts -nonewline $channel $header$text
close $channel
puts "view SDC $::env(VIEW_SDC) written"
