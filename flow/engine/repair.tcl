source [file join [file dirname [info script]] .. common load.tcl]

# PORT BUFFERS
set_dont_use $dont_use
buffer_ports

# RESET BYPASS CELLS
# Case analysis of test_mode cuts the raw resets only at these four cells, so repair must leave them as they are.
# They are held only after the port buffers, which buffer_ports would not put on a net into a held cell.
set bypass_cells [get_cells -hierarchical *u_bypass]
if {[llength $bypass_cells] != 4} {
    error "[llength $bypass_cells] reset bypass cells found, expected 4"
}
set_dont_touch $bypass_cells

# DESIGN REPAIR
estimate_parasitics -placement
repair_design
report_worst_slack -max -digits 1
report_tns -digits 1

# OUTPUT
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
