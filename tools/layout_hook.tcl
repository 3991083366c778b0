# Settings of the layout tool's own, which every layout step reads after the constraints (flow/common/load.tcl).

# NOISE CURES
# The router's repair buffers, by default, the nets into the tiles and the wires over tiles and SRAMs against
# crosstalk, which no limit of sign-off asks for: 21,959 buffers in 20,151 nets at the top's global route in
# release 1.1 (RSZ-9972, 23,238 nets "into or over blocks"). Slew, capacitance and timing repair still run.
set_signoff_parts -noise_cures 0

# POWER OF THE WORKLOAD
# Placement and repairs price the power of the workload test, from the simulator's VCD of it on the RTL
# (POWER_VCD, made in tools.mk), at the scope that holds the level's ports; 1% of power is worth 1% of area, and
# registers' clock pins are priced by their clocks. The setting ends with each session, so every step sets it again.
# Power-1 trial TD: the tile read 16.03 mW in sign-off against 16.56 mW with the tool's own estimate of activity.
if {[info exists ::env(POWER_VCD)]} {
    set power_scopes {wgrad_engine wgrad_tb/dut wgrad_tile wgrad_tb/dut/u_tile_0}
    set_power_test -input_vcd $::env(POWER_VCD) -scope [dict get $power_scopes $::env(DESIGN_TOP)]
    set_opt_config -area_per_power 1
}
