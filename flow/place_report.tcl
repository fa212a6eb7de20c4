# Timing and congestion of the placed design

source [file join [file dirname [file normalize [info script]]] setup.tcl]
load_stage detail_place

set report_dir $build_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

# Placement estimate
estimate_parasitics -placement
puts "placement estimate"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $report_dir/place_paths.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $report_dir/place_worst.rpt
report_checks -path_delay min -group_path_count 5 -format end -digits 1 > $report_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
report_design_area

# Setup slack by capturing clock
foreach clock {clk ring_clk} {
  set worst ""
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
    incr failing
  }
  foreach path [find_timing_paths -path_delay max -to [get_clocks $clock]] {
    set worst [get_property $path slack]
  }
  puts [format "%-8s setup WNS %.1f ps, TNS %.1f ps over %d endpoints" $clock $worst $total $failing]
}

# Constraints that match nothing: the SDC once more, with its messages kept
sta::redirect_string_begin
read_sdc $sdc_file
set sdc_messages [sta::redirect_string_end]
unset_case_analysis [get_ports scan_en]
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\] .*(not found|does nothing)} $sdc_messages]

# Functional mode as sign-off sees it, with scan_en held low. The reset
# synchronizers' first stages take the asynchronous reset ports, which have
# no input delay, so they are the only endpoints allowed without one.
set_case_analysis 0 [get_ports scan_en]
check_setup -verbose > $report_dir/place_check_setup.rpt
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_messages [sta::redirect_string_end]
unset_case_analysis [get_ports scan_en]
set unconstrained {}
foreach line [split $setup_messages "\n"] {
  set endpoint [string trim $line]
  if {[string match "* *" $endpoint] || $endpoint eq ""} {
    continue
  }
  if {![regexp {^u_reset_(main|ring)\.u_sync\.first_stage[^/]*/D$} $endpoint]} {
    lappend unconstrained $endpoint
  }
}
puts "constraints: $unmatched that match nothing, [llength $unconstrained] unconstrained endpoints"
if {$unmatched > 0 || [llength $unconstrained] > 0} {
  puts $sdc_messages
  puts [join [lrange $unconstrained 0 19] "\n"]
  error "the constraints match nothing in $unmatched places or leave [llength $unconstrained] endpoints unconstrained"
}

# The scan_en tree
set net [[$block findBTerm scan_en] getNet]
set buffers 0
set widest 0
set pending [list $net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "" && [string match BUF* [[$inst getMaster] getName]]} {
      incr buffers
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
  set widest [expr {max($widest, $loads)}]
}
puts "scan_en tree: $buffers buffers, at most $widest loads on one net"

# One global route for the overflow
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment
global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "global route estimate"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
