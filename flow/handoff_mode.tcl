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
  set abstract_file $handoff_dir/$design_name.lef
  write_abstract_lef -bloat_occupied_layers $abstract_file

  # Supply pins open on their layer
  # The bloated obstruction also covers the M9 straps that are the supply pins, where a
  # chip strap has to land. Each pin is opened by the spacing that a wire of its width
  # needs along its length (1.0 um on M9), and out to the block's edges.
  set clearance 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set width [expr {min([$box getDX], [$box getDY])}]
        set length [expr {max([$box getDX], [$box getDY])}]
        set clearance [expr {max($clearance, [[$box getTechLayer] getSpacing $width $length])}]
      }
    }
  }
  puts [exec python3 $flow_dir/abstract_supply.py --clearance [dbu_to_um $clearance] $abstract_file]
}
