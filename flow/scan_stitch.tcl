# Scan stitching by location

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/queries.tcl
load_stage global_place

set block [ord::get_db_block]

# A strip of flops ordered down its west half and up its east half, so
# that the chain starts and ends at the north edge where its ports are
proc strip_order {flops} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -real -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -real -increasing -index 2 [lrange $by_x $half end]]
  set order {}
  foreach entry [concat $west $east] {
    lappend order [lindex $entry 0]
  }
  return $order
}

# Removes cells left without loads once a port has a new driver, such as
# the buffer and tie cell that held scan_out low
proc remove_unloaded_drivers {net} {
  global block
  foreach bterm [$net getBTerms] {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unloaded_drivers $input
    }
  }
  odb::dbNet_destroy $net
}

# Scan flops by clock domain, with their places
set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    error "scan flop [$inst getName] is clocked by $root"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $inst $x $y]
}

# Chains: clk flops split into strips of equal count from west to east
set chains {}
set clk_flops [lsort -real -index 1 [dict get $domains clk]]
set count [llength $clk_flops]
for {set chain 0} {$chain < $clk_chain_count} {incr chain} {
  set first [expr {$chain * $count / $clk_chain_count}]
  set last [expr {($chain + 1) * $count / $clk_chain_count - 1}]
  lappend chains [strip_order [lrange $clk_flops $first $last]]
}
lappend chains [strip_order [dict get $domains ring_clk]]

set chains [attach_second_stages $chains]

# Stitch from scan_in through SI and QN to scan_out
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tied [$scan_out getNet]
  $scan_out connect $previous
  if {$tied ne "NULL"} {
    remove_unloaded_drivers $tied
  }
  set last [lindex $chain end]
  puts [format "chain %2d: %5d flops on %s, from %s to %s" $index [llength $chain] \
    [clock_root [[lindex $chain 0] findITerm CLK]] [[lindex $chain 0] getName] [$last getName]]
  if {[string match *first_stage* [$last getName]]} {
    error "chain $index ends on a synchronizer first stage"
  }
  incr index
}

save_stage scan_stitch
