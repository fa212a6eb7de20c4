# gatesyn script: slack at the slow corner of the paths into named registers of a
# synthesized netlist, without a layout estimate
# gatesyn tools/cone_slack.tcl NETLIST SDC REPORT PATTERN..
# The Liberty files come from SYNTH_LIBS, in the order of tools/tools.mk.

lassign $argv netlist sdc report
set patterns [lrange $argv 3 end]

foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_verilog $netlist
link_design -as_written nvme_tx_digest
read_sdc -read_dir /opt/signoff $sdc

set channel [open $report w]
foreach pattern $patterns {
    set cells [get_cells $pattern]
    if {[llength $cells] == 0} {
        error "no register matches $pattern"
    }
    puts $channel "== $pattern"
    close $channel
    report_checks -path_count 3 -to $cells >> $report
    set channel [open $report a]
}
close $channel
