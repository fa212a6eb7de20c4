# Abstract of the hand-off read with the kit's technology LEF, against the routed DEF

source [file join [file dirname [file normalize [info script]]] handoff_common.tcl]

set abstract_file $::env(HANDOFF_LEF)
set def_file $::env(HANDOFF_DEF)
set title "abstract check"

# Pins by edge and layer, as the floorplan places them
set expected_pins {
  west  {{s_axis_*} {M4 M6} 622}
  east  {{m_axis_*} {M4 M6} 622}
  south {{ring_*} {M5 M7} 138}
  north {{clk rst_n scan_*} {M5 M7} 36}
}
set obstructed_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set supply_layer M9

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
if {[catch {read_lef $abstract_file} message]} {
  result read 0 "read_lef $abstract_file: $message"
  finish $title
}
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set master [$db findMaster $design_name]
if {$master eq "NULL"} {
  result read 0 "$abstract_file holds no macro $design_name"
  finish $title
}
result read 1 "$abstract_file: macro $design_name, class [$master getType], [llength [$master getMTerms]] pins"

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# Die and pins of the routed DEF, read as text: only pins placed N
# are expected, and anything else in the section is a failure.
set def_die {}
set def_pins {}
set def_problems {}
set channel [open $def_file]
set in_pins 0
set pin ""
set shapes {}
while {[gets $channel line] >= 0} {
  if {!$in_pins} {
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> lx ly ux uy]} {
      set def_die [list $lx $ly $ux $uy]
    } elseif {[regexp {^PINS \d+ ;} $line]} {
      set in_pins 1
    }
    continue
  }
  if {[regexp {^END PINS} $line]} {
    break
  }
  if {[regexp {^\s*- (\S+) } $line -> name]} {
    set pin $name
    set shapes {}
  } elseif {[regexp {^\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer lx ly ux uy]} {
    lappend shapes [list $layer $lx $ly $ux $uy]
  } elseif {[regexp {^\s*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status x y orient]} {
    if {$orient ne "N"} {
      lappend def_problems "$pin placed $orient"
    }
    foreach shape $shapes {
      lassign $shape layer lx ly ux uy
      dict lappend def_pins $pin [list $layer [expr {$x + $lx}] [expr {$y + $ly}] [expr {$x + $ux}] [expr {$y + $uy}]]
    }
    set shapes {}
  } elseif {![regexp {^\s*\+ (NET|PORT|SPECIAL|DIRECTION|USE)\M} $line] && ![regexp {^\s*;?\s*$} $line]} {
    lappend def_problems "unread line: [string trim $line]"
  }
}
close $channel
if {[llength $def_die] != 4 || [dict size $def_pins] == 0 || [llength $def_problems] > 0} {
  result def 0 "$def_file: die [expr {[llength $def_die] ? $def_die : {not found}}], [dict size $def_pins] pins, [llength $def_problems] problems: [join [lrange $def_problems 0 4] {; }]"
  finish $title
}

# Size and origin
lassign $def_die die_lx die_ly die_ux die_uy
set width [expr {$die_ux - $die_lx}]
set height [expr {$die_uy - $die_ly}]
lassign [$master getOrigin] origin_x origin_y
result size [expr {[$master getWidth] == $width && [$master getHeight] == $height && $origin_x == 0 && $origin_y == 0}] \
  "abstract [um [$master getWidth]] x [um [$master getHeight]] um at origin ([um $origin_x], [um $origin_y]), DEF die [um $width] x [um $height] um"

# Pin shapes as {layer lx ly ux uy} in the DEF's coordinates
proc pin_shapes {mterm} {
  global die_lx die_ly
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      lappend shapes [list [$layer getName] [expr {[$box xMin] + $die_lx}] [expr {[$box yMin] + $die_ly}] \
        [expr {[$box xMax] + $die_lx}] [expr {[$box yMax] + $die_ly}]]
    }
  }
  return [lsort $shapes]
}

proc edge_of {shape} {
  global die_lx die_ly die_ux die_uy
  lassign $shape layer lx ly ux uy
  set edges {}
  if {$lx == $die_lx} {lappend edges west}
  if {$ux == $die_ux} {lappend edges east}
  if {$ly == $die_ly} {lappend edges south}
  if {$uy == $die_uy} {lappend edges north}
  return $edges
}

# Signal pins: edge, layer and count by group, and the same shape as in the DEF
set counts [dict create west 0 east 0 south 0 north 0]
set misplaced {}
set unmatched {}
set supply {}
set signal_names {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set shapes [pin_shapes $mterm]
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supply $name [list [$mterm getSigType] $shapes]
    continue
  }
  lappend signal_names $name
  set edge ""
  dict for {side entry} $expected_pins {
    foreach pattern [lindex $entry 0] {
      if {[string match $pattern $name]} {
        set edge $side
      }
    }
  }
  if {$edge eq ""} {
    lappend misplaced "$name is in no pin group"
    continue
  }
  dict incr counts $edge
  set layers [lindex [dict get $expected_pins $edge] 1]
  if {[llength $shapes] == 0} {
    lappend misplaced "$name has no shape"
  }
  foreach shape $shapes {
    if {[lindex $shape 0] ni $layers || $edge ni [edge_of $shape]} {
      lappend misplaced "$name on [lindex $shape 0] at ([um [lindex $shape 1]], [um [lindex $shape 2]]), expected the $edge edge on [join $layers { or }]"
    }
  }
  if {![dict exists $def_pins $name]} {
    lappend unmatched "$name is not in the DEF"
  } elseif {[lsort [dict get $def_pins $name]] ne $shapes} {
    lappend unmatched "$name differs from the DEF: [dict get $def_pins $name] against $shapes"
  }
}
set count_faults {}
dict for {side entry} $expected_pins {
  if {[dict get $counts $side] != [lindex $entry 2]} {
    lappend count_faults "$side [dict get $counts $side] ([lindex $entry 2] expected)"
  }
}
result pins [expr {[llength $misplaced] == 0 && [llength $count_faults] == 0}] \
  [format "%d signal pins: west %d, east %d, south %d, north %d%s" [llength $signal_names] \
    [dict get $counts west] [dict get $counts east] [dict get $counts south] [dict get $counts north] \
    [expr {[llength $misplaced] + [llength $count_faults] ? "; faults: [join [concat $count_faults [lrange $misplaced 0 9]] {; }]" : ""}]]

set def_signals [lsearch -all -inline -not -regexp [dict keys $def_pins] {^(VDD|VSS)$}]
foreach name $def_signals {
  if {$name ni $signal_names} {
    lappend unmatched "$name is in the DEF only"
  }
}
result def-pins [expr {[llength $unmatched] == 0}] \
  [format "%d of %d DEF signal pins with the same layer and box%s" \
    [expr {[llength $def_signals] - [llength $unmatched]}] [llength $def_signals] \
    [expr {[llength $unmatched] ? "; [llength $unmatched] faults: [join [lrange $unmatched 0 9] {; }]" : ""}]]

# Supply pins: VDD and VSS on the top layer only, with the DEF's straps
set supply_faults {}
foreach {name use} {VDD POWER VSS GROUND} {
  if {![dict exists $supply $name]} {
    lappend supply_faults "no $name"
    continue
  }
  lassign [dict get $supply $name] found shapes
  set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
  if {$found ne $use || $layers ne $supply_layer} {
    lappend supply_faults "$name is $found on [join $layers {, }]"
  }
  if {![dict exists $def_pins $name] || [lsort [dict get $def_pins $name]] ne $shapes} {
    lappend supply_faults "$name differs from the DEF's straps"
  }
  set supply_count($name) [llength $shapes]
}
result supply [expr {[llength $supply_faults] == 0 && [dict size $supply] == 2}] \
  [expr {[llength $supply_faults] ? [join $supply_faults {; }] : "VDD $supply_count(VDD) and VSS $supply_count(VSS) straps on $supply_layer, as in the DEF"}]

# Obstructions by layer, in the abstract's coordinates
set obstructions {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL"} {
    dict lappend obstructions [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc overlap {first second} {
  lassign $first first_lx first_ly first_ux first_uy
  lassign $second second_lx second_ly second_ux second_uy
  return [expr {max($first_lx, $second_lx) < min($first_ux, $second_ux) && max($first_ly, $second_ly) < min($first_uy, $second_uy)}]
}

proc layer_boxes {boxes layer} {
  return [expr {[dict exists $boxes $layer] ? [dict get $boxes $layer] : {}}]
}

# Supply pins open: a chip strap of a pin's width laid along it must keep the layer's
# spacing to every obstruction, and reach the pin across the block's edge, because the
# layers below stay obstructed.
set channels {}
set clearances {}
set open_faults {}
set supply_shapes 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      incr supply_shapes
      set name [$layer getName]
      set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set clearance [$layer getSpacing [expr {min([$box getDX], [$box getDY])}] [expr {max([$box getDX], [$box getDY])}]]
      dict set clearances [um $clearance] 1
      lassign $pin lx ly ux uy
      if {[$box getDY] >= [$box getDX]} {
        set channel [list [expr {$lx - $clearance}] 0 [expr {$ux + $clearance}] $height]
      } else {
        set channel [list 0 [expr {$ly - $clearance}] $width [expr {$uy + $clearance}]]
      }
      dict lappend channels $name $channel
      set where "[$mterm getName] on $name at x [um $lx] to [um $ux]"
      foreach obstruction [layer_boxes $obstructions $name] {
        set shown [join [lmap value $obstruction {um $value}]]
        if {[overlap $obstruction $pin]} {
          lappend open_faults "$where covered by the obstruction $shown"
        } elseif {[overlap $obstruction $channel]} {
          lappend open_faults "$where with the obstruction $shown closer than [um $clearance] um or across its way to the edge"
        }
      }
    }
  }
}
result supply-open [expr {$supply_shapes > 0 && [llength $open_faults] == 0}] \
  [expr {[llength $open_faults] ? "[llength $open_faults] faults: [join [lrange $open_faults 0 4] {; }]" \
    : "$supply_shapes supply pin shapes on [join [dict keys $channels] {, }] free of obstructions, with [join [dict keys $clearances] { or }] um on either side and through to the block's edges"}]

# Area of the block that no box covers in dbu2, and where the first gap starts
proc uncovered {boxes} {
  global width height
  set edges [list 0 $width]
  foreach box $boxes {
    lappend edges [expr {max(0, min($width, [lindex $box 0]))}] [expr {max(0, min($width, [lindex $box 2]))}]
  }
  set edges [lsort -integer -unique $edges]
  set area 0
  set first {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach box $boxes {
      lassign $box lx ly ux uy
      if {$lx <= $left && $ux >= $right} {
        lappend spans [list $ly $uy]
      }
    }
    lappend spans [list $height $height]
    set low 0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span bottom top
      if {$bottom > $low} {
        set area [expr {$area + double($right - $left) * (min($bottom, $height) - $low)}]
        if {$first eq {}} {
          set first [list $left $low]
        }
      }
      set low [expr {max($low, $top)}]
      if {$low >= $height} {
        break
      }
    }
  }
  return [list $area {*}$first]
}

# Obstructions: every layer covered over the whole block, but for the supply pins' channels
set whole {}
set opened {}
set gaps {}
foreach layer $obstructed_layers {
  set holes [layer_boxes $channels $layer]
  lassign [uncovered [concat [layer_boxes $obstructions $layer] $holes]] area x y
  if {$area > 0} {
    lappend gaps [format "%s open over %.3f um2 outside the supply pins, from (%s, %s)" $layer \
      [expr {$area / $dbu / $dbu}] [um $x] [um $y]]
  } elseif {[llength $holes]} {
    lappend opened $layer
  } else {
    lappend whole $layer
  }
}
result obstruction [expr {[llength $gaps] == 0}] \
  [expr {[llength $gaps] ? [join $gaps {; }] \
    : "whole block obstructed on [join $whole {, }][expr {[llength $opened] ? ", and on [join $opened {, }] but for the supply pins" : ""}]"}]

finish $title
