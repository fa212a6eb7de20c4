# Detailed route and the antenna check

set timing_corners {slow SS fast FF}
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/timing.tcl
load_stage global_route
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# The guides of the global route are not kept in the database, so the
# route is made again on the repaired placement with the same settings.
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route

detailed_route \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -output_drc $report_dir/route_drc.rpt \
  -verbose 1

# ASAP7 has no antenna rules, so this must find nothing. It runs so that a
# kit or LEF with rules is not let through unchecked.
set antenna_violations [check_antennas -report_file $report_dir/antenna.rpt]
puts "antenna violations: $antenna_violations"

save_stage detail_route
