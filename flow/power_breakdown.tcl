# Power and cells of a routed database by class, from a sign-off power run's per-cell table

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/cell_classes.tcl
set database $::env(BREAKDOWN_DB)
set power_table $::env(BREAKDOWN_POWER)
set synth_netlist $::env(BREAKDOWN_SYNTH)
set report_file $::env(BREAKDOWN_REPORT)

read_db $database
set block [ord::get_db_block]

# Per-cell power in W: internal, switching, leakage
set power [dict create]
set channel [open $power_table]
gets $channel header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  error "unexpected header in $power_table: $header"
}
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    error "unparsed line in $power_table: $line"
  }
  dict set power [lindex $fields 0] [lrange $fields 2 4]
}
close $channel

# Masters of the synthesized netlist, by instance
set synth_master [dict create]
set channel [open $synth_netlist]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(\w+_ASAP7_75t_\w+|fakeram\w*)\s+(\\\S+|[\w$\[\].]+)\s*\(} $line -> master name]} {
    dict set synth_master [string map {\\ {}} $name] $master
  }
}
close $channel
if {[dict size $synth_master] == 0} {
  error "no cells read from $synth_netlist"
}

set classes {
  clock_tree clock_gate register logic rebuilt_logic eco_logic tie repair_buffer port_buffer
  hold_flop_to_flop hold_scan_input hold_macro_input hold_input_port hold_output_port macro physical
}
foreach class $classes {
  dict set totals $class {0 0.0 0.0 0.0 0 0 0 0 0}
}

# Per class: cells, internal, switching, leakage (W), SLVT, LVT, RVT, resized, new
set missing 0
set unknown 0
foreach inst [$block getInsts] {
  set class [cell_class $inst]
  if {$class ni $classes} {
    error "no class for [$inst getName]"
  }
  set name [plain_name $inst]
  set master [[$inst getMaster] getName]
  lassign [dict get $totals $class] cells internal switching leakage slvt lvt rvt resized new
  incr cells
  if {[dict exists $power $name]} {
    lassign [dict get $power $name] cell_internal cell_switching cell_leakage
    set internal [expr {$internal + $cell_internal}]
    set switching [expr {$switching + $cell_switching}]
    set leakage [expr {$leakage + $cell_leakage}]
  } elseif {$class ne "physical"} {
    incr missing
  }
  switch [flavor $master] {
    SLVT {incr slvt}
    LVT {incr lvt}
    RVT {incr rvt}
  }
  # Against synthesis, where the scan swap's flops count by their drive
  if {[dict exists $synth_master $name]} {
    set before [dict get $synth_master $name]
    regsub {^DFFHQN} $before SDFH before
    regsub {^DFFLQN} $before SDFL before
    regsub {_ASAP7_75t_\w+$} $before {} before_size
    regsub {_ASAP7_75t_\w+$} $master {} after_size
    if {$before_size ne $after_size} {
      incr resized
    }
  } elseif {$class ne "physical"} {
    incr new
  }
  dict set totals $class [list $cells $internal $switching $leakage $slvt $lvt $rvt $resized $new]
}
foreach name [dict keys $power] {
  if {[$block findInst $name] eq "NULL" && [$block findInst [string map {[ \\[ ] \\]} $name]] eq "NULL"} {
    incr unknown
  }
}

set out [open $report_file w]
puts $out "database $database"
puts $out "power table $power_table"
puts $out "cells without a power row: $missing; power rows without a cell: $unknown"
puts $out ""
puts $out [format "%-18s %7s %9s %9s %9s %9s %6s %6s %6s %7s %5s" \
  class cells "int mW" "sw mW" "leak mW" "total mW" SLVT LVT RVT resized new]
set sum {0 0.0 0.0 0.0 0 0 0 0 0}
foreach class $classes {
  set row [dict get $totals $class]
  lassign $row cells internal switching leakage slvt lvt rvt resized new
  puts $out [format "%-18s %7d %9.3f %9.3f %9.3f %9.3f %6d %6d %6d %7d %5d" $class $cells \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] \
    [expr {($internal + $switching + $leakage) * 1e3}] $slvt $lvt $rvt $resized $new]
  set next {}
  foreach total $sum value $row {
    lappend next [expr {$total + $value}]
  }
  set sum $next
}
lassign $sum cells internal switching leakage slvt lvt rvt resized new
puts $out [format "%-18s %7d %9.3f %9.3f %9.3f %9.3f %6d %6d %6d %7d %5d" total $cells \
  [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] \
  [expr {($internal + $switching + $leakage) * 1e3}] $slvt $lvt $rvt $resized $new]
close $out
puts [exec cat $report_file]
if {$missing > 0 || $unknown > 0} {
  error "the power table and the database differ: $missing cells without a row, $unknown rows without a cell"
}
