# Floorplan and scan targets of the placed design

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
source $flow_dir/queries.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $threshold_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
read_def $::env(FLOW_CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set failures {}

proc result {name passed detail} {
  global failures
  if {$passed} {
    puts [format "PASS  %-14s %s" $name $detail]
  } else {
    puts [format "FAIL  %-14s %s" $name $detail]
    lappend failures $name
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Area of the union of boxes {lx ly ux uy}, by cutting the plane at
# every box edge
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box lx ly ux uy
    lappend xs $lx $ux
    lappend ys $ly $uy
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y0 [lindex $ys $j]
      set y1 [lindex $ys [expr {$j + 1}]]
      foreach box $boxes {
        lassign $box lx ly ux uy
        if {$x0 >= $lx && $x1 <= $ux && $y0 >= $ly && $y1 <= $uy} {
          set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
          break
        }
      }
    }
  }
  return $area
}

set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_box core_lx core_ly core_ux core_uy
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]

# Macros and their halos, clipped to the core
set macros {}
set keepouts {}
set macro_area 0.0
set cell_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set outline [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    set cell_area [expr {$cell_area + ([lindex $outline 2] - [lindex $outline 0]) * ([lindex $outline 3] - [lindex $outline 1])}]
    lappend cells [list $inst $outline]
    continue
  }
  lappend macros $inst
  set macro_area [expr {$macro_area + ([lindex $outline 2] - [lindex $outline 0]) * ([lindex $outline 3] - [lindex $outline 1])}]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    set margins {0 0 0 0}
  } else {
    set margins [list [um [$halo xMin]] [um [$halo yMin]] [um [$halo xMax]] [um [$halo yMax]]]
  }
  lassign $outline lx ly ux uy
  lassign $margins left bottom right top
  set keepout [list [expr {max($lx - $left, $core_lx)}] [expr {max($ly - $bottom, $core_ly)}] \
    [expr {min($ux + $right, $core_ux)}] [expr {min($uy + $top, $core_uy)}]]
  dict set keepouts $inst [list $margins $keepout]
}

# Utilization: cells and taps over the core left after macros and halos
set blocked_area [union_area [lmap {inst entry} $keepouts {lindex $entry 1}]]
set utilization [expr {$cell_area / ($core_area - $blocked_area)}]
lassign $utilization_band low high
result utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% (band %.0f%% to %.0f%%): cells and taps %.1f um2 over core %.1f um2 less macros and halos %.1f um2; macros are %.1f%% of the core" \
    [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}] $cell_area $core_area $blocked_area [expr {100 * $macro_area / $core_area}]]

# Keep-outs: a halo on every side of each macro, and no cell inside one
set short {}
dict for {inst entry} $keepouts {
  foreach margin [lindex $entry 0] {
    if {$margin < $macro_halo - 1e-6} {
      lappend short [$inst getName]
      break
    }
  }
}
set intruders 0
foreach entry $cells {
  lassign [lindex $entry 1] lx ly ux uy
  dict for {inst keepout} $keepouts {
    lassign [lindex $keepout 1] klx kly kux kuy
    if {$lx < $kux - 1e-6 && $ux > $klx + 1e-6 && $ly < $kuy - 1e-6 && $uy > $kly + 1e-6} {
      incr intruders
      break
    }
  }
}
result keepouts [expr {[llength $macros] > 0 && [llength $short] == 0 && $intruders == 0}] \
  [format "%d macros, halos of at least %.2f um on all sides (short: %s), %d cells inside a halo" \
    [llength $macros] $macro_halo [expr {[llength $short] ? [join $short] : "none"}] $intruders]

# Macros: bank and role by name, then row, order and orientation
set planned [macro_slot_table]
set problems {}
if {[catch {set roles [find_context_macros $block]} message]} {
  lappend problems $message
  set roles {}
}
set rows [dict create north {} south {}]
dict for {name key} $roles {
  set inst [$block findInst $name]
  lassign [dict get $planned $key] row index orientation
  set box [$inst getBBox]
  if {$row eq "north"} {
    set in_row [expr {abs([um [$box yMax]] - $core_uy) < 0.1}]
  } else {
    set in_row [expr {abs([um [$box yMin]] - $core_ly) < 0.1}]
  }
  if {!$in_row} {
    lappend problems "$name not along the $row edge"
  }
  set actual [dict get {R0 R0 MY MY R180 R180 MX MX R90 R90 R270 R270 MXR90 MXR90 MYR90 MYR90} [$inst getOrient]]
  if {$actual ne $orientation} {
    lappend problems "$name is $actual, planned $orientation"
  }
  dict lappend rows $row [list [um [$box xMin]] $index $name]
}
dict for {row members} $rows {
  set position 0
  foreach member [lsort -real -index 0 $members] {
    lassign $member x index name
    if {$index != $position} {
      lappend problems "$name is macro $position of the $row row from the west, planned $index"
    }
    incr position
  }
}
result macros [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems "; "] : "12 macros in their planned rows, order and orientations"}]

# Pins: edge and layer set of each port, supply pins on M9 only
set die [$block getDieArea]
set problems {}
set counts [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          lappend problems "$name has a supply pin on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set edge ""
  dict for {side patterns} $pin_ports {
    foreach pattern $patterns {
      if {$edge eq "" && [string match $pattern $name]} {
        set edge $side
      }
    }
  }
  if {$edge eq ""} {
    lappend problems "$name belongs to no edge"
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend problems "$name has no pin"
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set touches [dict create \
        west  [expr {[$box xMin] == [$die xMin]}] \
        east  [expr {[$box xMax] == [$die xMax]}] \
        south [expr {[$box yMin] == [$die yMin]}] \
        north [expr {[$box yMax] == [$die yMax]}]]
      if {![dict get $touches $edge]} {
        lappend problems "$name is not on the $edge edge"
      }
      if {$layer ni [dict get $pin_layers $edge]} {
        lappend problems "$name is on $layer"
      }
    }
  }
  dict incr counts $edge
}
result pins [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? "[llength $problems] faults: [join [lrange $problems 0 9] {; }]" : "on their edges and layers: $counts"}]

# Routing layers: signal wires and pins no higher than M7
set top_signal [[$tech findLayer M7] getRoutingLevel]
set problems {}
if {[[$tech findLayer $max_routing_layer] getRoutingLevel] > $top_signal} {
  lappend problems "settings route signals up to $max_routing_layer"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getGeometries] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] > $top_signal} {
        lappend problems "[$net getName] is routed on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}
result layers [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "signals on $min_routing_layer to $max_routing_layer"}]

# Scan chains, traced from each scan_in through SI and QN to a scan_out
proc is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  set name [[$inst getMaster] getName]
  return [expr {$inputs == 1 && $outputs == 1 && ![string match SDF* $name] && ![string match DFF* $name]}]
}

# Next stops of a chain behind a net: SI pins and scan_out ports, found
# through buffers and inverters
proc chain_successors {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      }
    } elseif {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[chain_successors [$output getNet]]
        }
      }
    }
  }
  return $found
}

set problems {}
set on_chain [dict create]
set domains_seen {}
set chain_count 0
for {set index 0} {$index < $clk_chain_count + $ring_chain_count} {incr index} {
  set expected [expr {$index < $clk_chain_count ? "clk" : "ring_clk"}]
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend problems "scan_in\[$index\] drives nothing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  set domains {}
  while 1 {
    set next [chain_successors $net]
    if {[llength $next] != 1} {
      lappend problems "chain $index forks or stops after $length flops ([llength $next] successors)"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$index\]"} {
        lappend problems "chain $index ends on $object"
      }
      break
    }
    if {[dict exists $on_chain $object]} {
      lappend problems "[$object getName] is on two chains or a loop"
      break
    }
    dict set on_chain $object $index
    if {[catch {clock_root [$object findITerm CLK]} root]} {
      set root unknown
    }
    if {$root ni $domains} {
      lappend domains $root
    }
    if {[string match *first_stage* $last] && [string map {first_stage second_stage} $last] ne [$object getName]} {
      lappend problems "synchronizer stage $last is followed by [$object getName]"
    }
    set last [$object getName]
    incr length
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend problems "chain $index stops at $last"
      break
    }
  }
  if {[string match *first_stage* $last]} {
    lappend problems "chain $index ends on the synchronizer stage $last"
  }
  if {$domains ne [list $expected]} {
    lappend problems "chain $index runs on {$domains}, planned $expected"
  }
  lappend domains_seen "$index:[join $domains ,]:$length"
  incr chain_count
}
set unchained 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name] && ![dict exists $on_chain $inst]} {
    incr unchained
  } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
    lappend problems "[$inst getName] is a register without scan"
  }
}
if {$unchained > 0} {
  lappend problems "$unchained scan flops on no chain"
}
result scan [expr {[llength $problems] == 0 && $chain_count == 16}] \
  [expr {[llength $problems] ? "[llength $problems] faults: [join [lrange $problems 0 9] {; }]" : "16 chains (chain:clock:flops) [join $domains_seen { }]"}]

if {[llength $failures] == 0} {
  puts "floorplan check: PASS"
  exit 0
}
puts "floorplan check: FAIL ([join $failures {, }])"
exit 1
