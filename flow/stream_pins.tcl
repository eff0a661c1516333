# The registers of the stream pins, for placing and for checking them.

proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc flops_after {net levels} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      lappend found $inst
    } elseif {$levels > 0} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[flops_after [$output getNet] [expr {$levels - 1}]]
        }
      }
    }
  }
  return $found
}

proc flops_before {net levels} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_flop $inst]} { return [list $inst] }
    if {$levels == 0} { return {} }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend found {*}[flops_before [$input getNet] [expr {$levels - 1}]]
      }
    }
  }
  return $found
}

proc stream_pin_registers {block levels} {
  # {pin_x flop port} for every stream pin and each of its registers: the flops
  # that an input reaches through at most so many gates, or the flop that
  # drives an output through them. m_fus_tready only steers the m_fus
  # port registers, and the reset chain's flops gate every port alike, so
  # both are left out.
  set wanted {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![regexp {^(s_lr|s_win|s_pri|m_fus)_} $port] || $port eq "m_fus_tready"} continue
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$bterm getIoType] eq "INPUT"} {
      set flops [flops_after [$bterm getNet] $levels]
    } else {
      set flops [flops_before [$bterm getNet] $levels]
    }
    set own 0
    foreach flop [lsort -unique $flops] {
      if {[string match $::env(DESIGN_PREFIX)u_reset/* [string map {\\ {}} [$flop getName]]]} continue
      lappend wanted [list $pin_x $flop $port]
      incr own
    }
    if {!$own} { error "no register found for stream pin $port" }
  }
  return $wanted
}
