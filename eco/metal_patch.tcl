# Applies eco/metal.patch to the loaded layout, in which every spare that the
# patch uses must stand with its master. Returns the nets whose pins changed,
# and leaves those that lost a pin in ::metal_patch_left.
proc metal_patch_name {name} {
  return [string map {/ \\/ [ \\[ ] \\]} $name]
}

proc metal_patch_net {block reference new_nets} {
  upvar $new_nets made
  set object [join [lrange [split $reference :] 1 end] :]
  switch [lindex [split $reference :] 0] {
    net {
      set net [$block findNet [metal_patch_name $object]]
    }
    new {
      if {[$block findNet $object] ne "NULL" && ![dict exists $made $object]} {
        error "metal patch: new net $object already exists"
      }
      if {![dict exists $made $object]} {
        dict set made $object [odb::dbNet_create $block $object]
      }
      set net [dict get $made $object]
    }
    port {
      set bterm [$block findBTerm $object]
      if {$bterm eq "NULL"} { error "metal patch: no port $object" }
      set loads [[$bterm getNet] getITerms]
      if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        error "metal patch: port $object does not end on one input buffer"
      }
      set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    default {
      error "metal patch: unknown reference $reference"
    }
  }
  if {$net eq "NULL"} { error "metal patch: no net for $reference" }
  return $net
}

proc apply_metal_patch {block patch_file} {
  set ::metal_patch_left [dict create]
  set touched [dict create]
  set new_nets [dict create]
  set used 0
  set moves 0
  set source [open $patch_file]
  foreach line [split [read $source] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    set kind [lindex $line 0]
    switch $kind {
      use {
        lassign $line kind name master_name
        if {![string match spare_* $name]} { error "metal patch: $name is no spare cell" }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "metal patch: no spare $name in the layout" }
        if {[[$inst getMaster] getName] ne $master_name} {
          error "metal patch: $name is [[$inst getMaster] getName], not $master_name"
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            error "metal patch: spare $name already drives [[$iterm getNet] getName]"
          }
        }
        incr used
      }
      pin {
        lassign $line kind name pin reference
        set inst [$block findInst [metal_patch_name $name]]
        if {$inst eq "NULL"} { error "metal patch: no cell $name" }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "metal patch: $name has no pin $pin" }
        # The layout marks its cells and the spares' tie nets do-not-touch
        # against repair, which bars new connections too, so the mark is
        # lifted around each move.
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        set old [$iterm getNet]
        if {$old ne "NULL"} {
          dict set touched [$old getName] $old
          dict set ::metal_patch_left [$old getName] $old
          set old_held [$old isDoNotTouch]
          $old setDoNotTouch 0
          $iterm disconnect
          $old setDoNotTouch $old_held
        }
        if {$reference ne "-"} {
          set net [metal_patch_net $block $reference new_nets]
          set net_held [$net isDoNotTouch]
          $net setDoNotTouch 0
          $iterm connect $net
          $net setDoNotTouch $net_held
          dict set touched [$net getName] $net
        }
        $inst setDoNotTouch $held
        incr moves
      }
      default {
        error "metal patch: unreadable line: $line"
      }
    }
  }
  close $source
  puts "metal patch: $used spare cells taken into use, $moves pins moved, [dict size $touched] nets touched"
  return $touched
}
