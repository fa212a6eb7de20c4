# Scan flop swap

source [file join [file dirname [file normalize [info script]]] setup.tcl]
load_stage floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Registers that have no twin stop the run, because every register must be
# on a chain. Clock gates are latches inside a cell and are not registers.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[is_macro $inst] || ![$master isSequential] || [string match ICG* $master_name]} {
    continue
  }
  if {[string match SDF* $master_name]} {
    continue
  }
  set twin_name [scan_twin_name $master_name]
  if {$twin_name eq ""} {
    error "register [$inst getName] ($master_name) has no scan twin"
  }

  set name [$inst getName]
  set connections {}
  foreach pin {D CLK QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin_name] $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "swapped $swapped flops for scan flops"

save_stage scan_swap
