# Clock trees of clk and ring_clk

set timing_corners {slow SS fast FF}
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/timing.tcl
load_stage detail_place
set block [ord::get_db_block]
set_clock_wires

# A buffer at every port that switches, as sign-off asks. An input port's
# minimum delay of 0 counts from the mean arrival, so at FF its register
# misses hold by up to 28 ps once the derates and uncertainty are counted.
# The input buffers are therefore delay cells, which give most of that
# where a plain buffer would need a hold cell behind it.
unset_dont_use [get_lib_cells */$input_port_buffer]
buffer_ports -inputs -buffer_cell $input_port_buffer
set_dont_use [get_lib_cells */$input_port_buffer]
buffer_ports -outputs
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

# Macros that miss hold at FF on their inputs are clocked early where
# their input setup allows. Each macro has a leaf buffer of its own, and
# taking the macro's clock pin to that buffer's input moves its clock about
# 30 ps earlier at SS, which the read path (about 500 ps of slack) easily
# gives. The bypassed buffer then drives nothing and is removed.
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[is_macro $inst] ? $inst : ""}}] {}]
foreach inst $macros {
  set name [$inst getName]
  set clock_iterm [$inst findITerm $macro_clock_pin]
  set leaf_net [$clock_iterm getNet]
  set loads 0
  foreach iterm [$leaf_net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads != 1} {
    puts "macro $name shares its leaf net, so it stays on it"
    continue
  }
  set leaf_buffer ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  set data_pins [lsearch -all -inline -not [get_pins $name/*] [get_pins $name/$macro_clock_pin]]
  set hold [worst_slack [find_timing_paths -path_delay min -scene fast -to $data_pins]]
  set setup [worst_slack [find_timing_paths -path_delay max -scene slow -to $data_pins]]
  set gain [expr {[get_property [get_pins $name/$macro_clock_pin] arrival_max_rise]
    - [get_property [get_pins [$leaf_buffer getName]/A] arrival_max_rise]}]
  set verdict "stays on its leaf"
  if {$hold < 0 && $setup - $gain >= $macro_early_setup_margin} {
    set parent_net [[$leaf_buffer findITerm A] getNet]
    $clock_iterm disconnect
    $clock_iterm connect $parent_net
    odb::dbInst_destroy $leaf_buffer
    odb::dbNet_destroy $leaf_net
    set verdict "clocked early"
  }
  puts [format "macro %s: hold %.1f ps at FF, setup %.1f ps at SS, bypass gains %.1f ps: %s" \
    $name $hold $setup $gain $verdict]
}
estimate_parasitics -placement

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
