set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. common load.tcl]
set_propagated_clock [all_clocks]

# DETAILED ROUTE
set reports $::env(REPORTS)
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer

# OUTPUT
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
