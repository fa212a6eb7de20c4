# Electrical repair and detailed placement

source [file join [file dirname [file normalize [info script]]] setup.tcl]
load_stage scan_stitch
set block [ord::get_db_block]

# The legalizer takes the fold lanes' density cap for a hard blockage and
# would empty the middle of the band. The cap has done its work in global
# placement, so it goes here.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Supplies of the cells that repair added
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are not connected"
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage detail_place
