# Functional ECO on the routed block: new register cones, their placement and routing

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/queries.tcl
source $flow_dir/eco_procs.tcl
read_db $::env(ECO_START)
apply_design_settings
set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $build_dir/reports
file mkdir $report_dir

source $::env(ECO_EDITS)

# A register that the change removes would have to leave its scan chain,
# which this stage does not do.
if {[llength $eco_removed_registers] > 0} {
  error "the change removes registers: $eco_removed_registers"
}

# Edits from here on are followed by the global router.
start_incremental_route

proc find_register {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "register $name is not in the database"
  }
  return $inst
}

# Names in the database escape the brackets of a bus bit.
proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# New registers
# Each becomes the scan twin of its master, with QN as the synthesized flop
# has. Clock, scan enable and chain follow once it is placed.
set added_cells {}
set new_registers {}
foreach name $eco_added_registers {
  set entry [lsearch -inline -exact -index 0 $eco_registers $name]
  set master [$db findMaster [scan_twin_name [lindex $entry 1]]]
  if {$master eq "NULL"} {
    error "new register $name ([lindex $entry 1]) has no scan twin"
  }
  set inst [odb::dbInst_create $block $master [database_name $name]]
  set output [odb::dbNet_create $block "[database_name [lindex [split $name \$] 0]]_qn"]
  [$inst findITerm QN] connect $output
  lappend added_cells $inst
  lappend new_registers $inst
}

# Leaves: register outputs, macro pins, nets kept from the start and ports,
# the latter behind their input buffers
set leaf_nets [dict create]
foreach leaf $eco_leaves {
  lassign $leaf net_name kind owner pin
  switch $kind {
    register {
      set net [[[find_register $owner] findITerm $pin] getNet]
    }
    macro {
      set net [[[$block findInst $owner] findITerm $pin] getNet]
    }
    net {
      set net [$block findNet $owner]
    }
    port {
      set net [[$block findBTerm $owner] getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [$iterm getInst]
        }
      }
      if {[llength $loads] == 1 && [is_buffer [lindex $loads 0]]} {
        set net [output_net [lindex $loads 0]]
      }
    }
  }
  if {$net eq "NULL"} {
    error "leaf $net_name ($kind $owner $pin) has no net in the database"
  }
  dict set leaf_nets $net_name $net
}

proc eco_net {name} {
  global block leaf_nets
  if {[dict exists $leaf_nets $name]} {
    return [dict get $leaf_nets $name]
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Cone cells
foreach cell $eco_cells {
  lassign $cell name master_name pins
  if {[$block findInst $name] ne "NULL"} {
    error "cell $name is in the database already"
  }
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  foreach {pin net_name} $pins {
    eco_connect [$inst findITerm $pin] [eco_net $net_name]
  }
  lappend added_cells $inst
}

# Register inputs onto the new cones. The old cones are left without loads.
set old_inputs {}
set endpoints {}
foreach entry $eco_registers {
  lassign $entry name master input
  set inst [find_register $name]
  set pin [$inst findITerm D]
  if {[$pin getNet] ne "NULL"} {
    lappend old_inputs [$pin getNet]
    eco_disconnect $pin
  }
  eco_connect $pin [eco_net $input]
  lappend endpoints "[string map {\\ {}} $name]/D"
}

# Sweep of the old cones, buffers included
set removed_boxes {}
set removed_count 0
proc sweep {name} {
  global block removed_boxes removed_count
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [has_loads $net]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] || [is_macro $inst]} {
      return
    }
    lappend drivers $inst
  }
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
        return
      }
    }
  }
  foreach inst $drivers {
    set inputs {}
    foreach iterm [signal_pins $inst] {
      touch_net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    set box [$inst getBBox]
    lappend removed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr removed_count
    odb::dbInst_destroy $inst
    foreach input $inputs {
      sweep $input
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
foreach name [lsort -unique [lmap net $old_inputs {$net getName}]] {
  sweep $name
}
puts "cone cells: [llength $added_cells] added, $removed_count removed"

global_connect

# Region of the ring node that the ECO works in: the changed registers
# that are placed. Fill there is removed, and the region grows until the free area holds
# the new cells half again.
set region_boxes {}
foreach entry $eco_registers {
  if {[lindex $entry 0] in $eco_added_registers} {
    continue
  }
  set box [[find_register [lindex $entry 0]] getBBox]
  lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set region_lx [tcl::mathfunc::min {*}[lmap box $region_boxes {lindex $box 0}]]
set region_ly [tcl::mathfunc::min {*}[lmap box $region_boxes {lindex $box 1}]]
set region_ux [tcl::mathfunc::max {*}[lmap box $region_boxes {lindex $box 2}]]
set region_uy [tcl::mathfunc::max {*}[lmap box $region_boxes {lindex $box 3}]]

set needed 0
foreach inst $added_cells {
  set master [$inst getMaster]
  incr needed [expr {[$master getWidth] * [$master getHeight]}]
}
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers $inst
  }
}
for {set margin 0} {$margin <= [um_to_dbu 40.0]} {incr margin [um_to_dbu 2.0]} {
  set lx [expr {$region_lx - $margin}]
  set ly [expr {$region_ly - $margin}]
  set ux [expr {$region_ux + $margin}]
  set uy [expr {$region_uy + $margin}]
  set free 0.0
  foreach box $removed_boxes {
    lassign $box box_lx box_ly box_ux box_uy
    if {$box_lx >= $lx && $box_ux <= $ux && $box_ly >= $ly && $box_uy <= $uy} {
      set free [expr {$free + double($box_ux - $box_lx) * ($box_uy - $box_ly)}]
    }
  }
  set covered {}
  foreach inst $fillers {
    set box [$inst getBBox]
    if {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly} {
      lappend covered $inst
      set free [expr {$free + double([$box dx]) * [$box dy]}]
    }
  }
  if {$free >= 1.5 * $needed} {
    break
  }
}
foreach inst $covered {
  odb::dbInst_destroy $inst
}
puts [format "region %.2f %.2f %.2f %.2f um: %d fill cells removed, free %.1f um2 for %.1f um2 of new cells" \
  [dbu_to_um $lx] [dbu_to_um $ly] [dbu_to_um $ux] [dbu_to_um $uy] [llength $covered] \
  [expr {$free / 1e6}] [expr {$needed / 1e6}]]

# Start places: each new cell at the mean of the cells it connects to,
# repeated so that cells deep in a cone follow their neighbours
set unplaced [dict create]
foreach inst $added_cells {
  dict set unplaced $inst 1
}
for {set round 0} {$round < 6} {incr round} {
  set positions [dict create]
  foreach inst $added_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [signal_pins $inst] {
      foreach other [[$iterm getNet] getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [dict exists $unplaced $neighbour]} {
          continue
        }
        lassign [inst_center $neighbour] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      dict set positions $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  dict for {inst position} $positions {
    center_on $inst {*}$position
    $inst setPlacementStatus PLACED
    dict unset unplaced $inst
  }
}
if {[dict size $unplaced] > 0} {
  error "[dict size $unplaced] new cells are connected to no placed cell"
}

# Each new cell then takes the nearest place in the region that a removed
# cell left, so that the new cones spread as the old ones did rather than
# pile up at their means, which overfilled the global routes there. The
# means are taken again from the assigned places a few times, which
# shortens the wires that the first, greedy assignment stretched.
set region_slots {}
foreach box $removed_boxes {
  lassign $box box_lx box_ly box_ux box_uy
  if {$box_lx >= $lx && $box_ux <= $ux && $box_ly >= $ly && $box_uy <= $uy} {
    lappend region_slots [list [expr {($box_lx + $box_ux) / 2}] [expr {($box_ly + $box_uy) / 2}]]
  }
}
for {set round 0} {$round < 4} {incr round} {
  if {$round > 0} {
    set positions [dict create]
    foreach inst $added_cells {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [signal_pins $inst] {
        foreach other [[$iterm getNet] getITerms] {
          if {[$other getInst] ne $inst} {
            lassign [inst_center [$other getInst]] x y
            incr sum_x $x
            incr sum_y $y
            incr count
          }
        }
      }
      dict set positions $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    dict for {inst position} $positions {
      center_on $inst {*}$position
    }
  }
  set slots $region_slots
  foreach inst $added_cells {
    if {[llength $slots] == 0} {
      break
    }
    lassign [inst_center $inst] x y
    set nearest 0
    set best ""
    set index 0
    foreach slot $slots {
      set distance [expr {abs([lindex $slot 0] - $x) + abs([lindex $slot 1] - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest $index
      }
      incr index
    }
    center_on $inst {*}[lindex $slots $nearest]
    set slots [lreplace $slots $nearest $nearest]
  }
}

# New registers: clock leaf and scan enable of the nearest changed register
# on the same clock, and its place in the chain, right after that register
set chain_registers {}
foreach entry $eco_registers {
  set name [lindex $entry 0]
  if {$name ni $eco_added_registers && ![string match *first_stage* $name]} {
    set register [find_register $name]
    lappend chain_registers [list $register [clock_root [$register findITerm CLK]]]
  }
}
set added_clocks [dict create]
foreach entry $eco_added_clocks {
  dict set added_clocks [lindex $entry 0] [lindex $entry 1]
}

# The pin that takes a register's QN along the chain, past any hold
# buffers: the next flop's SI, the input of the scan_out port buffer, or
# the port itself
proc chain_successor {register} {
  set found {}
  set nets [list [[$register findITerm QN] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list pin $iterm]
      } elseif {[is_buffer $inst]} {
        set buffered [output_net $inst]
        set ports [lmap bterm [$buffered getBTerms] {$bterm getName}]
        if {[lsearch -glob $ports scan_out*] >= 0} {
          lappend found [list pin $iterm]
        } else {
          lappend nets $buffered
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "[$register getName]: [llength $found] chain successors"
  }
  return [lindex $found 0]
}

# A synchronizer's first stage never ends a chain, so it does not follow a
# register whose successor is a scan_out port.
foreach inst $new_registers {
  set name [string map {\\ {}} [$inst getName]]
  set clock [dict get $added_clocks $name]
  set first_stage [string match *first_stage* $name]
  lassign [inst_center $inst] x y
  set nearest ""
  set best ""
  foreach candidate $chain_registers {
    lassign $candidate register root
    if {$root ne $clock} {
      continue
    }
    lassign [chain_successor $register] kind successor
    if {$first_stage && $kind eq "port"} {
      continue
    }
    lassign [inst_center $register] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $register
    }
  }
  if {$nearest eq ""} {
    error "$name: no changed register on $clock to follow in the chain"
  }
  eco_connect [$inst findITerm CLK] [[$nearest findITerm CLK] getNet]
  eco_connect [$inst findITerm SE] [[$nearest findITerm SE] getNet]
  # The new register joins the candidates, so that the next one on its
  # clock may follow it.
  if {!$first_stage} {
    lappend chain_registers [list $inst $clock]
  }

  lassign [chain_successor $nearest] kind successor
  set link [$successor getNet]
  eco_disconnect $successor
  eco_connect [$inst findITerm SI] $link
  eco_connect $successor [[$inst findITerm QN] getNet]
  lappend endpoints "[string map {\\ {}} [$inst getName]]/SI"
  if {$kind eq "pin"} {
    lappend endpoints "[string map {\\ {}} [[$successor getInst] getName]]/[[$successor getMTerm] getName]"
  }
  puts "[$inst getName]: on [[[$inst findITerm CLK] getNet] getName], in the chain after [$nearest getName]"
}

set channel [open $build_dir/eco_endpoints.txt w]
puts $channel [join [lsort -unique $endpoints] "\n"]
close $channel

# The ECO's nets and cells, which the repair stage alone may change
set channel [open $build_dir/eco_nets.txt w]
puts $channel [join [lsort [dict keys $touched_nets]] "\n"]
close $channel
set channel [open $build_dir/eco_cells.txt w]
puts $channel [join [lsort [lmap inst $added_cells {$inst getName}]] "\n"]
close $channel

# Routing of the changed nets. Cells outside the new cones did not move.
puts "[dict size $touched_nets] nets touched"
route_and_save eco_patch $added_cells
