source [file join [file dirname [info script]] .. common load.tcl]

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# UTILIZATION
# Cells, taps and macros (SRAMs and tiles) over the core, as the plan counts it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set areas [dict create cells 0.0 taps 0.0 srams 0.0 tiles 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master getName] eq $tile_master} {
        dict set areas tiles [expr {[dict get $areas tiles] + $area}]
    } elseif {[$master isBlock]} {
        dict set areas srams [expr {[dict get $areas srams] + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
        dict set areas taps [expr {[dict get $areas taps] + $area}]
    } else {
        dict set areas cells [expr {[dict get $areas cells] + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set used [tcl::mathop::+ {*}[dict values $areas]]
set report [open $::env(REPORTS)/place_area.txt w]
puts $report [format "core %.2f x %.2f um, %.0f um2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
dict for {kind area} $areas {
    puts $report [format "%-6s %10.0f um2" $kind $area]
}
puts $report [format "utilization %.1f%%" [expr {100.0 * $used / $core_area}]]
close $report

# TIMING AT SS
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
    > $::env(REPORTS)/place_setup.txt
report_failing_paths > $::env(REPORTS)/place_failing.txt

# OUTPUT
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
