# Clock arrival at every register and macro clock pin, at the slow and fast corners

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set database $::env(CHECK_DB)
set sdc_file $::env(CHECK_SDC)
set output_file $::env(CHECK_ARRIVALS)

# Libraries by corner, flops in the base flavour only as in the layout
define_corners ss ff
set liberty_dir $platform_dir/lib/NLDM
foreach corner {ss ff} {
  set suffix [string toupper $corner]
  foreach flavor $threshold_flavors {
    set vt [dict get {L LVT SL SLVT R RVT} $flavor]
    read_liberty -corner $corner $liberty_dir/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz
    read_liberty -corner $corner $liberty_dir/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz
  }
  read_liberty -corner $corner $liberty_dir/asap7sc7p5t_SEQ_LVT_${suffix}_nldm_220123.lib
  # The macro has a typical view only, which serves both corners.
  read_liberty -corner $corner $liberty_dir/$macro_master.lib
}

read_db $database

# The caller has found a tree, so port budgets follow it as in sign-off.
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# Parasitics: extracted once routed, else from global routes or placement
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  set parasitics extracted
} elseif {![catch {estimate_parasitics -global_routing}]} {
  set parasitics "global routes"
} else {
  estimate_parasitics -placement
  set parasitics placement
}

# One line for each corner, clock and pin: early and late arrival of the rising edge
set output [open $output_file.tmp w]
puts $output "parasitics $parasitics"
set pins [all_registers -clock_pins -edge_triggered]
foreach corner {ss ff} {
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    foreach {all clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.e]+):([-0-9.e]+)} $text] {
      puts $output "arrival $corner $clock [get_full_name $pin] $early $late"
    }
  }
}
close $output
file rename -force $output_file.tmp $output_file
