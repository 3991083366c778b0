set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] load.tcl]
set_propagated_clock [all_clocks]

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose

# ROUTING CHECK
set reports $::env(REPORTS)
drt::check_drc -output_file $reports/final_drc.rpt

# OUTPUT
# The database and DEF are written before extraction, which drops the router's patches.
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
write_verilog -remove_cells $filler_cells $::env(OUTPUT).v
write_sdc $::env(OUTPUT).sdc

# EXTRACTION
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(OUTPUT).spef
read_spef $::env(OUTPUT).spef

# TIMING AT BOTH CORNERS
report_worst_slack -max -digits 1 > $reports/final_timing.txt
report_tns -digits 1 >> $reports/final_timing.txt
report_worst_slack -min -digits 1 >> $reports/final_timing.txt
report_tns -min -digits 1 >> $reports/final_timing.txt
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $reports/final_timing.txt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 >> $reports/final_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
# Blocks' own insertion delays count, so that latency and skew cover every register of a hierarchy.
report_clock_latency -include_internal_latency -corner slow -digits 1 > $reports/final_clock.txt
report_clock_latency -include_internal_latency -corner fast -digits 1 >> $reports/final_clock.txt
report_clock_skew -corner slow -digits 1 >> $reports/final_clock.txt
report_clock_skew -hold -corner fast -digits 1 >> $reports/final_clock.txt
report_design_area > $reports/final_area.txt
