# Constraints of one mode as they stand on the routed block, and the abstract

source [file join [file dirname [file normalize [info script]]] setup.tcl]
set handoff_dir $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
file mkdir $handoff_dir

set sdc_file constraints/$mode.sdc
load_stage final
read_spef $build_dir/final.spef
# The mode's own case analysis stays, unlike in the stages that repair.
set ::clock_tree_built 1
read_sdc $sdc_file
write_sdc -digits 3 $handoff_dir/${design_name}_$mode.sdc

if {$mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design_name.lef
}
