# gatesyn script for nvme_tx_digest at the slow corner
# gatesyn tools/synth.tcl OUT_DIR THREADS SDC flat|modules SOURCES..
# The Liberty files come from SYNTH_LIBS, in the order of tools/tools.mk.

lassign $argv out_dir threads sdc view
set sources [lrange $argv 4 end]

set_thread_count $threads

foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

# Cells left out
# DFFHQx4 has no scan twin, and the scan swap after the floorplan maps DFFHQN to SDFH.
# Scan flops, latches and clock gates come only from that swap or from the wrappers.
# Fractional drives are barred to ease routing congestion, as in the platform.
set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQ* DFFASRHQN* SDF* DHL* DLL* ICG*
    *x1p*_ASAP7* *xp*_ASAP7*
}
unset_dont_use ICGx1_ASAP7_75t_L

# Registers keep their names
# Constant and equal registers stay, so that the RTL comparison at sign-off can pair every register by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Port budgets count from the mean clock arrival at the registers, so the clock tree's depth
# must not shift them. Without this an output of the east stream lost about 150 ps.
set_layout_estimate -figures {latency 0}

# The modules view keeps every module apart, only to count its cells.
# Its netlist is larger than the flat one and is not written.
if {$view eq "modules"} {
    set_keep_hierarchy -all
}

read_rtl -top nvme_tx_digest {*}$sources
# The constraints source the port budget helper from /opt/signoff.
read_sdc -read_dir /opt/signoff $sdc

# A clock gate whose enable is tied high would otherwise be dropped.
set_dont_touch [get_cells -hierarchical *u_icg]

# Instances kept as written, from SYNTH_KEEP_CELLS. The ring reset ECO keeps the reset
# synchronizers so, as release 1.0's synthesis does unasked: their scan mux then stays a
# gate of its own, and the raw reset ports reach nothing but the synchronizers.
if {[info exists ::env(SYNTH_KEEP_CELLS)] && $::env(SYNTH_KEEP_CELLS) ne ""} {
    set_dont_touch [get_cells $::env(SYNTH_KEEP_CELLS)]
}

if {$view eq "modules"} {
    synthesize
    report_cell_usage > $out_dir/cells_by_module.rpt

    # One line a module: name, cells and area, largest first
    set modules {}
    set usage [open $out_dir/cells_by_module.rpt]
    while {[gets $usage line] >= 0} {
        if {[regexp {^=== (\S+) ===$} $line -> module]} continue
        if {[info exists module] && [scan $line "%d %f %s" count area word] == 3 && $word eq "cells"} {
            lappend modules [list $module $count $area]
            unset module
        }
    }
    close $usage
    set summary [open $out_dir/modules.rpt w]
    foreach entry [lsort -integer -decreasing -index 1 $modules] {
        puts $summary [format "%-36s %7d %10.1f" {*}$entry]
    }
    close $summary
} else {
    synthesize -stages $out_dir/stages

    # Results
    write_netlist $out_dir/nvme_tx_digest.v
    report_results > $out_dir/results.rpt
    report_cell_usage -flat > $out_dir/cells.rpt
    report_checks -path_count 20 > $out_dir/paths.rpt
    report_estimate -path_count 4 > $out_dir/estimate.rpt
    report_self_check > $out_dir/self_check.rpt

    # Paths into the registers that SYNTH_REPORT_TO names, such as an ECO's new cones
    if {[info exists ::env(SYNTH_REPORT_TO)] && $::env(SYNTH_REPORT_TO) ne ""} {
        report_checks -path_count 10 -to [get_cells $::env(SYNTH_REPORT_TO)] > $out_dir/report_to.rpt
    }

    # Threshold flavours
    # Cell names end in _L for LVT and _SL for SLVT; macros and the rest count as other.
    set counts {lvt 0 slvt 0 other 0}
    set usage [open $out_dir/cells.rpt]
    while {[gets $usage line] >= 0} {
        if {[scan $line "%d %f %s" count area cell] != 3 || $cell eq "cells"} continue
        if {[string match *_SL $cell]} {
            dict incr counts slvt $count
        } elseif {[string match *_L $cell]} {
            dict incr counts lvt $count
        } else {
            dict incr counts other $count
        }
    }
    close $usage
    set total [expr {[dict get $counts lvt] + [dict get $counts slvt] + [dict get $counts other]}]
    set summary [open $out_dir/flavours.rpt w]
    dict for {flavour count} $counts {
        puts $summary [format "%-6s %7d %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
    }
    close $summary
}
