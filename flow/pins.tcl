# Pin placement by edge

source [file join [file dirname [file normalize [info script]]] setup.tcl]
load_stage pdn

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set macro [[ord::get_db] findMaster $macro_master]
set band_ly [expr {[$core yMin] + [$macro getHeight] + [um_to_dbu $macro_halo]}]
set band_uy [expr {[$core yMax] - [$macro getHeight] - [um_to_dbu $macro_halo]}]
set core_width [expr {[$core xMax] - [$core xMin]}]

# Port names of a bus in bit order
proc bus_bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Tracks of a layer between two coordinates that keep clear of the supply
# straps on that layer, so that each pin has a straight way into the core.
proc free_tracks {layer_name low high} {
  global block tech
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  if {$vertical} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set clearance [expr {[$layer getPitch] + [$layer getWidth]}]
  set blocked {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        if {$vertical} {
          lappend blocked [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]
        } else {
          lappend blocked [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]
        }
      }
    }
  }
  set free {}
  foreach track $tracks {
    if {$track < $low || $track > $high} {
      continue
    }
    set clear 1
    foreach {from to} $blocked {
      if {$track > $from && $track < $to} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $track
    }
  }
  return $free
}

# Spreads the ports evenly over a span of one edge, alternating between
# the two layers.
proc place_edge_pins {ports edge layers low high} {
  global block die pin_length
  set count [llength $ports]
  set per_layer [list [expr {($count + 1) / 2}] [expr {$count / 2}]]
  foreach layer $layers share $per_layer {
    set tracks [free_tracks $layer $low $high]
    if {[llength $tracks] < $share} {
      error "$edge edge: $share pins need more than the [llength $tracks] free $layer tracks"
    }
    set chosen($layer) {}
    for {set i 0} {$i < $share} {incr i} {
      set index [expr {$share == 1 ? [llength $tracks] / 2 : round(double($i) * ([llength $tracks] - 1) / ($share - 1))}]
      lappend chosen($layer) [lindex $tracks $index]
    }
  }
  set tech [ord::get_db_tech]
  set position 0
  foreach port $ports {
    set layer [lindex $layers [expr {$position % 2}]]
    set track [lindex $chosen($layer) [expr {$position / 2}]]
    set width [dbu_to_um [[$tech findLayer $layer] getWidth]]
    switch $edge {
      west  {set location [list [expr {[dbu_to_um [$die xMin]] + $pin_length / 2}] [dbu_to_um $track]]}
      east  {set location [list [expr {[dbu_to_um [$die xMax]] - $pin_length / 2}] [dbu_to_um $track]]}
      south {set location [list [dbu_to_um $track] [expr {[dbu_to_um [$die yMin]] + $pin_length / 2}]]}
      north {set location [list [dbu_to_um $track] [expr {[dbu_to_um [$die yMax]] - $pin_length / 2}]]}
    }
    if {$edge eq "west" || $edge eq "east"} {
      set size [list $pin_length $width]
    } else {
      set size [list $width $pin_length]
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    incr position
  }
}

# Input stream: data halves around the sideband, over the band's height
set sideband [concat [bus_bits s_axis_tkeep*] [bus_bits s_axis_queue*] [bus_bits s_axis_seq*] \
  s_axis_tlast s_axis_tvalid s_axis_tready s_axis_replay]
set data [bus_bits s_axis_tdata*]
set ports [concat [lrange $data 0 255] $sideband [lrange $data 256 end]]
place_edge_pins $ports west [dict get $pin_layers west] $band_ly $band_uy

# Output stream, in the same order
set sideband [concat [bus_bits m_axis_tkeep*] [bus_bits m_axis_queue*] [bus_bits m_axis_seq*] \
  m_axis_tlast m_axis_tvalid m_axis_tready m_axis_error]
set data [bus_bits m_axis_tdata*]
set ports [concat [lrange $data 0 255] $sideband [lrange $data 256 end]]
place_edge_pins $ports east [dict get $pin_layers east] $band_ly $band_uy

# Ring, over the middle half of the south edge
set ports [concat ring_clk ring_rst_n ring_in_valid [bus_bits ring_in_data*] \
  [bus_bits ring_node_id*] ring_out_valid [bus_bits ring_out_data*]]
place_edge_pins $ports south [dict get $pin_layers south] \
  [expr {[$core xMin] + $core_width / 4}] [expr {[$core xMax] - $core_width / 4}]

# Clock and test. Chain i is stitched in the i-th strip from the west, so
# its ports sit above that strip; the clock and resets go in the middle.
set ports {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain == 8} {
    lappend ports clk rst_n scan_en scan_mode
  }
  lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge_pins $ports north [dict get $pin_layers north] [$core xMin] [$core xMax]

save_stage pins
