# Pictures of the placed design: cells, and the estimated routing congestion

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

proc draw_pictures {picture_dir} {
  # Cells and pins, without the grid and the signal wires
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  save_image -resolution 0.1 $picture_dir/place.png

  # Congestion estimated from the placement (RUDY)
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  save_image -resolution 0.1 $picture_dir/place_congestion.png
}

# The display controls work only inside the GUI, which runs here without
# a window and closes when the pictures are written.
gui::show [list draw_pictures $picture_dir] false
