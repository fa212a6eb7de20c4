# Floorplan: outline, rows and tracks

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/queries.tcl

read_physical_libraries
read_verilog $netlist_file
link_design $design_name
apply_design_settings

set block [ord::get_db_block]
set db [ord::get_db]
find_context_macros $block

# Cell area with scan flops
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_macro $inst]} {
    set macro_area [expr {$macro_area + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
    continue
  }
  set twin [scan_twin_name [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
}
puts [format "netlist cell area with scan flops: %.1f um2, macros %.1f um2" $cell_area $macro_area]
if {$sizing_cell_area ne ""} {
  puts [format "sizing cell area (frozen): %.1f um2" $sizing_cell_area]
  set cell_area $sizing_cell_area
}

# Halos inside the core. Each row of six macros covers its width plus a
# halo on both sides of each of the three channels, and its height plus
# the halo towards the band; outer halos fall outside the core.
set macro [$db findMaster $macro_master]
set macro_width [dbu_to_um [$macro getWidth]]
set macro_height [dbu_to_um [$macro getHeight]]
set row_macro_width [expr {6 * $macro_width}]
set row_cover [expr {($row_macro_width + 6 * $macro_halo) * ($macro_height + $macro_halo)}]
set halo_area [expr {2 * ($row_cover - $row_macro_width * $macro_height)}]

# Taps: a band row holds one for every two tap distances and one at each
# end, a channel row only its two ends.
set tap [$db findMaster $tap_master]
set tap_area [expr {[dbu_to_um [$tap getWidth]] * [dbu_to_um [$tap getHeight]]}]

# ASAP7 site
set row_height 0.27
set site_width 0.054

# Core width from the area, taken twice so that the taps follow the width.
set core_width 100.0
foreach pass {1 2} {
  set core_height [expr {$aspect_ratio * $core_width}]
  set band_rows [expr {($core_height - 2 * ($macro_height + $macro_halo)) / $row_height}]
  set channel_rows [expr {2 * ($macro_height + $macro_halo) / $row_height}]
  set taps [expr {$band_rows * ($core_width / (2.0 * $tap_distance) + 2) + $channel_rows * 3 * 2}]
  set free_area [expr {($cell_area + $taps * $tap_area) / $target_utilization}]
  set core_area [expr {$macro_area + $halo_area + $free_area}]
  set core_width [expr {sqrt($core_area / $aspect_ratio)}]
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($aspect_ratio * $core_width / $row_height) * $row_height}]
set channel_width [expr {($core_width - $row_macro_width - 2 * $pair_gap) / 3.0}]

puts [format "halo area %.1f um2, taps about %.0f (%.1f um2), free area %.1f um2" \
  $halo_area $taps [expr {$taps * $tap_area}] $free_area]
puts [format "core %.3f x %.3f um (%.1f um2), macros %.1f%% of it, channels %.3f um" \
  $core_width $core_height [expr {$core_width * $core_height}] \
  [expr {100.0 * $macro_area / ($core_width * $core_height)}] $channel_width]
if {$channel_width < $min_channel_width} {
  error [format "pin channels of %.2f um are under the %.2f um least" $channel_width $min_channel_width]
}

# Outline
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock $min_clock_layer-$max_routing_layer

save_stage floorplan
