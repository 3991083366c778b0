# LIBRARIES
foreach file $::env(LEF_FILES) {
    read_lef $file
}
foreach file $::env(LIB_FILES) {
    read_liberty $file
}

# SETTINGS
source $::env(FLOW_CONFIG)

# DESIGN
# Routing layers need the rows of a floorplan, so a netlist gets them only in a later stage.
if {[info exists ::env(NETLIST)]} {
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN_TOP)
} else {
    read_db $::env(INPUT_DB)
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
}

# CONSTRAINTS AND WIRES
read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)

# TOOL SETTINGS
if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}
