source [file join [file dirname [info script]] load_layout.tcl]

# HOLD BUFFERS BY ENDPOINT CLASS
# Every buffer that hold repair put in (named hold*) is followed forward to
# the pins that its chain ends on, and back to the register or port that
# launches into it. Clock arrivals at the fast corner give the skew that each
# chain makes up for.
set corner $::env(CORNER)
read_corner_libraries $platform $corner
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# CLOCK GROUPS
# A sink's group is the clock gate that it sits behind, or "free" for one fed
# by the tree alone.
proc clock_group {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return free
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return unknown
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return unknown
    }
    set net [[$inst findITerm A] getNet]
  }
  return unknown
}

proc clock_pin {inst} {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]}]
}

proc arrival {iterm} {
  set pin [get_pins -quiet [$iterm getName]]
  if {$pin eq ""} {
    return ""
  }
  return [get_property $pin arrival_min_rise]
}

# Where a chain's far end is a logic gate, the first register or port
# behind it within a few levels stands for it.
proc forward_endpoint {iterm levels} {
  set inst [$iterm getInst]
  if {[is_register $inst] || $levels == 0} {
    return $iterm
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {[llength [$net getBTerms]]} {
      return $output
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        return [forward_endpoint $load [expr {$levels - 1}]]
      }
    }
  }
  return $iterm
}

proc launch_point {net levels} {
  if {[llength [$net getBTerms]]} {
    return port
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    return ""
  }
  set inst [$driver getInst]
  if {[is_register $inst]} {
    return $inst
  }
  if {$levels == 0} {
    return ""
  }
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      set found [launch_point [$input getNet] [expr {$levels - 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc endpoint_class {iterm launch} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return "SRAM input"
  }
  if {[string match ICG* [$master getName]]} {
    return "clock-gate enable"
  }
  if {$launch eq "port"} {
    return "port register"
  }
  if {[string match SDF* [$master getName]] && $pin eq "SI"} {
    return "scan input"
  }
  if {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
    return "functional data"
  }
  return "other"
}

proc pair_kind {launch_group capture_group} {
  if {$launch_group eq "free" && $capture_group eq "free"} {
    return "free to free"
  }
  if {$launch_group eq "free"} {
    return "free to gated"
  }
  if {$capture_group eq "free"} {
    return "gated to free"
  }
  if {$launch_group eq $capture_group} {
    return "same gate"
  }
  return "gate to other gate"
}

# CHAINS
set buffers 0
set classes [dict create]
set heads [dict create]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr buffers
  set input_net [[$inst findITerm A] getNet]
  set head_driver [driver_of $input_net]
  if {$head_driver ne "" && [is_hold [$head_driver getInst]]} {
    continue
  }
  if {[dict exists $heads [$input_net getName]]} {
    continue
  }
  dict set heads [$input_net getName] 1

  # Walk the chain forward and count its buffers.
  set count 0
  set ends {}
  set nets [list $input_net]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      if {[is_hold $load_inst]} {
        if {![dict exists $seen [$load_inst getName]]} {
          dict set seen [$load_inst getName] 1
          incr count
          lappend nets [[$load_inst findITerm Y] getNet]
        }
      } elseif {$net ne $input_net} {
        lappend ends $load
      }
    }
    if {$net ne $input_net && [llength [$net getBTerms]]} {
      lappend ends port
    }
  }
  if {![llength $ends]} {
    dict incr classes "dangling" 0
    continue
  }

  set launch [launch_point $input_net 6]
  set end [lindex $ends 0]
  if {$end eq "port"} {
    set class "output port"
    set capture_group port
    set skew ""
  } else {
    set end [forward_endpoint $end 6]
    set class [endpoint_class $end $launch]
    set capture_inst [$end getInst]
    set capture_clock [clock_pin $capture_inst]
    set capture_group [expr {$capture_clock eq "" ? "unknown" : [clock_group [$capture_clock getNet]]}]
    if {[[$capture_inst getMaster] isBlock]} {
      set capture_group sram
    }
    set skew ""
    if {$launch ne "" && $launch ne "port" && $capture_clock ne ""} {
      set launch_clock [clock_pin $launch]
      if {$launch_clock ne ""} {
        set launch_arrival [arrival $launch_clock]
        set capture_arrival [arrival $capture_clock]
        if {$launch_arrival ne "" && $capture_arrival ne ""} {
          set skew [expr {$capture_arrival - $launch_arrival}]
        }
      }
    }
  }
  if {$launch eq "port"} {
    set launch_group port
  } elseif {$launch eq ""} {
    set launch_group unknown
  } elseif {[[$launch getMaster] isBlock]} {
    set launch_group sram
  } else {
    set launch_clock [clock_pin $launch]
    set launch_group [expr {$launch_clock eq "" ? "unknown" : [clock_group [$launch_clock getNet]]}]
  }
  if {$launch_group in {port sram unknown} || $capture_group in {port sram unknown}} {
    set kind "$launch_group to $capture_group"
  } else {
    set kind [pair_kind $launch_group $capture_group]
  }

  dict update classes $class entry {
    dict incr entry endpoints [llength $ends]
    dict incr entry chains
    dict incr entry buffers $count
    dict incr entry "kind:$kind" $count
    if {$skew ne ""} {
      dict lappend entry skews $skew
    }
  }
}

# TABLE
puts [format "HOLD %d hold buffers at %s" $buffers $corner]
puts [format "%-18s %7s %7s %8s %9s %9s  %s" class chains ends buffers "mean skew" "max skew" "buffers by launch and capture group"]
set total 0
dict for {class entry} $classes {
  if {$class eq "dangling"} {
    continue
  }
  set skews [expr {[dict exists $entry skews] ? [dict get $entry skews] : {}}]
  set mean [expr {[llength $skews] ? [tcl::mathop::+ {*}$skews] / double([llength $skews]) : 0.0}]
  set max [expr {[llength $skews] ? [tcl::mathfunc::max {*}$skews] : 0.0}]
  set kinds {}
  dict for {key value} $entry {
    if {[string match kind:* $key]} {
      lappend kinds "[string range $key 5 end] $value"
    }
  }
  puts [format "%-18s %7d %7d %8d %9.1f %9.1f  %s" $class [dict get $entry chains] [dict get $entry endpoints] \
    [dict get $entry buffers] $mean $max [join $kinds ", "]]
  incr total [dict get $entry buffers]
}
puts "HOLD $total buffers counted in chains"
if {$total != $buffers} {
  fail "$buffers hold buffers, but $total counted in chains"
}
finish hold_buffers_$corner
