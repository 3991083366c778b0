set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] load.tcl]
set_propagated_clock [all_clocks]

# TIMING ON THE ROUTED WIRES
# The timer takes extracted wires from a SPEF file.
proc extract_for_timing {spef} {
    extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
    write_spef $spef
    read_spef $spef
}
set reports $::env(REPORTS)
set spef $::env(OUTPUT).spef
extract_for_timing $spef
set before [open $reports/recover_before.txt w]
puts $before "setup [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $before "hold [sta::format_time [sta::worst_slack_cmd min] 1]"
close $before
report_power -corner slow > $reports/recover_power_before.txt

# DOWNSIZING
# Cells with slack beyond the margin are made smaller, or of a higher threshold voltage, and nothing is added. The
# margin is kept for the paths that the level's own timing does not see, such as those across the tile's edge.
# Only the nets of changed cells are routed again.
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $recover_setup_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $reports/recover_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer

# SETUP ON THE EXTRACTED WIRES
# Paths that the repair on global routes left short, across the tile's edge above all, are repaired on the
# extracted wires to a small margin. Only the nets of changed cells are routed again.
extract_for_timing $spef
global_route -start_incremental
repair_timing -setup -setup_margin $routed_setup_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $reports/recover_setup_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer

# HOLD ON THE EXTRACTED WIRES
# The repair on global routes keeps a hold margin against the difference between estimated and extracted wires;
# here the wires are extracted, so only what misses the small margin gets a delay cell.
extract_for_timing $spef
global_route -start_incremental
repair_timing -hold -hold_margin $recover_hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $reports/recover_hold_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer

# TIMING AFTER
extract_for_timing $spef
set after [open $reports/recover_after.txt w]
puts $after "setup [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $after "hold [sta::format_time [sta::worst_slack_cmd min] 1]"
close $after
report_power -corner slow > $reports/recover_power_after.txt

# OUTPUT
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
