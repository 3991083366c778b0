source [file join [file dirname [info script]] .. common load.tcl]

# PORT BUFFERS
estimate_parasitics -placement
# Ports get plain buffers: the smallest usable one is a delay cell, and the north ports have no time to spare.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# ELECTRICAL REPAIR
repair_design
global_connect

# OUTPUT
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
