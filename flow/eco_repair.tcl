# Hold repair on the ECO's endpoints: delay cells in front of each miss

set timing_corners {slow SS fast FF}
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/timing.tcl
source $flow_dir/eco_procs.tcl
load_stage eco_patch
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

set margin $hold_margin_route
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
  set margin $::env(ECO_HOLD_MARGIN)
}

# Worst hold slack at FF of each endpoint over the modes
set needs [dict create]
foreach mode {func shift} {
  set channel [open $report_dir/eco_patch_$mode.slack]
  while {[gets $channel line] >= 0} {
    if {[string match #* $line]} {
      continue
    }
    lassign $line pin setup_slow hold_fast
    if {$hold_fast eq "-" || $hold_fast >= $margin} {
      continue
    }
    set need [expr {$margin - $hold_fast}]
    if {![dict exists $needs $pin] || $need > [dict get $needs $pin]} {
      dict set needs $pin $need
    }
  }
  close $channel
}
puts "[dict size $needs] endpoints below the hold margin of $margin ps"

start_incremental_route

# The functional mode on extracted wires measures what each delay cell
# gains. The new nets have no parasitics yet, so the gain is a little high
# and the check after the route has the last word.
read_extracted_parasitics $build_dir/eco_repair_start.spef

# Electrical repair of the ECO's nets alone. The synthesized cones come
# unbuffered, and the port buffers now drive them directly, so slew and
# capacitance limits break there. Every other net and every cell of the start
# database is held with dont_touch, so repair can only buffer the ECO's nets
# and size its cells. The margin of 10% covers the wires that the new buffers
# add before they are routed.
proc read_names {path} {
  set channel [open $path]
  set names [dict create]
  foreach name [split [string trim [read $channel]] "\n"] {
    dict set names $name 1
  }
  close $channel
  return $names
}
set eco_nets [read_names $build_dir/eco_nets.txt]
set eco_cells [read_names $build_dir/eco_cells.txt]

# Far loads of critical registers
# The new cones read registers of the start straight from their outputs. A
# register that also starts a path with less setup slack than ECO_LEAF_SLACK
# (ps) gets a buffer next to it that takes the new loads, so it drives only
# the loads it had. Unset, as for release 1.2, no buffer is added.
set leaf_buffers {}
if {[info exists ::env(ECO_LEAF_SLACK)] && $::env(ECO_LEAF_SLACK) ne ""} {
  set leaf_bar $::env(ECO_LEAF_SLACK)
  set leaf_loads [dict create]
  dict for {name _} $eco_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} {
        continue
      }
      dict lappend leaf_loads [$net getName] [$iterm getName /]
    }
  }
  dict for {net_name loads} $leaf_loads {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![[[$driver getInst] getMaster] isSequential]
        || [dict exists $eco_cells [[$driver getInst] getName]]} {
      continue
    }
    set slack [get_property [get_pins [$driver getName /]] slack_max]
    if {$slack eq "" || $slack >= $leaf_bar} {
      continue
    }
    # Fill within 3 um of the register makes room, so that no cell of the
    # start moves when the buffer is legalized. The final stage fills again.
    lassign [inst_center [$driver getInst]] driver_x driver_y
    set reach [um_to_dbu 3.0]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[[$inst getMaster] getType] eq "CORE_SPACER"
          && abs([$box xMin] - $driver_x) < $reach && abs([$box yMin] - $driver_y) < $reach} {
        odb::dbInst_destroy $inst
      }
    }
    set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_L] 0] \
      -load_pins [get_pins $loads] -location [list [dbu_to_um $driver_x] [dbu_to_um $driver_y]] \
      -buffer_name eco_leaf -net_name eco_leaf_net]
    set buffer_inst [$block findInst [get_full_name $buffer]]
    lappend leaf_buffers $buffer_inst
    dict set eco_cells [$buffer_inst getName] 1
    foreach iterm [signal_pins $buffer_inst] {
      touch_net [$iterm getNet]
      dict set eco_nets [[$iterm getNet] getName] 1
    }
    puts [format "%s: setup %.1f ps, %d new loads behind %s" [$driver getName /] $slack \
      [llength $loads] [$buffer_inst getName]]
  }
}

set held_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $eco_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $eco_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_design -slew_margin 10 -cap_margin 10
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
set added $leaf_buffers
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
    foreach iterm [signal_pins $inst] {
      touch_net [$iterm getNet]
    }
  }
}
puts "electrical repair: [llength $added] buffers on the ECO's nets, [llength $leaf_buffers] of them at critical registers"

set delay_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_L] 0]
unset_dont_use $delay_cell
dict for {pin need} $needs {
  set start [dict get [endpoint_slacks [list $pin] fast min] $pin]
  add_delay_cells $pin $start $need 6 $delay_cell eco_hold
}
set_dont_use $delay_cell

if {[llength $added] > 0} {
  route_and_save eco_repair $added
} else {
  global_route -end_incremental
  close [open $report_dir/eco_repair_drc.rpt w]
  global_connect
  save_stage eco_repair
}
