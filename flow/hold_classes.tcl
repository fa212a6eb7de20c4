# Hold ends at FF by class, before repair on the tree and as repaired after routing

set timing_corners {slow SS fast FF}
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/timing.tcl

set stage $::env(HOLD_STAGE)
set mode $::env(HOLD_MODE)
set report_file $build_dir/reports/hold_classes_${stage}_$mode.rpt

proc end_class {end_pin start_pin} {
  set inst [get_property $end_pin instance]
  if {$inst eq ""} {
    return output_port
  }
  if {[string match fakeram* [get_property $inst ref_name]]} {
    return macro_input
  }
  if {[get_property $end_pin lib_pin_name] eq "SI"} {
    return scan_input
  }
  if {[get_property $start_pin is_port]} {
    return input_port
  }
  return flop_to_flop
}

set classes {scan_input flop_to_flop macro_input input_port output_port}
set out [open $report_file w]
# Ends under the margin that the route's repair keeps are counted too
set margin 5.0
puts $out "stage $stage, mode $mode, hold at the fast corner (FF)"
puts $out [format "%-6s %-13s %6s %9s %10s %11s" mode class ends "WNS (ps)" "TNS (ns)" "under ${margin} ps"]

# One mode a session, with its own constraints, as sign-off times them. The
# functional mode keeps scan_en at 0 here, unlike the repair stages.
set sdc_file constraints/$mode.sdc
load_stage $stage
set block [ord::get_db_block]
set_clock_wires
if {$stage in {cts scan_order cts_repair shift_repair}} {
  estimate_parasitics -placement
} else {
  read_spef -corner slow $build_dir/final.spef
  read_spef -corner fast $build_dir/final.spef
}
set ::clock_tree_built 1
read_sdc $sdc_file

set counts [dict create]
foreach class $classes {
  dict set counts $class [list 0 0.0 0.0 0]
}
foreach path [find_timing_paths -path_delay min -scene fast -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin] {
  set class [end_class [get_property $path endpoint] [get_property $path startpoint]]
  set slack [get_property $path slack]
  lassign [dict get $counts $class] ends worst total near
  incr near
  if {$slack < 0} {
    incr ends
    set total [expr {$total + $slack}]
  }
  dict set counts $class [list $ends [expr {min($worst, $slack)}] $total $near]
}
foreach class $classes {
  lassign [dict get $counts $class] ends worst total near
  puts $out [format "%-6s %-13s %6d %9.1f %10.2f %11d" $mode $class $ends $worst [expr {$total / 1000.0}] $near]
}

# Hold cells of the routed block by the class of the end they serve. A
# cell's end is the first pin past the chain of hold cells that it heads.
if {$stage eq "final" && $mode eq "func"} {
  proc is_hold_cell {inst} {
    string match hold* [$inst getName]
  }
  proc chain_ends {inst} {
    set ends {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        if {[is_hold_cell [$load getInst]]} {
          lappend ends {*}[chain_ends [$load getInst]]
        } else {
          lappend ends $load
        }
      }
      foreach bterm [[$iterm getNet] getBTerms] {
        lappend ends $bterm
      }
    }
    return $ends
  }
  proc chain_source {inst} {
    while {[is_hold_cell $inst]} {
      set driver ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          foreach bterm [$net getBTerms] {
            return port
          }
          foreach source [$net getITerms] {
            if {[$source isOutputSignal]} {
              set driver [$source getInst]
            }
          }
        }
      }
      if {$driver eq ""} {
        return none
      }
      set inst $driver
    }
    # The input buffers that the tree stage puts at every port
    if {[string match input* [$inst getName]]} {
      return port
    }
    return [$inst getName]
  }
  set cells [dict create]
  set ends [dict create]
  foreach class $classes {
    dict set cells $class 0
    dict set ends $class {}
  }
  foreach inst [$block getInsts] {
    if {![is_hold_cell $inst]} {
      continue
    }
    set end [lindex [chain_ends $inst] 0]
    if {$end eq ""} {
      error "hold cell [$inst getName] drives nothing"
    }
    if {[string match *dbBTerm* $end]} {
      set class output_port
      set name [$end getName]
    } else {
      set end_inst [$end getInst]
      set name "[$end_inst getName]/[[$end getMTerm] getName]"
      if {[is_macro $end_inst]} {
        set class macro_input
      } elseif {[[$end getMTerm] getName] eq "SI"} {
        set class scan_input
      } elseif {[chain_source $inst] eq "port"} {
        set class input_port
      } else {
        set class flop_to_flop
      }
    }
    dict incr cells $class
    dict lappend ends $class $name
  }
  puts $out ""
  puts $out "hold cells of the routed block by the class of their end"
  puts $out [format "%-13s %6s %6s" class cells ends]
  set total 0
  foreach class $classes {
    set count [dict get $cells $class]
    incr total $count
    puts $out [format "%-13s %6d %6d" $class $count [llength [lsort -unique [dict get $ends $class]]]]
  }
  puts $out [format "%-13s %6d" total $total]
}

close $out
puts [exec cat $report_file]
