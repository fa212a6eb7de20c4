# Scan chains ordered by the leaves of the built clock tree

# The chains stitched after global placement follow location alone, so
# neighbours in a chain often hang on different leaves, and the shift path
# from one flop's QN to the next one's SI then misses hold by up to 30 ps
# at FF. Here each chain takes whole leaves in turn, so that neighbours
# share a leaf and its arrival. The chains keep their domains, their
# ports and equal lengths.

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/queries.tcl
load_stage cts

set block [ord::get_db_block]

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [dbu_to_um $x] [dbu_to_um $y]]
}

# Flops of one leaf in a walk from the flop nearest to where the chain stands
proc leaf_walk {flops x y} {
  set order {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance ""
    for {set i 0} {$i < [llength $flops]} {incr i} {
      lassign [location [lindex $flops $i]] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    set inst [lindex $flops $best]
    lappend order $inst
    lassign [location $inst] x y
    set flops [lreplace $flops $best $best]
  }
  return $order
}

# Leaves as {net centre_x centre_y flops}
proc leaves_of {flops} {
  set members [dict create]
  foreach inst $flops {
    dict lappend members [[$inst findITerm CLK] getNet] $inst
  }
  set leaves {}
  dict for {net insts} $members {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
      lassign [location $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $insts]
    lappend leaves [list $net [expr {$sum_x / $count}] [expr {$sum_y / $count}] $insts]
  }
  return $leaves
}

# Chains of one domain. Leaves are dealt west to east into strips of equal
# flop count, the last leaf of a strip split where the count ends. A strip
# runs down its west half and up its east half, as the placement's chains
# did, so that it starts and ends at the north edge where its ports are.
proc leaf_chains {flops chain_count} {
  set leaves [lsort -real -index 1 [leaves_of $flops]]
  set total [llength $flops]
  set strips {}
  set strip {}
  set taken 0
  set index 0
  foreach leaf $leaves {
    lassign $leaf net x y insts
    set insts [lsort -command {apply {{a b} {
      expr {[lindex [location $a] 0] < [lindex [location $b] 0] ? -1 : 1}
    }}} $insts]
    while {[llength $insts] > 0} {
      set room [expr {($index + 1) * $total / $chain_count - $taken}]
      set part [lrange $insts 0 [expr {$room - 1}]]
      set insts [lrange $insts $room end]
      lappend strip [list $net $x $y $part]
      incr taken [llength $part]
      if {$taken == ($index + 1) * $total / $chain_count} {
        lappend strips $strip
        set strip {}
        incr index
      }
    }
  }
  if {[llength $strip] > 0} {
    error "leaf chains: [llength $strip] leaves left after $chain_count strips"
  }

  set chains {}
  foreach strip $strips {
    set by_x [lsort -real -index 1 $strip]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -real -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -real -increasing -index 2 [lrange $by_x $half end]]
    set chain {}
    set x [lindex [lindex $west 0] 1]
    set y 1e9
    foreach leaf [concat $west $east] {
      foreach inst [leaf_walk [lindex $leaf 3] $x $y] {
        lappend chain $inst
      }
      lassign [location [lindex $chain end]] x y
    }
    lappend chains $chain
  }
  return $chains
}

# Net that feeds a chain's first SI: behind scan_in and its port buffer
proc chain_input_net {index} {
  global block
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          return [$output getNet]
        }
      }
    }
  }
  return $net
}

# Pin that takes a chain's last QN: the port buffer of scan_out, or the port
proc chain_output_pin {index} {
  global block
  set bterm [$block findBTerm "scan_out\[$index\]"]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal]} {
          return $input
        }
      }
    }
  }
  return $bterm
}

# Scan flops by domain
set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    error "scan flop [$inst getName] is clocked by $root"
  }
  dict lappend domains $root $inst
}

set chains [leaf_chains [dict get $domains clk] $clk_chain_count]
lappend chains {*}[leaf_chains [dict get $domains ring_clk] $ring_chain_count]
set chains [attach_second_stages $chains]

# Restitch from scan_in through SI and QN to scan_out
set index 0
set shared 0
set links 0
foreach chain $chains {
  set previous [chain_input_net $index]
  set previous_leaf ""
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous_leaf ne ""} {
      incr links
      if {$leaf eq $previous_leaf} {
        incr shared
      }
    }
    set previous_leaf $leaf
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }
  set output [chain_output_pin $index]
  $output disconnect
  $output connect $previous
  set last [lindex $chain end]
  puts [format "chain %2d: %5d flops on %s, from %s to %s" $index [llength $chain] \
    [clock_root [[lindex $chain 0] findITerm CLK]] [[lindex $chain 0] getName] [$last getName]]
  if {[string match *first_stage* [$last getName]]} {
    error "chain $index ends on a synchronizer first stage"
  }
  incr index
}
puts [format "neighbours on one leaf: %d of %d links (%.1f%%)" $shared $links [expr {100.0 * $shared / $links}]]

save_stage scan_order
