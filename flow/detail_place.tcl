# Electrical repair and detailed placement

source [file join [file dirname [file normalize [info script]]] setup.tcl]
load_stage scan_stitch

# The legalizer takes the fold lanes' density cap for a hard blockage and
# would empty the middle of the band. The cap has done its work in global
# placement, so it goes here.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

save_stage detail_place
