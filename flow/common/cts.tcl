source [file join [file dirname [info script]] .. common corners.tcl]
source [file join [file dirname [info script]] .. common load.tcl]

set reports $::env(REPORTS)

# CLOCK TREE
# At the top, the tiles' clock pins are sinks that the builder balances by the insertion delay of the tile's timing
# view. The SRAMs' clock pins, whose views give no insertion delay, are balanced with the registers.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
    -max_slew $clock_max_slew

# PORT BUDGETS AFTER THE TREE
# The port delays count from the registers' mean clock arrival, which exists only now that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_latency -digits 1 > $reports/cts_clock.txt
report_clock_skew -digits 1 >> $reports/cts_clock.txt
report_clock_skew -hold -digits 1 >> $reports/cts_clock.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/cts_timing.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 >> $reports/cts_timing.txt
report_design_area

# OUTPUT
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
