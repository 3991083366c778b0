set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] load.tcl]
set_propagated_clock [all_clocks]

# ELECTRICAL ECO ON THE ROUTED LAYOUT
# Slew and load are repaired on the extracted wires, inside the limits by the margins of the level's settings, so
# that the difference between this extraction and sign-off's does not cross a limit. Only nets that break the
# tightened limits get a buffer or a larger driver; legal cells stay where they are, and only the nets that the
# repair touched are routed again.
proc extract_for_timing {spef} {
    extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
    write_spef $spef
    read_spef $spef
}
proc write_summary {file} {
    set out [open $file w]
    puts $out "setup [sta::format_time [sta::worst_slack_cmd max] 1]"
    puts $out "hold [sta::format_time [sta::worst_slack_cmd min] 1]"
    puts $out "instances [llength [[ord::get_db_block] getInsts]]"
    close $out
}
proc worst_slews {file count} {
    # The pins of highest slew at either corner, worst first, for the record of the stage.
    set rows {}
    foreach pin [get_pins -hierarchical *] {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew]} {
            lappend rows [list [get_full_name $pin] $slew]
        }
    }
    set out [open $file w]
    foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 [expr {$count - 1}]] {
        puts $out [format "%s %.1f" {*}$row]
    }
    close $out
}

set reports $::env(REPORTS)
set spef $::env(OUTPUT).spef
extract_for_timing $spef
write_summary $reports/electrical_before.txt
worst_slews $reports/electrical_slews_before.txt 20
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/electrical_before.txt

# REPAIR
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $reports/electrical_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer
proc drc_count {report} {
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}
if {[drc_count $reports/electrical_drc.rpt] > 0} {
    error "the electrical ECO's detailed route left [drc_count $reports/electrical_drc.rpt] violations"
}

# TIMING AFTER
extract_for_timing $spef
write_summary $reports/electrical_after.txt
worst_slews $reports/electrical_slews_after.txt 20
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/electrical_after.txt

# OUTPUT
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
