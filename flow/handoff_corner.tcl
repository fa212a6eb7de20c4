# Timing view and parasitics of the routed block at one corner

set handoff_corner $::env(HANDOFF_CORNER)
set timing_corners [list $handoff_corner [dict get {slow SS typical TT fast FF} $handoff_corner]]
source [file join [file dirname [file normalize [info script]]] setup.tcl]
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

# The view is written from constraints without set_driving_cell, which
# would add the port driver's delay to every arc of the model.
set sdc_file $::env(HANDOFF_SDC)
load_stage final
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff_dir/${design_name}_$handoff_corner.spef
read_spef $handoff_dir/${design_name}_$handoff_corner.spef
# The mode's own case analysis stays, unlike in the stages that repair.
set ::clock_tree_built 1
read_sdc $sdc_file

write_timing_model -library_name ${design_name}_$handoff_corner $handoff_dir/${design_name}_$handoff_corner.lib
