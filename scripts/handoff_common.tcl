# Shared by the hand-off checks

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
set failures {}

proc result {name passed detail} {
  global failures
  puts [format "%s  %-12s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    lappend failures $name
  }
}

proc finish {title} {
  global failures
  if {[llength $failures] == 0} {
    puts "$title: PASS"
    exit 0
  }
  puts "$title: FAIL ([join $failures {, }])"
  exit 1
}

# Kit libraries of a corner, flops in the base flavour only as in the layout
proc read_corner_libraries {corner} {
  global platform_dir threshold_flavors macro_master
  set process [dict get {slow SS typical TT fast FF} $corner]
  set liberty_dir $platform_dir/lib/NLDM
  foreach flavor $threshold_flavors {
    set vt [dict get {L LVT SL SLVT R RVT} $flavor]
    read_liberty $liberty_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $liberty_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  }
  read_liberty $liberty_dir/asap7sc7p5t_SEQ_LVT_${process}_nldm_220123.lib
  read_liberty $liberty_dir/$macro_master.lib
}

# The hand-off netlist linked for timing alone, with no LEF
proc link_netlist {netlist} {
  global design_name
  read_verilog $netlist
  if {![link_design -no_black_boxes $design_name]} {
    result link 0 "$netlist: a cell of the netlist is in no library read"
    return 0
  }
  return 1
}

proc view_file {variable default} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return $::env($variable)
  }
  return $default
}
