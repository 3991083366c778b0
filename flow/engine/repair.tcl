source [file join [file dirname [info script]] .. common load.tcl]

# PORT BUFFERS
set_dont_use $dont_use
buffer_ports

# DESIGN REPAIR
estimate_parasitics -placement
repair_design
report_worst_slack -max -digits 1
report_tns -digits 1

# OUTPUT
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
