source [file join [file dirname [info script]] .. common load.tcl]

# DETAILED PLACEMENT
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# TIMING AT SS
set reports $::env(REPORTS)
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/place_timing.txt
report_tns -digits 1 >> $reports/place_timing.txt
report_worst_slack -min -digits 1 >> $reports/place_timing.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $reports/place_timing.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports/place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area > $reports/place_area.txt

# OUTPUT
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
