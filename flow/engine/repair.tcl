source [file join [file dirname [info script]] .. common load.tcl]

# PORT BUFFERS
# buffer_ports puts no buffer on a net into a dont_touch cell, so the reset bypass cells are released around it.
set_dont_use $dont_use
set bypass_cells [get_cells -hierarchical *u_bypass]
unset_dont_touch $bypass_cells
buffer_ports
set_dont_touch $bypass_cells

# DESIGN REPAIR
estimate_parasitics -placement
repair_design
report_worst_slack -max -digits 1
report_tns -digits 1

# OUTPUT
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
