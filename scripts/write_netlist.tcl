# Netlist of a layout database, without taps, fillers and decaps

read_db $::env(CHECK_DB)

set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(CHECK_NETLIST).tmp
file rename -force $::env(CHECK_NETLIST).tmp $::env(CHECK_NETLIST)
