# Clock trees of clk and ring_clk

set timing_corners {slow SS fast FF}
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/timing.tcl
load_stage detail_place
set block [ord::get_db_block]
set_clock_wires

# A buffer at every port that switches, as sign-off asks. Later repairs
# keep them, and on inputs they give part of the hold that ports need.
buffer_ports
detailed_placement

# The macros stay on clk while the tree is built. This tree builder takes
# them as sinks of the register tree and balances them with the registers,
# which the macro check below holds it to.
set_max_transition -clock_path $clock_max_slew [all_clocks]
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer

estimate_parasitics -placement
read_constraints_on_tree
report_cts
report_clock_skew -digits 1
report_clock_latency -digits 1

# Registers on port paths, which sign-off holds to the mean arrival
set strays 0
foreach clock {clk ring_clk} {
  lassign [port_register_offset $clock] worst register
  puts [format "port registers of %s: furthest %.1f ps from the mean (%s)" $clock $worst $register]
  if {$worst > $port_register_window} {
    incr strays
  }
}
if {$strays > 0} {
  error "port registers lie over $port_register_window ps from their clock's mean arrival"
}

# Macro clocks against the mean arrival at the registers of clk. A macro
# clocked later than the window needs far more hold buffers on its 75
# inputs, one clocked much earlier shortens its setup.
set mean [mean_register_arrival clk]
foreach inst [$block getInsts] {
  if {![is_macro $inst]} {
    continue
  }
  set pin [get_pins [$inst getName]/$macro_clock_pin]
  set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
  puts [format "macro %s clocked %+.1f ps from the mean" [$inst getName] $offset]
  if {$offset > [lindex $macro_clock_window 1] || $offset < [lindex $macro_clock_window 0]} {
    incr strays
  }
}
if {$strays > 0} {
  error "$strays macros are clocked outside $macro_clock_window ps of the registers"
}

report_figures cts

save_stage cts
