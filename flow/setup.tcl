# Common start of every layout stage

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set build_dir build/flow
if {[info exists ::env(FLOW_BUILD_DIR)]} {
  set build_dir $::env(FLOW_BUILD_DIR)
}
set netlist_file build/synth/$design_name.v
if {[info exists ::env(FLOW_NETLIST)]} {
  set netlist_file $::env(FLOW_NETLIST)
}
set sdc_file constraints/func.sdc
if {[info exists ::env(FLOW_SDC)]} {
  set sdc_file $::env(FLOW_SDC)
}
file mkdir $build_dir

set_thread_count $thread_count

# Liberty, flops in the base flavour only. A stage may set timing_corners
# (name and process of each) before it sources this file; the default is
# the slow corner alone. The macro has one typical view for every corner.
if {![info exists timing_corners]} {
  set timing_corners {slow SS}
}
set corner_names [dict keys $timing_corners]
if {[llength $corner_names] > 1} {
  define_corners {*}$corner_names
}
set liberty_dir $platform_dir/lib/NLDM
dict for {corner process} $timing_corners {
  set corner_option {}
  if {[llength $corner_names] > 1} {
    set corner_option [list -corner $corner]
  }
  foreach flavor $threshold_flavors {
    set vt [dict get {L LVT SL SLVT R RVT} $flavor]
    read_liberty {*}$corner_option $liberty_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty {*}$corner_option $liberty_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  }
  read_liberty {*}$corner_option $liberty_dir/asap7sc7p5t_SEQ_LVT_${process}_nldm_220123.lib
  read_liberty {*}$corner_option $liberty_dir/$macro_master.lib
}

proc read_physical_libraries {} {
  global platform_dir threshold_flavors macro_master
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor $threshold_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/$macro_master.lef
}

proc apply_design_settings {} {
  global platform_dir sdc_file dont_use_cells
  global min_routing_layer max_routing_layer min_clock_layer
  read_sdc $sdc_file

  # The layout leaves scan_en free, so that repair builds its tree and
  # sees the shift paths. Sign-off holds it by case analysis in each mode.
  unset_case_analysis [get_ports scan_en]

  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
  if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
    set_routing_layers -clock $min_clock_layer-$max_routing_layer
  }
}

proc load_stage {stage} {
  global build_dir
  read_db $build_dir/$stage.odb
  apply_design_settings
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb.tmp
  write_def $build_dir/$stage.def
  file rename -force $build_dir/$stage.odb.tmp $build_dir/$stage.odb
}

proc dbu_to_um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc um_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Scan twin of a flop master, or an empty string for other cells
proc scan_twin_name {master_name} {
  global scan_flop_map
  if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> base flavor]} {
    return ""
  }
  if {![dict exists $scan_flop_map $base]} {
    return ""
  }
  return "[dict get $scan_flop_map $base]_ASAP7_75t_$flavor"
}

proc is_macro {inst} {
  return [expr {[[$inst getMaster] getType] eq "BLOCK"}]
}
