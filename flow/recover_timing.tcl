# Hold and setup of every endpoint of the recovery in one mode, on extracted wires

set timing_corners {slow SS fast FF}
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/timing.tcl
source $flow_dir/recovery_settings.tcl
source $flow_dir/eco_procs.tcl
set stage $::env(RECOVERY_TIMING_STAGE)
set mode $::env(RECOVERY_MODE)
load_stage_extracted $stage $mode

# A miss is an end under the start's worst hold at FF in this mode with
# the check's allowance for the flow's reading, or with negative setup at SS
set hold_kept [expr {[dict get $recovery_hold_kept $mode] + $recovery_hold_check}]
set misses [dict create]
foreach path [find_timing_paths -path_delay min -scene fast -group_path_count 1000000 -endpoint_path_count 1 -slack_max $hold_kept] {
  dict set misses [get_full_name [get_property $path endpoint]] [list hold [format %.1f [get_property $path slack]]]
}
foreach path [find_timing_paths -path_delay max -scene slow -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
  dict set misses [get_full_name [get_property $path endpoint]] [list setup [format %.1f [get_property $path slack]]]
}
set channel [open $report_dir/${stage}_$mode.misses w]
puts $channel "# endpoint check slack_ps"
dict for {pin miss} $misses {
  puts $channel "$pin $miss"
}
close $channel

lassign [corner_slack slow max] setup_slow
lassign [corner_slack fast min] hold_fast
lassign [corner_slack slow min] hold_slow
set line [format "%s %s: worst setup %.1f ps at slow, worst hold %.1f ps at fast and %.1f at slow, %d misses" \
  $stage $mode $setup_slow $hold_fast $hold_slow [dict size $misses]]
puts $line
set channel [open $report_dir/${stage}_$mode.summary w]
puts $channel $line
close $channel

report_figures ${stage}_$mode
report_checks -path_delay max -scene slow -group_path_count 5 -format end -digits 1 > $report_dir/${stage}_${mode}_setup.rpt
report_checks -path_delay min -scene fast -group_path_count 5 -format end -digits 1 > $report_dir/${stage}_${mode}_hold.rpt
