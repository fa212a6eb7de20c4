# Boundary timing at one corner, of the routed netlist with its parasitics or of the timing view in a wrapper

source [file join [file dirname [file normalize [info script]]] handoff_common.tcl]

set corner $::env(HANDOFF_CORNER)
set side $::env(HANDOFF_SIDE)
set views $::env(HANDOFF_VIEWS)
set figures_file $::env(HANDOFF_FIGURES)
set work_dir [file dirname $figures_file]
file mkdir $work_dir
set title "$side timing at $corner"

# Ports of the hand-off netlist as {direction range name}
proc netlist_ports {netlist} {
  set ports {}
  set channel [open $netlist]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+);} $line -> direction range name]} {
      lappend ports [list $direction $range $name]
    } elseif {[llength $ports] > 0 && ![regexp {^\s*(wire\M|$)} $line]} {
      break
    }
  }
  close $channel
  return $ports
}

if {$side eq "flat"} {
  read_corner_libraries $corner
  if {![link_netlist $views/$design_name.v]} {
    finish $title
  }

  # Parasitics. Outputs that drive nothing (carries of adders, spare read
  # bits of the macros) have no wire and so no parasitics, which is correct.
  # The capture also swallows an error of read_spef, which then shows as
  # drivers without parasitics.
  set spef_file [view_file HANDOFF_SPEF $views/${design_name}_$corner.spef]
  with_output_to_variable read_text [list read_spef $spef_file]
  set read_warnings [regexp -all -line {WARNING|ERROR|Error} $read_text]
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    result spef 0 "report_parasitic_annotation gave no counts"
    finish $title
  }
  set unloaded 0
  set missing {}
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      lappend missing "$name (not found)"
      continue
    }
    # A pin with no net at all comes back as NULL here
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL} || ([llength [get_pins -quiet -of_objects $net]] == 1 && [get_ports -quiet -of_objects $net] eq "")} {
      incr unloaded
    } else {
      lappend missing $name
    }
  }
  set listed [expr {$unloaded + [llength $missing]}]
  result spef [expr {$read_warnings == 0 && $partial == 0 && [llength $missing] == 0 && $listed == $unannotated}] \
    [format "%s onto %d nets: %d drivers without parasitics, %d of them driving nothing; %d partly annotated; %d warnings%s" \
      [file tail $spef_file] [llength [get_nets *]] $unannotated $unloaded $partial $read_warnings \
      [expr {[llength $missing] ? "; on a net: [join [lrange $missing 0 9] {, }]" : ""}]]
} else {
  set lib_file [view_file HANDOFF_LIB $views/${design_name}_$corner.lib]
  read_liberty $lib_file
  set cell [get_lib_cells -quiet */$design_name]
  if {[llength $cell] != 1} {
    result view 0 "$lib_file holds [llength $cell] cells named $design_name"
    finish $title
  }

  # A wrapper with the block's ports, as the chip would instantiate it
  set ports [netlist_ports $views/$design_name.v]
  set names [lmap port $ports {lindex $port 2}]
  set wrapper $work_dir/handoff_top_$corner.v
  set channel [open $wrapper w]
  puts $channel "module handoff_top ([join $names {, }]);"
  foreach port $ports {
    lassign $port direction range name
    puts $channel "  $direction $range $name;"
  }
  puts $channel "  $design_name block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  if {![link_design -no_black_boxes handoff_top]} {
    result view 0 "the wrapper of $design_name does not link against $lib_file"
    finish $title
  }

  set netlist_bits [lsort [lmap port [get_ports *] {get_full_name $port}]]
  set view_bits [lsort [lmap pin [get_pins block/*] {string range [get_full_name $pin] 6 end}]]
  result view [expr {$netlist_bits eq $view_bits}] \
    "[file tail $lib_file]: [llength $view_bits] pins of $design_name against [llength $netlist_bits] port bits of the netlist"
}

# The views were written from these constraints, with the budgets counted
# from the mean clock arrival at the registers. In the wrapper there are no
# registers, so the budgets count from the clock port.
set ::clock_tree_built 1
read_sdc [view_file HANDOFF_SDC $views/func_views.sdc]

# Port groups: inputs get setup and hold at the port, outputs the late and
# early clock to output. Figures count from the clock edge at the clock port.
set groups {
  stream_in     input  {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid s_axis_queue[*] s_axis_seq[*] s_axis_replay}
  stream_ready  input  {m_axis_tready}
  ring_in       input  {ring_in_valid ring_in_data[*]}
  stream_out    output {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid m_axis_queue[*] m_axis_seq[*] m_axis_error}
  stream_accept output {s_axis_tready}
  ring_out      output {ring_out_valid ring_out_data[*]}
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

set channel [open $figures_file.tmp w]
set unconstrained {}
foreach {group direction patterns} $groups {
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    set clocks [get_property $port clock_domains]
    if {$direction eq "input"} {
      set values [list [get_property $port arrival_max] [get_property $port slack_max] \
        [get_property $port arrival_min] [get_property $port slack_min]]
    } else {
      set values [list [get_property $port arrival_max] [get_property $port arrival_min]]
    }
    set complete [expr {[llength $clocks] == 1}]
    foreach value $values {
      set complete [expr {$complete && [finite $value]}]
    }
    if {!$complete} {
      lappend unconstrained $name
      continue
    }
    if {$direction eq "input"} {
      lassign $values late_start setup_slack early_start hold_slack
      set period [get_property $clocks period]
      puts $channel [format "%s\t%s\tsetup\t%.2f" $group $name [expr {$period - $late_start - $setup_slack}]]
      puts $channel [format "%s\t%s\thold\t%.2f" $group $name [expr {$early_start - $hold_slack}]]
    } else {
      lassign $values late early
      puts $channel [format "%s\t%s\tlate\t%.2f" $group $name $late]
      puts $channel [format "%s\t%s\tearly\t%.2f" $group $name $early]
    }
  }
}
close $channel
file rename -force $figures_file.tmp $figures_file
result ports [expr {[llength $unconstrained] == 0}] \
  [expr {[llength $unconstrained] ? "[llength $unconstrained] ports without one clock and finite figures: [join [lrange $unconstrained 0 9] {, }]" : "figures of every stream and ring port in [file tail $figures_file]"}]

finish $title
