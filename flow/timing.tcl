# Timing set-up and figures of the stages from the clock tree on

# Clock wires are estimated on the layer that the tree is routed on. The
# platform's clock default is close to M1 and made the tree half again as
# long as it is.
proc set_clock_wires {} {
  global clock_wire_layer
  set_wire_rc -clock -layer $clock_wire_layer
}

# The constraints once more, now against the built tree. The port budgets
# then count from the mean arrival at the registers. The first read in
# load_stage had ideal clocks and no reference pins, which the second one
# may replace.
proc read_constraints_on_tree {} {
  global sdc_file
  set ::clock_tree_built 1
  read_sdc $sdc_file
  unset_case_analysis [get_ports scan_en]
}

# Clock pins of the rising-edge registers of a clock, gates and macros aside
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    set clocks [lmap entry [get_property $pin clocks] {get_name $entry}]
    if {$clocks eq $clock && [get_property $pin is_register_clock]
        && ![string match ICG* [get_property [get_property $pin instance] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_register_arrival {clock} {
  set total 0.0
  set pins [register_clock_pins $clock]
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Largest distance in ps of a port register's clock arrival from the mean
# of its clock, at the slow corner, with that register's name. Port
# registers are those that ports with a budget on the clock reach directly.
# Clock gates are no sinks of the tree and are left out, as in sign-off.
proc port_register_offset {clock} {
  set mean [mean_register_arrival $clock]
  set inputs {}
  set outputs {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk ring_clk rst_n ring_rst_n scan_en scan_mode} || [string match ring_node_id* $name]} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set registers {}
  foreach pin [get_fanout -from $inputs -endpoints_only] {
    lappend registers [get_property $pin instance]
  }
  foreach pin [get_fanin -to $outputs -startpoints_only] {
    if {![get_property $pin is_port]} {
      lappend registers [get_property $pin instance]
    }
  }
  set worst 0.0
  set furthest ""
  foreach register $registers {
    set pin [get_pins -quiet [get_full_name $register]/CLK]
    if {$pin eq "" || [string match ICG* [get_property $register ref_name]]
        || [lmap entry [get_property $pin clocks] {get_name $entry}] ne $clock} {
      continue
    }
    set offset [expr {abs([get_property $pin arrival_max_rise] - $mean)}]
    if {$offset > $worst} {
      set worst $offset
      set furthest [get_full_name $register]
    }
  }
  return [list $worst $furthest]
}

proc worst_slack {paths} {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst slack and total negative slack of one corner and side
proc corner_slack {corner side} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -scene $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay $side -scene $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
    incr failing
  }
  return [list $worst $total $failing]
}

# Standard cells without taps and fill, and the SLVT cells among them
proc cell_counts {block} {
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
      continue
    }
    set area [expr {$area + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match FILLER* [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt $area]
}

# Area in um2 of the union of boxes {lx ly ux uy}
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box lx ly ux uy
    lappend xs $lx $ux
    lappend ys $ly $uy
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
      foreach box $boxes {
        lassign $box lx ly ux uy
        if {$x0 >= $lx && $x1 <= $ux && $y0 >= $ly && $y1 <= $uy} {
          set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
          break
        }
      }
    }
  }
  return $area
}

# Utilization as the plan defines it: cells and taps over the core less
# the macros and their halos. Fill is not counted.
proc utilization {block} {
  set core [$block getCoreArea]
  set core_box [list [dbu_to_um [$core xMin]] [dbu_to_um [$core yMin]] [dbu_to_um [$core xMax]] [dbu_to_um [$core yMax]]]
  lassign $core_box core_lx core_ly core_ux core_uy
  set keepouts {}
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master getType] ne "BLOCK"} {
      if {[$master getType] ne "CORE_SPACER" && ![string match FILLER* [$master getName]]} {
        set cell_area [expr {$cell_area + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
      }
      continue
    }
    set halo [$inst getHalo]
    set margins {0 0 0 0}
    if {$halo ne "NULL"} {
      set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    }
    lassign $margins left bottom right top
    lappend keepouts [list \
      [expr {max([dbu_to_um [expr {[$box xMin] - $left}]], $core_lx)}] \
      [expr {max([dbu_to_um [expr {[$box yMin] - $bottom}]], $core_ly)}] \
      [expr {min([dbu_to_um [expr {[$box xMax] + $right}]], $core_ux)}] \
      [expr {min([dbu_to_um [expr {[$box yMax] + $top}]], $core_uy)}]]
  }
  set free [expr {($core_ux - $core_lx) * ($core_uy - $core_ly) - [union_area $keepouts]}]
  return [expr {$cell_area / $free}]
}

# One line of figures for the runs table, printed and kept in the reports
proc report_figures {stage} {
  global build_dir
  set block [ord::get_db_block]
  lassign [corner_slack slow max] setup_worst setup_total setup_failing
  lassign [corner_slack fast min] hold_worst hold_total hold_failing
  lassign [cell_counts $block] cells slvt
  set line [format "%s: setup at slow WNS %.1f ps TNS %.1f ns (%d ends), hold at fast WNS %.1f ps TNS %.1f ns (%d ends), %d cells, SLVT %.1f%%, utilization %.1f%%" \
    $stage $setup_worst [expr {$setup_total / 1000.0}] $setup_failing \
    $hold_worst [expr {$hold_total / 1000.0}] $hold_failing \
    $cells [expr {100.0 * $slvt / $cells}] [expr {100.0 * [utilization $block]}]]
  puts $line
  file mkdir $build_dir/reports
  set channel [open $build_dir/reports/$stage.figures w]
  puts $channel $line
  close $channel
}
