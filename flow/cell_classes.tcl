# Classes of the cells of a routed block, for the power breakdown and the recovery

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

# Hold repair names its buffers hold<N>, the ECO stages eco_hold<N> and recovery_hold<N>
proc is_hold_cell {inst} {
  expr {[regexp {^(eco_|recovery_)?hold[0-9]*$} [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]}
}

# First pin past the chain of hold cells that a hold cell heads
proc chain_end {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {[is_hold_cell [$load getInst]]} {
        return [chain_end [$load getInst]]
      }
      return $load
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      return $bterm
    }
  }
  return ""
}

proc chain_from_port {inst} {
  while {[is_hold_cell $inst]} {
    set driver ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        if {[llength [[$iterm getNet] getBTerms]] > 0} {
          return 1
        }
        foreach source [[$iterm getNet] getITerms] {
          if {[$source isOutputSignal]} {
            set driver [$source getInst]
          }
        }
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst $driver
  }
  string match input* [$inst getName]
}

proc hold_class {inst} {
  set end [chain_end $inst]
  if {$end eq ""} {
    error "hold cell [$inst getName] drives nothing"
  }
  if {[string match *dbBTerm* $end]} {
    return hold_output_port
  }
  if {[[[$end getInst] getMaster] getType] eq "BLOCK"} {
    return hold_macro_input
  }
  if {[[$end getMTerm] getName] eq "SI"} {
    return hold_scan_input
  }
  if {[chain_from_port $inst]} {
    return hold_input_port
  }
  return hold_flop_to_flop
}

proc cell_class {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set type [[$inst getMaster] getType]
  if {$type eq "BLOCK"} {
    return macro
  }
  if {$type in {CORE_WELLTAP CORE_SPACER ENDCAP} || [regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
    return physical
  }
  if {[string match clkbuf* $name] || [string match clkload* $name]} {
    return clock_tree
  }
  if {[string match ICG* $master]} {
    return clock_gate
  }
  if {[regexp {^(SDF|DFF|DHL|DLL|SDL)} $master]} {
    return register
  }
  if {[is_hold_cell $inst]} {
    return [hold_class $inst]
  }
  if {[regexp {^(input|output)[0-9]+$} $name]} {
    return port_buffer
  }
  if {[regexp {^(rebuffer|load_slew|max_cap|max_length|split|wire|fanout)[0-9]+$|^recovery_far_load} $name]} {
    return repair_buffer
  }
  if {[string match remap* $name]} {
    return rebuilt_logic
  }
  if {[string match eco_* $name]} {
    return eco_logic
  }
  if {[string match TIE* $master]} {
    return tie
  }
  return logic
}

proc flavor {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
    return [dict get {SL SLVT L LVT R RVT} $vt]
  }
  return other
}
