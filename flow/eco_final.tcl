# Fill, final checks and the final database, DEF, netlist and parasitics of the ECO

set timing_corners {slow SS fast FF}
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/timing.tcl
set from eco_repair
if {[info exists ::env(ECO_FINAL_FROM)]} {
  set from $::env(ECO_FINAL_FROM)
}
load_stage $from
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

filler_placement $filler_masters
global_connect
check_placement -verbose

# Final checks: router rules, supplies, antennas
drt::check_drc -output_file $report_dir/final_drc.rpt
set markers 0
set report [open $report_dir/final_drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match -nocase "*violation type*" $line]} {
    incr markers
  }
}
close $report
puts "design rule markers: $markers"
check_power_grid -net VDD
check_power_grid -net VSS
puts "antenna violations: [check_antennas -report_file $report_dir/final_antenna.rpt]"

# The database and DEF are written ahead of extraction, which would drop
# the router's patches.
save_stage final
write_verilog -remove_cells [concat $filler_masters $tap_master] $build_dir/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
read_constraints_on_tree
report_figures final
report_checks -path_delay max -scene slow -group_path_count 10 -format end -digits 1 > $report_dir/final_setup.rpt
report_checks -path_delay min -scene fast -group_path_count 10 -format end -digits 1 > $report_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt

if {$markers > 0} {
  error "$markers design rule markers on the final layout"
}
