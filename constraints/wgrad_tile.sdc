# CLOCK
if {![info exists clock_period]} {
    set clock_period 900
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Only the sign-off modes hold scan_en. The layout leaves it free so that hold repair sees the shift paths too.
if {[info exists scan_enable]} {
    set_case_analysis $scan_enable [get_ports scan_en]
}

# DRIVERS AND LOADS
# Timing views are written without drivers, which would otherwise count into every arc of the view.
if {![info exists port_drivers] || $port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# TRANSITION LIMIT
# The kit's SIMPLE cells give their outputs no limit of their own, so the design-wide one holds every pin.
set_max_transition 320 [current_design]

# NORTH PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set north_inputs [get_ports {op_data[*] op_ctrl[*] rst_n scan_en}]
set north_outputs [get_ports {ps_data[*] ps_valid}]
set_input_delay {*}$outside -max 585 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 585 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# EAST AND WEST PORTS
set east_inputs [get_ports {sh_in[*] scan_in[*]}]
set west_outputs [get_ports {sh_out[*] scan_out[*]}]
set_input_delay {*}$outside -max 700 $east_inputs
set_input_delay {*}$outside -min 20 $east_inputs
set_output_delay {*}$outside -max 650 $west_outputs
set_output_delay {*}$outside -min -40 $west_outputs

# LAYOUT HOLD MARGIN AT THE INPUTS
# Layout only: the flow repairs hold at the input ports this much further than inside the tile, because sign-off
# read the input hold at FF 15 ps below the flow's own report (op_data to capture_data at C = 5). Sign-off's modes
# leave port_hold_margin unset.
if {[info exists port_hold_margin]} {
    set_input_delay {*}$outside -min [expr {-$port_hold_margin}] $north_inputs
    set_input_delay {*}$outside -min [expr {20 - $port_hold_margin}] $east_inputs
}
