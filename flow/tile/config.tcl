# FLOORPLAN
# The synthesized cells fill 68% of the core once they have grown by the share for scan, clock tree and repair.
set core_utilization 68
set cell_growth 18
set aspect_ratio 1.7
set core_margin 1.08

# ROUTING
set min_routing_layer M2
set max_routing_layer M6
set routing_adjustments {}

# PINS
# Each east port has its west twin at the same place in the list, at the same height.
set clock_port clk
set north_ports {clk rst_n scan_en op_data op_ctrl ps_data ps_valid}
set east_ports {sh_in scan_in}
set west_ports {sh_out scan_out}
set north_pin_layer M5
set side_pin_layer M4

# POWER
set supply_pin_layer M6

# SCAN
set scan_enable_port scan_en
set scan_chains 4

# SPARES
# A cluster holds the given count of each kind, and one tie cell. The kit has no two-input mux, so an AO22 with
# a spare inverter on its select stands in for one.
set spare_prefix spare_
set spare_rows 8
set spare_columns 4
set spare_kinds {inv nand nor ao flop}
set spare_masters {INVx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AO22x1_ASAP7_75t_R SDFHx1_ASAP7_75t_R}
set spare_counts {2 2 2 1 1}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_clock_net clk

# CLOCK TREE
# The tree is estimated on M5, which carries its trunks, and built of strong buffers so that it stays short.
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_max_skew 40
set clock_max_slew 60

# TIMING REPAIR
# Hold is repaired 10 ps past zero on global routes and again on the extracted wires after routing, since the tile
# reads a few picoseconds worse in flat timing of the top than alone. The input ports get 10 ps more through the
# constraints' port_hold_margin (wgrad_tile.sdc). In release 1.1 a margin of 20 everywhere took 2,444 hold buffers,
# most of them on scan hops, which switch with the data in functional mode.
# Setup is repaired 15 ps past zero: the tile's worst paths cross its edge (shift outputs, partial sums, shift inputs),
# and a margin of 5 left them at +1.5 ps after routing and -3.0 ps in the flow check of power-route-1, with no
# reserve for the top's view of them (design review P4).
set hold_margin 10
set port_hold_margin 10
set setup_margin 15

# Longest unbuffered wire that the repair on global routes leaves, in um (0 for no limit)
set max_wire_length 0

# RECOVERY AFTER ROUTING
# Under the 320 ps transition limit the shift outputs came out of routing 4.5 ps short of their budget, which the
# repair on global routes had not closed; the routed wires are repaired to 5 ps.
set recover_setup_margin 20
set routed_setup_margin 5
set recover_hold_margin 10

# FILL
# Plain fillers only: decap cells placed after routing can break spacing to the wires beside them.
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
