source [file join [file dirname [info script]] .. common load.tcl]

# GLOBAL PLACEMENT
set_dont_use $dont_use
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# OUTPUT
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
