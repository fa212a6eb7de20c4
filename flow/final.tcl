# Fill, final checks and the final database, DEF and netlist

set timing_corners {slow SS fast FF}
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/timing.tcl
load_stage detail_route
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# Fill every row
filler_placement $filler_masters
global_connect
check_placement -verbose

# Sites left empty, outside the macros and their halos
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_base [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
set covers [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set lx [$box xMin]
  set ux [$box xMax]
  set ly [$box yMin]
  set uy [$box yMax]
  set halo [$inst getHalo]
  if {[is_macro $inst] && $halo ne "NULL"} {
    set lx [expr {$lx - [$halo xMin]}]
    set ux [expr {$ux + [$halo xMax]}]
    set ly [expr {$ly - [$halo yMin]}]
    set uy [expr {$uy + [$halo yMax]}]
  }
  set first [expr {max(0, ($ly - $row_base) / $row_height)}]
  set last [expr {($uy - $row_base - 1) / $row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend covers $index [list $lx $ux]
  }
}
set empty_sites 0
foreach row $rows {
  set row_box [$row getBBox]
  set index [expr {([$row_box yMin] - $row_base) / $row_height}]
  set position [$row_box xMin]
  set spans {}
  if {[dict exists $covers $index]} {
    set spans [lsort -integer -index 0 [dict get $covers $index]]
  }
  foreach span $spans {
    set lx [expr {max([lindex $span 0], [$row_box xMin])}]
    set ux [expr {min([lindex $span 1], [$row_box xMax])}]
    if {$lx >= $ux} {
      continue
    }
    if {$lx > $position} {
      incr empty_sites [expr {($lx - $position) / $site_width}]
    }
    set position [expr {max($position, $ux)}]
  }
  if {$position < [$row_box xMax]} {
    incr empty_sites [expr {([$row_box xMax] - $position) / $site_width}]
  }
}
puts "empty sites after fill: $empty_sites"
if {$empty_sites > 0} {
  error "$empty_sites sites are left empty after fill"
}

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

# Timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
read_constraints_on_tree
report_figures final
report_checks -path_delay max -scene slow -group_path_count 10 -format end -digits 1 > $report_dir/final_setup.rpt
report_checks -path_delay min -scene fast -group_path_count 10 -format end -digits 1 > $report_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
report_clock_latency -digits 1 > $report_dir/final_clock.rpt

# Static drop, fed over the M9 straps that are the block's supply pins.
# The platform gives M8 and M9 no resistance, which stops the analysis, so
# they take the extraction rules' values here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type STRAPS -voltage_file $report_dir/final_ir_$net.csv
}
