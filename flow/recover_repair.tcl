# Delay cells in front of the recovery's ends under the start's worst hold and the check's allowance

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

start_incremental_route
read_extracted_parasitics $build_dir/recover_repair_start.spef

set delay_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_L] 0]
unset_dont_use $delay_cell
set added {}
# A delay cell costs an end about 25 ps of setup at SS, which only ends
# with the recovery's floor and that much more to spare can give. This
# session times the functional mode, so an end whose hold only the shift
# mode checks (a raw reset port's synchronizer) gets one delay cell for
# each 15 ps that it lacks, and the timing after the route judges it.
dict for {pin need} $needs {
  set setup_slacks [endpoint_slacks [list $pin] slow max]
  if {[dict exists $setup_slacks $pin] && [dict get $setup_slacks $pin] < $recovery_setup_floor + 25.0} {
    error [format "%s: %.1f ps of setup at SS leave no room for a delay cell" $pin [dict get $setup_slacks $pin]]
  }
  set hold_slacks [endpoint_slacks [list $pin] fast min]
  if {![dict exists $hold_slacks $pin]} {
    set count [expr {int(ceil($need / 15.0))}]
    for {set index 0} {$index < $count} {incr index} {
      lappend added [insert_delay_cell $pin $delay_cell recovery_hold]
    }
    puts [format "%s: %d delay cells for %.1f ps, hold not timed in this mode" $pin $count $need]
    continue
  }
  add_delay_cells $pin [dict get $hold_slacks $pin] $need 4 $delay_cell recovery_hold
}
set_dont_use $delay_cell

route_and_save recover_repair $added
