source [file join [file dirname [info script]] .. common load.tcl]

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.7
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# OUTPUT
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
