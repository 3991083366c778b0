# FLOORPLAN
# The core is as wide as the tile row, and high enough for 62% utilization once the synthesized cells have grown
# by the share for scan, clock tree, hold and repair buffers. That share was 74% on the routed top at C = 4
# (engine-route-6) and gave 61.5% in release 1.1. With buffers for length only and hold repaired on the extracted
# wires it is about 36% (power-1 trial E2, which read 60% in the 1.1 outline). The floorplan rounds the rows up to a
# whole number of M4 track pitches.
set site_name asap7sc7p5t
set core_utilization 62
set cell_growth 36
set core_margin 1.08

# ROUTING
# At C = 5 the band under the activation macros and gradient banks carries the buses of the west macro group to the
# center. Global routing counted M2 free under its rails, left no overflow, and detailed routing stopped with 725
# violations there, on M2 and M4 (engine-route-7). M2 therefore gives up 35% of its capacity over the rows, where
# the rails and their via stacks stand, and nothing in the strips without rows, such as the macros' halos, where the
# last tracks of overflow stood (engine-route-11). M6 gives up nothing: its straps are obstructions that the global
# router counts itself, and the 15% held back there left the horizontal edges over and beside the macros, where
# M6 is the only free horizontal layer, one track short (engine-route-11). Adjustments of 0.2 on M2 and M4, what
# the rails and their via stacks take, left the router oscillating between one and three violations
# (engine-route-10 trials).
set min_routing_layer M2
set max_routing_layer M7
set routing_adjustments {M3 0.1 M4 0.25 M5 0.1}
set row_adjustments {M2 0.35}
set routing_rounds 100

# TILE ROW
set tile_master wgrad_tile

# MACROS
set row_buffer_master fakeram_256x128
set activation_master fakeram_256x64
set bank_master fakeregfile_128x64
set macro_channel 10.0
# Rows stop this far from a macro's side, so a 10 um channel holds no row and no cell. Under a macro they stop 3 um
# short: at 2 um the last track of overflow stood in the rows just under the activation macros' and banks' lower
# edges, where the input stream's buses pass (engine-route-11).
set macro_halo_x 5.0
set macro_halo_y 3.0

# PINS
set pin_layer M5
set pin_pitch 0.144

# POWER GRID
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
# Straps at 5.4 um on M5 and M6 and 10.8 um above hold the static drop under the 2% share of the top at the
# planned SRAM powers; straps twice as far apart dropped 6% on VDD.
set strap_pitch 5.4
set upper_strap_pitch 10.8
set mesh_pitch 10.8
set mesh_width 1.6

# SCAN
# Chains 0 to 3 run through the tile row in the RTL. The top's flops form chains 4 to 6 on clk and chain 7 on
# axil_clk.
set scan_enable_port scan_en
set scan_clk_chains {4 5 6}
set scan_axil_chain 7
set scan_strip_height 10.8

# PLACEMENT
# The top's standard cells fill 15% of the area that the tiles and macros leave. At a target density of 0.6 the
# placer packed the reduction over the row's center, where the partial-sum buses of all eight tiles converge, and
# global routing overflowed along the tile row's edge (engine-route-9). At 0.4 that band routes clean.
set place_density 0.40
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# SPARES
# A cluster holds the given count of each kind, and one tie cell. The kit has no two-input mux, so an AO22 with
# a spare inverter on its select stands in for one.
# Grid cells over the tiles, macros and channels hold no row, so only some get a cluster. A grid of 10 by 20 gave 85
# clusters on the 936 rows of releases 1.0 and 1.1 and gives 77 on the 912 rows of release 1.2. A grid of 10 by 23
# gives 85 on 912 rows (power-route-4), but there the input stream's port paths read -3.7 ps of setup in hierarchy
# timing at SS (-50 ps at global route), and the grid went back to 10 by 20; the pending list holds the count.
# With spare_grid_span set to rows, the grid spans the rows' extent instead of the core: 8 by 17 so gave 88
# clusters on power-route-6, which passed the flow checks and hierarchy timing but has had no sign-off run.
set spare_prefix spare_
set spare_rows 10
set spare_columns 20
set spare_kinds {inv nand nor ao flop}
set spare_masters {INVx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AO22x1_ASAP7_75t_R SDFHx1_ASAP7_75t_R}
set spare_counts {2 2 2 1 1}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_clock_net clk

# CLOCK TREE
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_max_skew 40
set clock_max_slew 60

# TIMING REPAIR
# A scan hop of the reduction lost 20 ps of hold from the global routes to the extracted layout (engine-route-10
# trials), which release 1.1 covered with a margin of 30 ps on every endpoint. Hold is now repaired 10 ps past zero
# on global routes and once more on the extracted wires after routing, where only the hops that need it get cells.
set hold_margin 10
set setup_margin 5

# Long nets are buffered for length alone, and not against crosstalk (tools/layout_hook.tcl). Without any buffer on
# them, the nets into the gradient banks crowded the banks' pin columns and detailed routing stopped with 27 to 51
# violations there (power-1 trial T1).
set max_wire_length 100

# RECOVERY AFTER ROUTING
# The stage times the ports against reference registers picked with both corners loaded. On power-route-2 it stopped
# at +12.1 ps with a margin of 10, and the flow check's session, at SS alone, read -9.2 ps on the drain's outputs
# (read pointer to m_axis_tdata): a margin of 30 covers that difference.
set recover_setup_margin 30
set routed_setup_margin 5
set recover_hold_margin 5

# ELECTRICAL ECO ON THE ROUTED TOP
# Top sign-off 7 read 320.7 ps of slew at SS on hold26684/A (power-route-3), against the kit's limit of 320 ps; the
# flow's own extraction read 314.4 ps on that pin, 2% less, and no other pin above 280 ps. The routed top is
# repaired 10% inside the slew and capacitance limits, which leaves five times that difference in hand.
set eco_slew_margin 10
set eco_cap_margin 10

# FILL
# Plain fillers only: decap cells placed after routing can break spacing to the wires beside them.
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
