# Hold repair in the shift mode

# The functional constraints leave the reset ports without a hold check,
# and the shift constraints give them one. This stage repairs hold with the
# shift constraints alone, on top of the functional repair.
set timing_corners {slow SS fast FF}
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/timing.tcl
set sdc_file constraints/shift.sdc
load_stage cts_repair
set_clock_wires
estimate_parasitics -placement
read_constraints_on_tree

unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin_route
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
check_placement -verbose

global_connect
save_stage shift_repair
