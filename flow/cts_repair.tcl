# Timing repair on the clock tree: setup at the slow corner, hold at the fast one

set timing_corners {slow SS fast FF}
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/timing.tcl
load_stage scan_order
set block [ord::get_db_block]
set_clock_wires
estimate_parasitics -placement
read_constraints_on_tree
report_figures cts_before_repair

# Setup first, so that hold buffers go in on the final logic. SLVT comes in
# only where setup repair takes it.
repair_timing -setup -setup_margin 0
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin_tree
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_figures cts_repair
report_checks -path_delay max -scene slow -group_path_count 10 -format end -digits 1 > $build_dir/reports/cts_repair_setup.rpt
report_checks -path_delay min -scene fast -group_path_count 10 -format end -digits 1 > $build_dir/reports/cts_repair_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/cts_repair_electrical.rpt

global_connect
save_stage cts_repair
