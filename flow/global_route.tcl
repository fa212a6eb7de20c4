# Global route and the repair on its wires

set timing_corners {slow SS fast FF}
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/timing.tcl
load_stage shift_repair
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# Signals stay on M2 to M7, so M8 and M9 carry only the supplies.
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose

set_clock_wires
estimate_parasitics -global_routing
read_constraints_on_tree
report_figures global_route_before_repair

# Repair on the global routes. The edits are routed again at the end of
# each round, and cells that repair moved are legalized first.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin_route
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repaired.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_figures global_route
report_checks -path_delay max -scene slow -group_path_count 10 -format end -digits 1 > $report_dir/global_route_setup.rpt
report_checks -path_delay min -scene fast -group_path_count 10 -format end -digits 1 > $report_dir/global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/global_route_electrical.rpt

global_connect
save_stage global_route
