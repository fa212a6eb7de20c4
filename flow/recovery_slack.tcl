# Slack histograms of a routed database: setup at SS through each cell, hold at FF through each hold cell

set timing_corners {slow SS fast FF}
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/timing.tcl
source $flow_dir/cell_classes.tcl
set stage $::env(RECOVERY_SLACK_STAGE)
set report_file $build_dir/reports/${stage}_slack_histogram.rpt

load_stage $stage
set block [ord::get_db_block]
read_spef -corner slow $build_dir/$stage.spef
read_spef -corner fast $build_dir/$stage.spef
read_constraints_on_tree

proc bin_of {value edges} {
  set index 0
  foreach edge $edges {
    if {$value < $edge} {
      return $index
    }
    incr index
  }
  return $index
}

proc bin_labels {edges} {
  set labels [list "< [lindex $edges 0]"]
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    lappend labels "$low to $high"
  }
  lappend labels ">= [lindex $edges end]"
  return $labels
}

# Setup at SS: worst slack of the paths through each cell's output, by flavor
set setup_edges {0 10 20 30 50 75 100 150 200 300 500}
set setup_counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE" || [regexp {^(FILLER|TAPCELL|TIE)} $master]
      || [string match clkbuf* [$inst getName]] || [string match ICG* $master]} {
    continue
  }
  set worst ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [get_pins -quiet [$iterm getName /]]
      if {$pin ne ""} {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < 1e20 && ($worst eq "" || $slack < $worst)} {
          set worst $slack
        }
      }
    }
  }
  if {$worst eq ""} {
    set bin untimed
  } else {
    set bin [bin_of $worst $setup_edges]
  }
  regexp {_ASAP7_75t_(\w+)$} $master -> vt
  dict incr setup_counts "$vt $bin"
}

# Hold at FF through each hold cell, less the cell's own delay there
set hold_edges {0 5 10 15 20 30 40 60}
set hold_counts [dict create]
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} {
    continue
  }
  set output [get_pins [$inst getName]/Y]
  set input [get_pins [$inst getName]/A]
  set slack [get_property $output slack_min]
  if {![string is double -strict $slack] || $slack > 1e20} {
    dict incr hold_counts untimed
    continue
  }
  set delay [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
  dict incr hold_counts [bin_of [expr {$slack - $delay}] $hold_edges]
}

set out [open $report_file w]
puts $out "stage $stage, extracted wires, func constraints"
puts $out ""
puts $out "cells by the worst setup slack at SS through their output (ps), by flavor"
set labels [bin_labels $setup_edges]
puts $out [format "%-12s %7s %7s %7s" slack SLVT LVT RVT]
set bins [lsort -unique [lmap key [dict keys $setup_counts] {lindex $key 1}]]
set numbered [lsort -integer [lsearch -all -inline -not $bins untimed]]
if {"untimed" in $bins} {
  lappend numbered untimed
}
foreach bin $numbered {
  if {$bin eq "untimed"} {
    set label untimed
  } else {
    set label [lindex $labels $bin]
  }
  set row [format "%-12s" $label]
  foreach vt {SL L R} {
    set count 0
    if {[dict exists $setup_counts "$vt $bin"]} {
      set count [dict get $setup_counts "$vt $bin"]
    }
    append row [format " %7d" $count]
  }
  puts $out $row
}
puts $out ""
puts $out "hold cells by hold slack at FF through them less their own delay (ps)"
set labels [bin_labels $hold_edges]
foreach bin [lsort -integer [lsearch -all -inline -not [dict keys $hold_counts] untimed]] {
  puts $out [format "%-12s %7d" [lindex $labels $bin] [dict get $hold_counts $bin]]
}
if {[dict exists $hold_counts untimed]} {
  puts $out [format "%-12s %7d" "not timed" [dict get $hold_counts untimed]]
}
close $out
puts [exec cat $report_file]
