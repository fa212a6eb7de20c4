# Layout settings of nvme_tx_digest, by stage

set design_name nvme_tx_digest
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Runs repeat exactly only with a fixed thread count.
set thread_count 4
if {[info exists ::env(FLOW_THREADS)]} {
  set thread_count $::env(FLOW_THREADS)
}

# Libraries
set threshold_flavors {L SL}
# The recovery's stages and checks read RVT too
if {[info exists ::env(FLOW_FLAVORS)]} {
  set threshold_flavors $::env(FLOW_FLAVORS)
}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
set macro_master fakeram_256x64

# Floorplan
set aspect_ratio 1.25
set target_utilization 0.56
set utilization_band {0.52 0.64}
set core_margin 2.16
set macro_halo 1.0
set pair_gap 0.0
set min_channel_width 8.0

# Core sizing area in um2: standard cells with every flop taken as its
# scan twin, from the synthesis with FOLD_LANES 1 (76,488 cells, 14,165
# flops). It stays fixed with the outline; empty would size the core from
# the netlist being read.
set sizing_cell_area 11941.4

# Macro slots from west to east in each row. Each pair is a mirrored
# macro and an unmirrored one with the pin channel between them.
set macro_slots {
  north {
    {0 framing_lo MY} {0 framing_hi R0}
    {0 residue MY}    {1 residue R0}
    {1 framing_lo MY} {1 framing_hi R0}
  }
  south {
    {2 framing_lo MY} {2 framing_hi R0}
    {2 residue MY}    {3 residue R0}
    {3 framing_lo MY} {3 framing_hi R0}
  }
}

# Instance names of the wrappers, matched case-insensitively: the bank
# number comes from the first capture group, the role from the list.
set macro_bank_pattern {bank[^0-9]*([0-3])}
set macro_role_patterns {
  framing_lo {(framing|frame)[^.]*(_lo|low|\[0\]|_0)}
  framing_hi {(framing|frame)[^.]*(_hi|high|\[1\]|_1)}
  residue    {resid}
}

# Pins
set pin_ports {
  west  {s_axis_*}
  east  {m_axis_*}
  south {ring_*}
  north {clk rst_n scan_*}
}
set pin_layers {
  west  {M4 M6}
  east  {M4 M6}
  south {M5 M7}
  north {M5 M7}
}
set pin_length 0.192

# Routing layers
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid: width, spacing, pitch and offset of each strap layer in um
set rail_width 0.018
set strap_layers {
  M5 {0.120 0.072 2.160 1.500}
  M6 {0.288 0.096 4.320 1.504}
  M7 {0.544 0.160 10.800 2.700}
  M8 {1.600 1.000 10.800 2.700}
  M9 {1.600 1.000 10.800 5.400}
}
# M5 straps over a macro keep clear of its edges, where its pins are.
set macro_strap_offset 0.650
set cut_pitch_m6_m7 {0.078 0.078}
set cut_pitch_m8_m9 {0.114 0.114}

# Placement: target density, and the cap in percent on the middle third
# of the band, where the fold lanes go (0 for none)
set place_density 0.62
set fold_lane_density 55

# Global route: share of each layer's tracks held back for pin access
set global_route_adjustment 0.25

# Scan
set clk_chain_count 15
set ring_chain_count 1
set scan_flop_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}

# Clock tree: buffers, the layer whose RC the tree's wires are estimated
# with (the platform's default clock wire is M1-like), the slew aim at the
# slow corner in ps (sign-off allows 60 at typical), and how far in ps a
# port register may lie from its clock's mean arrival (sign-off allows 30)
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_slew 50
set port_register_window 30
set macro_clock_pin clk
# Window in ps around the registers' mean arrival for the macros' clocks
set macro_clock_window {-120 20}
# Setup slack in ps at SS that a macro's inputs must keep when its own leaf
# buffer is bypassed to clock it early for hold
set macro_early_setup_margin 10

# Hold repair: margins in ps at the fast corner on the tree and on the
# global routes, and the delay cells that it may use besides buffers.
# These are barred elsewhere with the other small sizes. Freed for hold
# alone they need far fewer cells than buffers, and they routed clean.
set hold_margin_tree 2
set hold_margin_route 5
set hold_cells {*/HB*_ASAP7_75t_L}
# Buffer on each input port, about 18 ps slower than BUFx2 at FF
set input_port_buffer HB4xp67_ASAP7_75t_L

# Global route: capacity held back on each layer. The congestion map of
# the first routes spread its few overflows over M2, M4 and M6 alike, so
# no layer is held back more than the others.
set route_adjustments {
  M2 0.25
  M3 0.25
  M4 0.25
  M5 0.25
  M6 0.25
  M7 0.25
}

# Finish
set filler_masters {
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
# RVT cells need fill of their own implant
if {"R" in $threshold_flavors} {
  lappend filler_masters FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
}

# A derivative's own settings, over these
if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
}
