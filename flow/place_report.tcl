# Timing and congestion of the placed design, at the slow corner

source [file join [file dirname [file normalize [info script]]] setup.tcl]
load_stage detail_place

set report_dir $build_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

# Placement estimate
estimate_parasitics -placement
puts "placement estimate"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $report_dir/place_paths.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $report_dir/place_worst.rpt
report_checks -path_delay min -group_path_count 5 -format end -digits 1 > $report_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
report_design_area

# Setup slack by capturing clock
foreach clock {clk ring_clk} {
  set worst ""
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set total [expr {$total + $slack}]
    incr failing
  }
  foreach path [find_timing_paths -path_delay max -to [get_clocks $clock]] {
    set worst [get_property $path slack]
  }
  puts [format "%-8s setup WNS %s ps, TNS %.1f ps over %d endpoints" $clock $worst $total $failing]
}

# One global route for the overflow
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment
global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "global route estimate"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
