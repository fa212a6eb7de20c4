# Delay cells in front of the recovery's ends under release 1.2's worst hold and the check's allowance

set timing_corners {slow SS fast FF}
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/timing.tcl
source $flow_dir/recovery_settings.tcl
source $flow_dir/eco_procs.tcl
load_stage recover
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# Hold that each end lacks, over the modes, with the recovery's margin on top
set needs [dict create]
foreach mode {func shift} {
  set channel [open $report_dir/recover_$mode.misses]
  while {[gets $channel line] >= 0} {
    if {[string match #* $line]} {
      continue
    }
    lassign $line pin check slack
    if {$check eq "setup"} {
      error "$pin misses setup at SS by [expr {-$slack}] ps in $mode, which delay cells cannot mend"
    }
    set need [expr {[dict get $recovery_hold_kept $mode] + $recovery_hold_margin - $slack}]
    if {![dict exists $needs $pin] || $need > [dict get $needs $pin]} {
      dict set needs $pin $need
    }
  }
  close $channel
}
puts "[dict size $needs] ends under the kept hold"

set drc_report $report_dir/recover_repair_drc.rpt
if {[dict size $needs] == 0} {
  close [open $drc_report w]
  save_stage recover_repair
  return
}

dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/recover_repair_start.spef
read_spef $build_dir/recover_repair_start.spef
read_constraints_on_tree

set delay_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_L] 0]
unset_dont_use $delay_cell
set added {}
# A delay cell costs an end about 25 ps of setup at SS, which only ends
# with the recovery's floor and that much more to spare can give. This
# session times the functional mode, so an end whose hold only the shift
# mode checks (a raw reset port's synchronizer) gets one delay cell for
# each 15 ps that it lacks, and the timing after the route judges it.
proc add_delay_cell {pin} {
  global block delay_cell added
  set buffer [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] \
                -buffer_name recovery_hold -net_name recovery_hold_net]
  set inst [$block findInst [get_full_name $buffer]]
  lappend added $inst
  foreach iterm [signal_pins $inst] {
    touch_net [$iterm getNet]
  }
}
dict for {pin need} $needs {
  set setup_slacks [endpoint_slacks [list $pin] slow max]
  if {[dict exists $setup_slacks $pin] && [dict get $setup_slacks $pin] < $recovery_setup_floor + 25.0} {
    error [format "%s: %.1f ps of setup at SS leave no room for a delay cell" $pin [dict get $setup_slacks $pin]]
  }
  set hold_slacks [endpoint_slacks [list $pin] fast min]
  if {![dict exists $hold_slacks $pin]} {
    set count [expr {int(ceil($need / 15.0))}]
    for {set index 0} {$index < $count} {incr index} {
      add_delay_cell $pin
    }
    puts [format "%s: %d delay cells for %.1f ps, hold not timed in this mode" $pin $count $need]
    continue
  }
  set start [dict get $hold_slacks $pin]
  set gained 0.0
  for {set count 0} {$gained < $need && $count < 4} {incr count} {
    add_delay_cell $pin
    set gained [expr {[dict get [endpoint_slacks [list $pin] fast min] $pin] - $start}]
  }
  puts [format "%s: %d delay cells for %.1f ps, %.1f ps gained" $pin $count $need $gained]
}
set_dont_use $delay_cell

legalize_only $added
set unrouted [destroy_touched_wires]
puts "wires removed from $unrouted nets"
global_route -end_incremental -congestion_report_file $report_dir/recover_repair_congestion.rpt
set violations [eco_detailed_route $drc_report]
puts "detailed route violations: $violations"
if {$violations > 0} {
  error "$violations violations after detailed route"
}
global_connect
save_stage recover_repair
