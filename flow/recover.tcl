# Power and area recovery on a routed block: sizes, threshold voltages and hold cells

set timing_corners {slow SS fast FF}
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/timing.tcl
source $flow_dir/recovery_settings.tcl
source $flow_dir/eco_procs.tcl
source $flow_dir/cell_classes.tcl

read_db $::env(RECOVERY_START)
set db [ord::get_db]
if {[$db findLib asap7sc7p5t_28_R_1x_220121a] eq "NULL"} {
  read_lef -library $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
apply_design_settings
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir
read_spef -corner slow $::env(RECOVERY_START_SPEF)
read_spef -corner fast $::env(RECOVERY_START_SPEF)
read_constraints_on_tree

set log [open $report_dir/recover.rpt w]
proc note {line} {
  global log
  puts $line
  puts $log $line
  flush $log
}

proc pin_of {iterm} {
  get_pins -quiet [$iterm getName /]
}

proc output_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins [pin_of $iterm]
    }
  }
  return $pins
}

proc driver_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
      continue
    }
    foreach source [[$iterm getNet] getITerms] {
      if {[$source isOutputSignal]} {
        lappend pins [pin_of $source]
      }
    }
  }
  return $pins
}

# Worst slack over pins at one corner and side, a large number for none
proc worst_of {pins property} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc slew_of {pins} {
  set worst 0.0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc design_figures {} {
  lassign [corner_slack slow max] setup_worst
  lassign [corner_slack fast min] hold_worst
  lassign [cell_counts [ord::get_db_block]] cells slvt
  return [format "setup at SS %.1f ps, hold at FF %.1f ps, %d cells, %d SLVT, worst slew slack %.1f ps" \
    $setup_worst $hold_worst $cells $slvt [sta::max_slew_check_slack]]
}

set started [clock seconds]
proc elapsed {} {
  global started
  return "[expr {[clock seconds] - $started}] s"
}

set hold_floor [expr {[dict get $recovery_hold_kept func] + $recovery_hold_margin}]
note "start: [design_figures]"

# Every edit from here on is followed by the global router. Fill comes back
# in the final stage.
remove_fillers
start_incremental_route
set added {}

# s8_valid's far load
# The ring ECO's gates read u_pipe.s8_valid's QN straight from the ring
# node, 28 um away, which slows the locator path that the flop also starts.
# A buffer at the flop takes those loads, so the flop drives its near loads
# only, as it did in release 1.0.
# A block synthesized whole has no such gates and sets no buffer for them.
if {$recovery_far_load_buffer ne ""} {
  set flop ""
  foreach inst [$block getInsts] {
    if {[string match {u_pipe.s8_valid$*} [$inst getName]]} {
      set flop $inst
    }
  }
  if {$flop eq ""} {
    error "no register u_pipe.s8_valid"
  }
  set flop_net [output_net $flop]
  set far_loads {}
  foreach iterm [$flop_net getITerms] {
    if {[$iterm isInputSignal] && [string match eco_* [[$iterm getInst] getName]]} {
      lappend far_loads [pin_of $iterm]
    }
  }
  if {[llength $far_loads] == 0} {
    error "no ECO gate loads [$flop getName]"
  }
  set flop_pins [output_pins $flop]
  note "[$flop getName]: [llength $far_loads] ECO loads ([join [lmap pin $far_loads {get_full_name $pin}]]), setup through it [format %.1f [worst_of $flop_pins slack_max]] ps"
  lassign [inst_center $flop] flop_x flop_y
  set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */$recovery_far_load_buffer] 0] \
    -load_pins $far_loads -location [list [dbu_to_um $flop_x] [dbu_to_um $flop_y]] \
    -buffer_name recovery_far_load -net_name recovery_far_load_net]
  set buffer_inst [$block findInst [get_full_name $buffer]]
  lappend added $buffer_inst
  foreach iterm [signal_pins $buffer_inst] {
    touch_net [$iterm getNet]
  }
  note "[$flop getName]: buffered by [$buffer_inst getName], setup through it [format %.1f [worst_of $flop_pins slack_max]] ps"
}

# Cells that the recovery may change: logic and repair buffers. The clock
# tree, clock gates, registers, macros, ties, the port cells and the hold
# cells (taken out below or kept) stay as they are.
set changeable {}
foreach inst [$block getInsts] {
  if {[cell_class $inst] in {logic rebuilt_logic eco_logic repair_buffer} && ![$inst isDoNotTouch]} {
    lappend changeable $inst
  }
}
note "changeable cells: [llength $changeable]"

# Threshold voltage
# A slower twin is taken only where the kit has it with the same arcs at
# both corners: the RVT fast views of XOR2 and XNOR2 have arcs that the slow
# ones lack, and the timer passes those by.
proc arc_list {lib_cell} {
  lsort [lmap set [$lib_cell timing_arc_sets] {format "%s>%s:%s" [[$set from] name] [[$set to] name] [$set role]}]
}
set twin_cache [dict create]
proc slower_twin {master_name} {
  global twin_cache db recovery_slower_flavor
  if {[dict exists $twin_cache $master_name]} {
    return [dict get $twin_cache $master_name]
  }
  set twin ""
  if {[regexp {^(.*_ASAP7_75t_)(SL|L)$} $master_name -> stem flavor]} {
    set name $stem[dict get $recovery_slower_flavor $flavor]
    set master [$db findMaster $name]
    set cells [get_lib_cells -quiet */$name]
    set own [get_lib_cells -quiet */$master_name]
    if {$master ne "NULL" && [llength $cells] == 2 && [llength $own] == 2} {
      set reference [arc_list [lindex $own 0]]
      set same 1
      foreach cell [concat $cells $own] {
        if {[arc_list $cell] ne $reference} {
          set same 0
        }
      }
      if {$same} {
        set twin $master
      }
    }
  }
  dict set twin_cache $master_name $twin
  return $twin
}

# Ends under a bar, with their slack
proc ends_under {scene side bar} {
  set ends [dict create]
  foreach path [find_timing_paths -path_delay $side -scene $scene -group_path_count 1000000 -endpoint_path_count 1 -slack_max $bar] {
    dict set ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $ends
}

# A batch of changes is made at once. Then every changed cell on a path
# that fell under its bar, or that loads a net of such a path, gets its old
# master back, and this repeats until no path falls. A path's bar is the
# floor, or its old slack where that was lower. A changed cell whose output
# slew passed the ceiling goes back too.
proc change_batch {changes} {
  global recovery_setup_floor hold_floor recovery_slew_ceiling
  set setup_before [ends_under slow max $recovery_setup_floor]
  set hold_before [ends_under fast min $hold_floor]
  set changed [dict create]
  set slew_before [dict create]
  foreach {inst master} $changes {
    dict set slew_before $inst [slew_of [output_pins $inst]]
  }
  # A mirrored cell keeps its right edge through a swap, so each cell is put
  # back on its old lower left corner, inside its old footprint.
  set corner [dict create]
  foreach {inst master} $changes {
    dict set changed $inst [$inst getMaster]
    dict set corner $inst [$inst getLocation]
    $inst swapMaster $master
    $inst setLocation {*}[dict get $corner $inst]
  }
  for {set round 1} {$round <= 30} {incr round} {
    set revert [dict create]
    foreach {scene side bar before} [list slow max $recovery_setup_floor $setup_before fast min $hold_floor $hold_before] {
      foreach path [find_timing_paths -path_delay $side -scene $scene -group_path_count 1000000 -endpoint_path_count 1 -slack_max $bar] {
        set end [get_full_name [get_property $path endpoint]]
        set limit $bar
        if {[dict exists $before $end]} {
          set limit [expr {min($bar, [dict get $before $end])}]
        }
        if {[get_property $path slack] >= $limit - 0.01} {
          continue
        }
        foreach point [get_property $path points] {
          set db_pin [sta::sta_to_db_pin [get_property $point pin]]
          if {$db_pin eq "NULL" || $db_pin eq "" || [$db_pin getNet] eq "NULL"} {
            continue
          }
          set net [$db_pin getNet]
          foreach iterm [$net getITerms] {
            if {[dict exists $changed [$iterm getInst]]} {
              dict set revert [$iterm getInst] 1
            }
          }
        }
      }
    }
    dict for {inst old} $changed {
      if {[slew_of [output_pins $inst]] > max([dict get $slew_before $inst], $recovery_slew_ceiling)} {
        dict set revert $inst 1
      }
    }
    if {[dict size $revert] == 0} {
      break
    }
    foreach inst [dict keys $revert] {
      $inst swapMaster [dict get $changed $inst]
      $inst setLocation {*}[dict get $corner $inst]
      dict unset changed $inst
    }
    note "  round $round: [dict size $revert] changes taken back"
  }
  return [dict keys $changed]
}

# Cells with the threshold to spare at SS, and the change for each
proc candidates {insts choose} {
  global recovery_setup_threshold
  set changes {}
  foreach inst $insts {
    set master [{*}$choose [[$inst getMaster] getName]]
    if {$master eq "" || [worst_of [output_pins $inst] slack_max] < $recovery_setup_threshold} {
      continue
    }
    lappend changes $inst $master
  }
  return $changes
}

# SLVT first, then LVT, each in a pass of its own
proc twin_of_flavor {flavor master_name} {
  if {![string match *_ASAP7_75t_$flavor $master_name]} {
    return ""
  }
  return [slower_twin $master_name]
}
foreach flavor {SL L} {
  set changes [candidates $changeable [list twin_of_flavor $flavor]]
  set kept [change_batch $changes]
  note "threshold voltage $flavor: [llength $kept] of [expr {[llength $changes] / 2}] cells moved to [dict get $recovery_slower_flavor $flavor] ([elapsed]); [design_figures]"
}

# Drive strength
# One step down to the next smaller allowed drive of the same function and
# flavor. The smaller cell keeps its origin, so it overlaps nothing, and its
# nets are routed again because its pins move.
set drives [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[regexp {^([A-Z0-9]*[A-Z])x(\d+)(f|DC)?_ASAP7_75t_(\w+)$} $name -> function size variant flavor]
        && ![string match *xp* $name] && ![string match *x1p* $name]} {
      dict lappend drives "$function $flavor" [list $size $name]
    }
  }
}
proc smaller_master {master_name} {
  global drives db
  if {![regexp {^([A-Z0-9]*[A-Z])x(\d+)(f|DC)?_ASAP7_75t_(\w+)$} $master_name -> function size variant flavor]} {
    return ""
  }
  set best ""
  set best_size 0
  foreach entry [dict get $drives "$function $flavor"] {
    lassign $entry other_size other_name
    if {$other_size < $size && $other_size > $best_size} {
      set best $other_name
      set best_size $other_size
    }
  }
  if {$best eq ""} {
    return ""
  }
  set master [$db findMaster $best]
  set old [$db findMaster $master_name]
  if {[$master getWidth] > [$old getWidth]} {
    return ""
  }
  return $master
}

set changes [candidates $changeable smaller_master]
set kept [change_batch $changes]
foreach inst $kept {
  foreach iterm [signal_pins $inst] {
    touch_net [$iterm getNet]
  }
}
note "drive strength: [llength $kept] of [expr {[llength $changes] / 2}] cells one size down ([elapsed]); [design_figures]"

# Hold cells
# A hold cell goes when, without it, every end that it served keeps hold at
# FF above the floor and its driver keeps setup and slew. The input ports'
# delay cells and the hold cells behind them are kept, because the port
# budget needs them. Chains are taken from the cell with most to spare, and
# the pass repeats while cells go.
set hold_cells {}
foreach inst [$block getInsts] {
  if {[is_hold_cell $inst]} {
    lappend hold_cells $inst
  }
}
set removed_by_class [dict create]
set kept_by_reason [dict create]
set passes 0
while {1} {
  incr passes
  set ranked {}
  foreach inst $hold_cells {
    if {[$inst getName] eq ""} {
      continue
    }
    set output [get_pins [$inst getName]/Y]
    set input [get_pins [$inst getName]/A]
    # A cell on an unconstrained path has infinite slack and arrivals, and its
    # difference is no number, so it counts as having the most to spare.
    if {[catch {expr {[get_property $output slack_min] - ([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise])}} spare]} {
      set spare 1e9
    }
    lappend ranked [list $spare $inst]
  }
  set removed_now 0
  set remaining {}
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    lassign $entry spare inst
    set class [hold_class $inst]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    set reason ""
    if {$class eq "hold_input_port"} {
      set reason "input port"
    } elseif {[llength [$output_net getBTerms]] > 0} {
      set reason "output port"
    }
    if {$reason ne ""} {
      dict incr kept_by_reason $reason
      continue
    }
    set loads {}
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set driver_pin [driver_pins $inst]
    set setup_before [worst_of $driver_pin slack_max]
    set slew_before [slew_of $driver_pin]

    # Trial: the loads move to the input net, and the cell is cut off
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input_net
    }
    [$inst findITerm A] disconnect
    set load_pins [lmap iterm $loads {pin_of $iterm}]
    if {[worst_of $load_pins slack_min] < $hold_floor} {
      set reason "hold"
    } elseif {[worst_of $driver_pin slack_max] < min($setup_before, $recovery_setup_floor)} {
      set reason "setup"
    } elseif {[slew_of $driver_pin] > max($slew_before, $recovery_slew_ceiling)} {
      set reason "slew"
    }
    if {$reason eq ""} {
      touch_net $input_net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
      dict incr removed_by_class $class
      incr removed_now
      continue
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output_net
    }
    [$inst findITerm A] connect $input_net
    lappend remaining $inst
    if {$passes == 1} {
      dict incr kept_by_reason "$class: $reason"
    }
  }
  set hold_cells $remaining
  note "hold cells, pass $passes: $removed_now removed ([elapsed]); [design_figures]"
  if {$removed_now == 0 || $passes == 4} {
    break
  }
}
note "hold cells removed by class: $removed_by_class"
note "hold cells kept after the first pass, by class and the check that kept them: $kept_by_reason"

# Placement of the new cells and the route of every touched net
route_and_save recover $added note
close $log
