# Macro placement

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/queries.tcl
load_stage scan_swap

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_box [list [dbu_to_um [$core xMin]] [dbu_to_um [$core yMin]] [dbu_to_um [$core xMax]] [dbu_to_um [$core yMax]]]
lassign $core_box core_lx core_ly core_ux core_uy

set macro [[ord::get_db] findMaster $macro_master]
set macro_width [dbu_to_um [$macro getWidth]]
set macro_height [dbu_to_um [$macro getHeight]]
set channel_width [expr {($core_ux - $core_lx - 6 * $macro_width - 2 * $pair_gap) / 3.0}]
puts [format "pin channels %.3f um wide" $channel_width]

# Place by bank and role
set roles [find_context_macros $block]
set slots [macro_slot_table]
set halo [um_to_dbu $macro_halo]
dict for {name key} $roles {
  lassign [dict get $slots $key] row index orientation
  lassign [macro_slot_origin $row $index $core_box $channel_width $macro_width $macro_height] x y
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [$block findInst $name]

  # The macro is moved onto the track grid of its pins. Where that lifts a
  # north macro over the core edge, it goes one M4 pitch down instead.
  if {[[$inst getBBox] yMax] > [$core yMax]} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $x [expr {$y - 0.048}]] -orientation $orientation
  }
  odb::dbBox_create $inst $halo $halo $halo $halo
  set location [$inst getLocation]
  puts [format "%-6s slot %d %-3s bank %s %-10s at %.3f %.3f  %s" $row $index $orientation \
    [lindex $key 0] [lindex $key 1] [dbu_to_um [lindex $location 0]] [dbu_to_um [lindex $location 1]] $name]
}

# Fold lanes sit in the middle third of the band, where every data bit of
# the beat meets. A density cap there leaves room for their wires.
set band_ly [expr {$core_ly + $macro_height + $macro_halo}]
set band_uy [expr {$core_uy - $macro_height - $macro_halo}]
set core_width [expr {$core_ux - $core_lx}]
if {$fold_lane_density > 0} {
  create_blockage \
    -region [list [expr {$core_lx + $core_width / 3.0}] $band_ly [expr {$core_lx + 2.0 * $core_width / 3.0}] $band_uy] \
    -max_density $fold_lane_density
}

save_stage macros
