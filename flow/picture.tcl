# Pictures of the placed or routed design

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $threshold_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
set def_file $::env(FLOW_PICTURE_DEF)
read_def $def_file
set picture_dir [file dirname [file normalize $def_file]]
set picture_name place
if {[info exists ::env(FLOW_PICTURE_NAME)]} {
  set picture_name $::env(FLOW_PICTURE_NAME)
}
set congestion_file $picture_dir/reports/congestion.rpt
if {[info exists ::env(FLOW_PICTURE_CONGESTION)]} {
  set congestion_file $::env(FLOW_PICTURE_CONGESTION)
}

# Gcells that the layout's global route left over capacity, from its
# congestion report. The cells inside them are highlighted.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
# The router writes the report only where gcells stay over capacity, so a
# route that ends with none leaves no file.
set congested_boxes {}
if {[file exists $congestion_file]} {
  set report [open $congestion_file]
  while {[gets $report line] >= 0} {
    if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend congested_boxes [list [expr {$x1 * $dbu}] [expr {$y1 * $dbu}] [expr {$x2 * $dbu}] [expr {$y2 * $dbu}]]
    }
  }
  close $report
} else {
  puts "no congestion report $congestion_file: the route left no gcell over capacity"
}
set congested_cells {}
if {[llength $congested_boxes] > 0} {
  set pitch [expr {[lindex $congested_boxes 0 2] - [lindex $congested_boxes 0 0]}]
  set congested_gcells [dict create]
  foreach box $congested_boxes {
    dict set congested_gcells "[expr {int(floor(([lindex $box 0] + 1) / $pitch))}] [expr {int(floor(([lindex $box 1] + 1) / $pitch))}]" 1
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set key "[expr {int(floor(([$box xMin] + [$box xMax]) / 2.0 / $pitch))}] [expr {int(floor(([$box yMin] + [$box yMax]) / 2.0 / $pitch))}]"
    if {[dict exists $congested_gcells $key]} {
      lappend congested_cells [$inst getName]
    }
  }
}
puts "[llength $congested_boxes] gcells over capacity, holding [llength $congested_cells] cells"

proc draw_pictures {picture_dir picture_name} {
  # Cells and pins, without the grid and the signal wires
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  save_image -resolution 0.1 $picture_dir/$picture_name.png

  # Cells in congested gcells
  foreach name $::congested_cells {
    gui::highlight_inst $name 0
  }
  save_image -resolution 0.1 $picture_dir/${picture_name}_congestion.png
  gui::clear_highlights -1

  # Signal wires over the cells
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  save_image -resolution 0.1 $picture_dir/${picture_name}_wires.png
}

# The display controls work only inside the GUI, which runs here without
# a window and closes when the pictures are written.
gui::show [list draw_pictures $picture_dir $picture_name] false
