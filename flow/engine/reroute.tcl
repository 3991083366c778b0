set ::clock_tree_built 1
source [file join [file dirname [info script]] .. common corners.tcl]
source [file join [file dirname [info script]] .. common load.tcl]
set_propagated_clock [all_clocks]

# CAPACITY
source [file join [file dirname [info script]] .. common capacity.tcl]

# GLOBAL ROUTE OF THE REPAIRED TOP
# The repair on global routes adds some 25,000 buffers at the top, and the incremental update of the routes that
# follows it left up to 1,070 tracks of overflow where a new global route of the whole design left 36 to 51, one
# track each on edges that still have free tracks. Detailed routing starts from this one. Giving the rounds turns off
# the early end.
# The router writes its congestion report only where edges are left over their capacity, so an earlier run's report
# is removed first, and an empty one stands for a route without overflow, which the congestion map reads as such.
set reports $::env(REPORTS)
set congestion_report $reports/congestion_rerouted.rpt
file delete -force $congestion_report
global_route -congestion_iterations $routing_rounds -congestion_report_file $congestion_report -verbose
if {![file exists $congestion_report]} {
    close [open $congestion_report w]
}

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# OUTPUT
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
