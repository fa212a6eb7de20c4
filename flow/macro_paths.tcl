# Setup slack of each macro's read path and input paths on the routed block

set timing_corners {slow SS fast FF}
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/timing.tcl
source $flow_dir/cell_classes.tcl
load_stage final
read_spef $build_dir/final.spef
read_constraints_on_tree
set report_dir $build_dir/reports
file mkdir $report_dir

# Worst slack of the paths that start at a macro's read data, and of those
# that end at its address, data and enable pins, at the slow corner
proc worst_slack {paths} {
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

# Hold cells in the chains in front of a macro's inputs
proc macro_hold_cells {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    while {1} {
      set driver ""
      foreach source [$net getITerms] {
        if {[$source isOutputSignal] && [is_hold_cell [$source getInst]]} {
          set driver [$source getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      incr count
      set net [[$driver findITerm A] getNet]
    }
  }
  return $count
}

set report [open $report_dir/macro_paths.rpt w]
puts $report [format "%-46s %-16s %10s %10s %10s %s" macro master read_ps input_ps hold_cells read_end]
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_macro $inst]} {
    continue
  }
  set name [$inst getName]
  set read_paths [find_timing_paths -from [get_pins $name/rd_out*] -path_delay max -scene slow -group_path_count 1]
  set input_pins [get_pins -quiet [lmap pin {addr_in* wd_in* we_in ce_in} {list $name/$pin}]]
  set input_paths [find_timing_paths -to $input_pins -path_delay max -scene slow -group_path_count 1]
  set read_end none
  if {[llength $read_paths] > 0} {
    set read_end [get_full_name [get_property [lindex $read_paths 0] endpoint]]
  }
  puts $report [format "%-46s %-16s %10s %10s %10d %s" [string map {\\ ""} $name] [[$inst getMaster] getName] \
    [worst_slack $read_paths] [worst_slack $input_paths] [macro_hold_cells $inst] $read_end]
}
close $report
puts [exec cat $report_dir/macro_paths.rpt]
