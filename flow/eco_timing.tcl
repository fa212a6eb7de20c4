# Slack of the ECO's endpoints in one mode, on extracted wires

set timing_corners {slow SS fast FF}
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/timing.tcl
source $flow_dir/eco_procs.tcl
set stage $::env(ECO_TIMING_STAGE)
set mode $::env(ECO_MODE)
load_stage_extracted $stage $mode

# One line an endpoint: setup and hold at each corner, in ps
set endpoints [read_endpoints $build_dir/eco_endpoints.txt]
set columns {}
foreach {corner side} {slow max fast min slow min fast max} {
  lappend columns [endpoint_slacks $endpoints $corner $side]
}
set channel [open $report_dir/${stage}_$mode.slack w]
puts $channel "# endpoint setup_slow hold_fast hold_slow setup_fast"
set worst {{} {} {} {}}
set misses 0
foreach pin $endpoints {
  set line [list $pin]
  set index 0
  foreach column $columns {
    if {[dict exists $column $pin]} {
      set slack [format %.1f [dict get $column $pin]]
      if {[lindex $worst $index] eq "" || $slack < [lindex $worst $index]} {
        lset worst $index $slack
      }
      if {$slack < 0} {
        incr misses
      }
    } else {
      set slack -
    }
    lappend line $slack
    incr index
  }
  puts $channel [join $line " "]
}
close $channel

lassign $worst setup_slow hold_fast hold_slow setup_fast
set line [format "%s %s: %d ECO endpoints, worst setup %s ps at slow and %s at fast, worst hold %s ps at fast and %s at slow, %d misses" \
  $stage $mode [llength $endpoints] $setup_slow $setup_fast $hold_fast $hold_slow $misses]
puts $line
set channel [open $report_dir/${stage}_$mode.summary w]
puts $channel $line
close $channel

report_figures ${stage}_$mode
