set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] load.tcl]
set_propagated_clock [all_clocks]

# TIMING BEFORE
set reports $::env(REPORTS)
read_spef $::env(SPEF_FILE)
report_worst_slack -max -digits 1 > $reports/eco_before.txt
report_worst_slack -min -digits 1 >> $reports/eco_before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/eco_before.txt

# REPAIR
# The fillers leave room for the new cells, and the incremental route rewires only the nets that the repair touched.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose
drt::check_drc -output_file $reports/eco_final_drc.rpt

# OUTPUT
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
write_verilog -remove_cells $filler_cells $::env(OUTPUT).v
write_sdc $::env(OUTPUT).sdc

# TIMING AFTER
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(OUTPUT).spef
read_spef $::env(OUTPUT).spef
report_worst_slack -max -digits 1 > $reports/eco_after.txt
report_tns -digits 1 >> $reports/eco_after.txt
report_worst_slack -min -digits 1 >> $reports/eco_after.txt
report_tns -min -digits 1 >> $reports/eco_after.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/eco_after.txt
