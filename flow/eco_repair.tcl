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

dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# The functional mode on extracted wires measures what each delay cell
# gains. The new nets have no parasitics yet, so the gain is a little high
# and the check after the route has the last word.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_repair_start.spef
read_spef $build_dir/eco_repair_start.spef
read_constraints_on_tree

set delay_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_L] 0]
unset_dont_use $delay_cell
set added {}
dict for {pin need} $needs {
  set start [dict get [endpoint_slacks [list $pin] fast min] $pin]
  set gained 0.0
  for {set count 0} {$gained < $need && $count < 6} {incr count} {
    set buffer [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] \
                  -buffer_name eco_hold -net_name eco_hold_net]
    set inst [$block findInst [get_full_name $buffer]]
    lappend added $inst
    foreach iterm [signal_pins $inst] {
      touch_net [$iterm getNet]
    }
    set gained [expr {[dict get [endpoint_slacks [list $pin] fast min] $pin] - $start}]
  }
  puts [format "%s: %d delay cells for %.1f ps, %.1f ps gained" $pin $count $need $gained]
}
set_dont_use $delay_cell

if {[llength $added] > 0} {
  legalize_only $added
  set unrouted [destroy_touched_wires]
  puts "wires removed from $unrouted nets"
  global_route -end_incremental -congestion_report_file $report_dir/eco_repair_congestion.rpt
  set violations [eco_detailed_route $report_dir/eco_repair_drc.rpt]
  puts "detailed route violations: $violations"
  if {$violations > 0} {
    error "$violations violations after detailed route"
  }
} else {
  global_route -end_incremental
  close [open $report_dir/eco_repair_drc.rpt w]
}

global_connect
save_stage eco_repair
