# Procedures shared by the ECO stages

# Nets whose pins change, so that their wires are made again
set touched_nets [dict create]

proc touch_net {net} {
  global touched_nets
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched_nets [$net getName] 1
  }
}

proc eco_connect {term net} {
  touch_net $net
  $term connect $net
}

proc eco_disconnect {term} {
  touch_net [$term getNet]
  $term disconnect
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc signal_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Lower left corner that puts an instance's center on a point
proc center_on {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
}

# Every cell but the given ones is locked while they are legalized, and
# gets its own status back after.
proc legalize_only {insts} {
  global block
  set movable [dict create]
  foreach inst $insts {
    dict set movable $inst 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $movable $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

proc destroy_touched_wires {} {
  global block touched_nets
  set count 0
  foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Incremental global route
proc start_incremental_route {} {
  global route_adjustments
  dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
}

# A routed block can stop the router with DRT-1231, a pin without access
# point, on nets that the ECO did not touch. The wires of those nets are
# removed as well and the route runs once more.
proc eco_detailed_route {report_file} {
  global block min_routing_layer max_routing_layer
  for {set attempt 0} {$attempt < 2} {incr attempt} {
    if {![catch {
      detailed_route \
        -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer \
        -output_drc $report_file \
        -verbose 1
    } message]} {
      break
    }
    set nets {}
    if {$attempt == 0 && [regexp {DRT-1231|access point} $message]} {
      foreach word [regexp -all -inline {[^\s,;:()]+/[^\s,;:()]+} $message] {
        set iterm [$block findITerm $word]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
    if {[llength $nets] == 0} {
      error $message
    }
    puts "pins without access on [llength [lsort -unique $nets]] nets: their wires are removed and the route runs again"
    global_route -start_incremental
    foreach net [lsort -unique $nets] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
  }
  # A call that stops with violations left is followed by up to two more,
  # each of which goes on from the wires of the last.
  for {set call 0} {$call < 3} {incr call} {
    set violations 0
    set report [open $report_file]
    while {[gets $report line] >= 0} {
      if {[string match -nocase "*violation type*" $line]} {
        incr violations
      }
    }
    close $report
    if {$violations == 0 || $call == 2} {
      break
    }
    puts "detailed route: $violations violations left, routing on"
    detailed_route \
      -bottom_routing_layer $min_routing_layer \
      -top_routing_layer $max_routing_layer \
      -output_drc $report_file \
      -verbose 1
  }
  return $violations
}

# Route of the touched nets, and the stage's database
# The added cells are legalized first. The database is written ahead of the
# check for violations, so that a failed route can be looked at. Messages go
# through print, which is puts or a stage's own log.
proc route_and_save {stage added {print puts}} {
  global report_dir
  legalize_only $added
  set unrouted [destroy_touched_wires]
  {*}$print "wires removed from $unrouted nets"
  global_route -end_incremental -congestion_report_file $report_dir/${stage}_congestion.rpt
  set violations [eco_detailed_route $report_dir/${stage}_drc.rpt]
  {*}$print "detailed route violations: $violations"
  global_connect
  save_stage $stage
  if {$violations > 0} {
    error "$violations violations after detailed route"
  }
}

# Parasitics of the routed wires, and the constraints on the built tree
proc read_extracted_parasitics {spef_file} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
  read_spef $spef_file
  read_constraints_on_tree
}

# A routed stage in one mode, on extracted wires
proc load_stage_extracted {stage mode} {
  global build_dir sdc_file report_dir
  set sdc_file constraints/$mode.sdc
  load_stage $stage
  set report_dir $build_dir/reports
  file mkdir $report_dir
  read_extracted_parasitics $build_dir/${stage}_$mode.spef
}

# Delay cell in front of one pin
proc insert_delay_cell {pin cell name} {
  global block
  set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
                -buffer_name $name -net_name ${name}_net]
  set inst [$block findInst [get_full_name $buffer]]
  foreach iterm [signal_pins $inst] {
    touch_net [$iterm getNet]
  }
  return $inst
}

# Delay cells in front of a pin until its hold at FF has gained the need or
# the limit is reached. The cells go on the stage's list of added cells.
proc add_delay_cells {pin start need limit cell name} {
  global added
  set gained 0.0
  for {set count 0} {$gained < $need && $count < $limit} {incr count} {
    lappend added [insert_delay_cell $pin $cell $name]
    set gained [expr {[dict get [endpoint_slacks [list $pin] fast min] $pin] - $start}]
  }
  puts [format "%s: %d delay cells for %.1f ps, %.1f ps gained" $pin $count $need $gained]
}

# Endpoints of the ECO, one pin a line, written by the patch stage
proc read_endpoints {file} {
  set channel [open $file]
  set pins [split [string trim [read $channel]] "\n"]
  close $channel
  return $pins
}

proc endpoint_slacks {pins scene side} {
  set slacks [dict create]
  foreach path [find_timing_paths -to [get_pins $pins] -path_delay $side -scene $scene \
                  -group_path_count [llength $pins] -endpoint_path_count 1] {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $slacks
}
