# LIBRARIES AND NETLIST
foreach file $::env(LIB_FILES) {
    read_liberty $file
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)

# CONSTRAINTS OF ONE MODE
# The parasitics are read first, as in sign-off, so that the port budgets count from a register picked on the
# extracted clock tree. The references are those of the slow corner.
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc $::env(OUTPUT)
