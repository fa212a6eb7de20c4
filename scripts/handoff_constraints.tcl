# Constraints of one mode from the hand-off, read onto the routed netlist against the project's own

source [file join [file dirname [file normalize [info script]]] handoff_common.tcl]

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_VIEWS)
set handoff_sdc [view_file HANDOFF_MODE_SDC $views/${design_name}_$mode.sdc]
set project_sdc constraints/$mode.sdc
set title "$mode constraints at $corner"

# Clocks, worst slacks and the warnings of check_setup under one file.
# The project's file counts the port budgets from the registers' mean
# clock arrival, which the hand-off file holds as reference pins.
proc figures_under {sdc_file} {
  global views design_name corner
  if {![link_netlist $views/$design_name.v]} {
    return {}
  }
  read_spef $views/${design_name}_$corner.spef
  set ::clock_tree_built 1
  if {[catch {read_sdc $sdc_file} message]} {
    result read 0 "$sdc_file: $message"
    return {}
  }
  set clocks [lsort [lmap clock [all_clocks] {format "%s %g" [get_name $clock] [get_property $clock period]}]]
  with_output_to_variable warnings {check_setup -verbose}
  set counts {}
  foreach {pattern label} {
    {(\d+) input ports missing set_input_delay} "inputs without delay"
    {(\d+) output ports missing set_output_delay} "outputs without delay"
    {(\d+) unconstrained endpoints} "unconstrained endpoints"
    {(\d+) unclocked register/latch pins} "unclocked registers"
  } {
    if {[regexp $pattern $warnings -> count]} {
      lappend counts "$count $label"
    }
  }
  set other [regexp -all -line {^Warning} $warnings]
  if {$other > [llength $counts]} {
    lappend counts "[expr {$other - [llength $counts]}] other warnings"
  }
  set setup [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  set hold [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  return [list $clocks $setup $hold $counts]
}

read_corner_libraries $corner
set handoff [figures_under $handoff_sdc]
set project [figures_under $project_sdc]
if {[llength $handoff] == 0 || [llength $project] == 0} {
  finish $title
}

lassign $handoff clocks setup hold counts
set summary [format "clocks %s; worst setup slack %s ps, hold %s ps; check_setup: %s" \
  [join $clocks {, }] $setup $hold [expr {[llength $counts] ? [join $counts {, }] : "nothing"}]]
result read 1 "[file tail $handoff_sdc] at $corner: $summary"

# The hand-off file names the register nearest the mean clock arrival at
# the corner it was written at, and the project's file, loaded last, picks
# its own at this corner. A port path starts or ends at the late or the
# early arrival of one of them, so the slacks may differ by as much as
# either arrival differs between the two pins, but by no more.
proc reference_pin {options} {
  set index [lsearch -exact $options -reference_pin]
  if {$index < 0} {
    return {}
  }
  return [lindex $options [expr {$index + 1}]]
}

proc reference_offsets {sdc_file} {
  set channel [open $sdc_file]
  set text [read $channel]
  close $channel
  set offsets {}
  foreach {- clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\] [^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    if {[dict exists $offsets $clock]} {
      continue
    }
    set reference [get_pins $pin]
    set own [reference_pin [at_mean_arrival $clock]]
    if {$own eq {}} {
      result reference 0 "the project's constraints give $clock no reference pin at this corner"
      continue
    }
    set late [expr {abs([get_property $reference arrival_max_rise] - [get_property $own arrival_max_rise])}]
    set early [expr {abs([get_property $reference arrival_min_rise] - [get_property $own arrival_min_rise])}]
    dict set offsets $clock [expr {max($late, $early)}]
  }
  return $offsets
}

lassign $project project_clocks project_setup project_hold project_counts
set offsets [reference_offsets $handoff_sdc]
set allowed 0.01
dict for {clock offset} $offsets {
  set allowed [expr {max($allowed, $offset + 0.01)}]
}
set setup_difference [expr {abs($setup - $project_setup)}]
set hold_difference [expr {abs($hold - $project_hold)}]
set same [expr {$clocks eq $project_clocks && $counts eq $project_counts
  && $setup_difference <= $allowed && $hold_difference <= $allowed}]
result project $same [format "under %s: worst setup slack %s ps, hold %s ps%s; %s" $project_sdc $project_setup $project_hold \
  [expr {$clocks eq $project_clocks && $counts eq $project_counts ? ", the same clocks and warnings" : ", clocks [join $project_clocks {, }], check_setup: [join $project_counts {, }]"}] \
  [format "differences %.2f and %.2f ps, reference pins %s ps apart here" $setup_difference $hold_difference \
    [join [lmap {clock offset} $offsets {format "%s %.2f" $clock $offset}] {, }]]]

finish $title
