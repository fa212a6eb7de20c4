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

# Late macros
# The tree builder gathers macro clock pins that lie far from every
# register into branches of their own. On the two-lane outline one such
# branch runs 73 um along the north edge, and the leaf at its far end
# clocked bank 0's residue macro 39 ps after the registers. The registers
# near that macro are all behind clock gates, so a macro later than the
# window keeps its leaf buffer and moves the buffer's input to the nearest
# ungated net of the tree that puts the macro inside the window, through a
# new buffer beside it where the net alone would clock the macro too early.
proc ungated_net {net} {
  for {set level 0} {$level < 16} {incr level} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
      return 0
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc driver_distance {net x y} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found driver_x driver_y
      return [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    }
  }
  return -1
}

# A chain of new clock buffers at a leaf buffer's place, fed from a net of
# the tree: the nets from that one to the chain's end
proc feed_chain {net depth leaf_buffer} {
  global block feed_master feeds
  set chain [list $net]
  for {set index 0} {$index < $depth} {incr index} {
    set buffer [odb::dbInst_create $block $feed_master clkbuf_macro_feed_$feeds]
    $buffer setLocation {*}[$leaf_buffer getLocation]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block clknet_macro_feed_$feeds]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [lindex $chain end]
    [$buffer findITerm Y] connect $output
    lappend chain $output
    incr feeds
  }
  return $chain
}

set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [llength [$net getBTerms]] == 0} {
    lappend clock_nets $net
  }
}
set feed_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
set feeds 0
set added_feeds 0
set mean [mean_register_arrival clk]
foreach inst $macros {
  set name [$inst getName]
  set pin [get_pins $name/$macro_clock_pin]
  set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
  if {$offset <= [lindex $macro_clock_window 1]} {
    continue
  }
  set leaf_net [[$inst findITerm $macro_clock_pin] getNet]
  set leaf_buffer ""
  set loads 0
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$leaf_buffer eq "" || $loads != 1} {
    puts [format "macro %s: %+.1f ps from the mean, on a shared leaf" $name $offset]
    continue
  }
  set buffer_input [$leaf_buffer findITerm A]
  set branch_net [$buffer_input getNet]
  lassign [$buffer_input getAvgXY] found buffer_x buffer_y
  set ranked {}
  foreach net $clock_nets {
    if {$net eq $branch_net || $net eq $leaf_net} {
      continue
    }
    set distance [driver_distance $net $buffer_x $buffer_y]
    if {$distance >= 0 && [ungated_net $net]} {
      lappend ranked [list $distance $net]
    }
  }
  set data_pins [lsearch -all -inline -not [get_pins $name/*] $pin]
  set moved 0
  foreach entry [lrange [lsort -integer -index 0 $ranked] 0 5] {
    lassign $entry distance net
    foreach depth {0 1 2} {
      set chain [feed_chain $net $depth $leaf_buffer]
      $buffer_input disconnect
      $buffer_input connect [lindex $chain end]
      estimate_parasitics -placement
      set new_offset [expr {[get_property $pin arrival_max_rise] - $mean}]
      set setup [worst_slack [find_timing_paths -path_delay max -scene slow -to $data_pins]]
      if {$new_offset <= [lindex $macro_clock_window 1] && $new_offset >= [lindex $macro_clock_window 0]
          && $setup >= $macro_early_setup_margin} {
        puts [format "macro %s: %+.1f ps from the mean from %s, %+.1f ps from %s through %d new buffers (driver %.1f um from its leaf buffer), setup %.1f ps" \
          $name $offset [$branch_net getName] $new_offset [$net getName] $depth [dbu_to_um $distance] $setup]
        set moved 1
        incr added_feeds $depth
        break
      }
      $buffer_input disconnect
      $buffer_input connect $branch_net
      foreach feed_net [lrange $chain 1 end] {
        foreach iterm [$feed_net getITerms] {
          if {[$iterm isOutputSignal]} {
            odb::dbInst_destroy [$iterm getInst]
          }
        }
        odb::dbNet_destroy $feed_net
      }
    }
    if {$moved} {
      break
    }
  }
  if {!$moved} {
    puts [format "macro %s: %+.1f ps from the mean, no nearby net of the tree serves" $name $offset]
  }
}
if {$added_feeds > 0} {
  detailed_placement
  global_connect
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
