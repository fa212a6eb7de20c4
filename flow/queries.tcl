# Queries shared by the stages and the floorplan check

# Returns a dict from instance name to {bank role}, or stops with an error
# when the macros can't all be told apart.
proc find_context_macros {block} {
  global macro_master macro_bank_pattern macro_role_patterns
  set roles [dict create]
  set seen [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
      continue
    }
    set name [$inst getName]
    set plain [string map {\\ {}} $name]
    if {![regexp -nocase -- $macro_bank_pattern $plain -> bank]} {
      error "macro $name: no bank number in its name"
    }
    set matched {}
    dict for {role pattern} $macro_role_patterns {
      if {[regexp -nocase -- $pattern $plain]} {
        lappend matched $role
      }
    }
    if {[llength $matched] != 1} {
      error "macro $name: role not identified (matches: $matched)"
    }
    set key "$bank [lindex $matched 0]"
    if {[dict exists $seen $key]} {
      error "macros [dict get $seen $key] and $name both are bank $key"
    }
    dict set seen $key $name
    dict set roles $name $key
  }
  if {[dict size $roles] != 12} {
    error "found [dict size $roles] instances of $macro_master, expected 12"
  }
  return $roles
}

# Returns a dict from {bank role} to {row index orientation}
proc macro_slot_table {} {
  global macro_slots
  set table [dict create]
  dict for {row slots} $macro_slots {
    set index 0
    foreach slot $slots {
      lassign $slot bank role orientation
      dict set table "$bank $role" [list $row $index $orientation]
      incr index
    }
  }
  return $table
}

# Lower left corner in um of a slot, for a core box and channel width.
# Pairs stand back to back, and the outer macros are flush with the core.
proc macro_slot_origin {row index core_box channel_width macro_width macro_height} {
  global pair_gap
  lassign $core_box core_lx core_ly core_ux core_uy
  set pair [expr {$index / 2}]
  set pair_pitch [expr {2 * $macro_width + $channel_width + $pair_gap}]
  set x [expr {$core_lx + $pair * $pair_pitch}]
  if {$index % 2 == 1} {
    set x [expr {$x + $macro_width + $channel_width}]
  }
  if {$row eq "north"} {
    set y [expr {$core_uy - $macro_height}]
  } else {
    set y $core_ly
  }
  return [list $x $y]
}

# Clock port that a clock pin hangs from, through buffers, inverters and
# clock gates. Clock nets have thousands of pins, so each net's answer is
# kept.
set clock_roots [dict create]
proc clock_root {iterm} {
  global clock_roots
  set net [$iterm getNet]
  set visited {}
  set root ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[dict exists $clock_roots $net]} {
      set root [dict get $clock_roots $net]
      break
    }
    lappend visited $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
    if {$root ne ""} {
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      break
    }
  }
  if {$root eq ""} {
    error "clock of [[$iterm getInst] getName] not traced to a port"
  }
  foreach net $visited {
    dict set clock_roots $net $root
  }
  return $root
}

# Puts each synchronizer's second stage right behind its first stage, so
# that a first stage drives nothing but its own second stage.
proc attach_second_stages {chains} {
  global block
  set partners [dict create]
  foreach chain $chains {
    foreach inst $chain {
      set name [$inst getName]
      if {[string match *first_stage* $name]} {
        set partner [$block findInst [string map {first_stage second_stage} $name]]
        if {$partner eq "NULL"} {
          error "synchronizer flop $name has no second stage"
        }
        dict set partners $inst $partner
      }
    }
  }
  set second_stages [dict values $partners]
  set result {}
  foreach chain $chains {
    set ordered {}
    foreach inst $chain {
      if {$inst in $second_stages} {
        continue
      }
      lappend ordered $inst
      if {[dict exists $partners $inst]} {
        lappend ordered [dict get $partners $inst]
      }
    }
    lappend result $ordered
  }
  return $result
}
