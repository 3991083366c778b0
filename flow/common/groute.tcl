set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] load.tcl]
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# The capacity that the settings hold back: the row rails that the grid puts on M2 and the SRAM pins on M4 take
# tracks that the global router would otherwise count as free.
source [file join [file dirname [info script]] capacity.tcl]
set reports $::env(REPORTS)
global_route -congestion_report_file $reports/congestion.rpt -verbose

# TIMING REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/groute_timing.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 >> $reports/groute_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.txt
report_design_area

# OUTPUT
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
