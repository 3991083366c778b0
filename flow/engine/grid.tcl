source [file join [file dirname [info script]] .. common load.tcl]

# TAPS
# The halo cuts the rows out of the 10 um channels between macros.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch $strap_pitch -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch $strap_pitch -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $upper_strap_pitch -offset 3.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset 3.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches keep V6 and V8 arrays at the deck's spacing; the generator's own arrays stand too close.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILES
# The tiles' supply pins on M6 meet the M7 straps that cross the row.
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMS
# Close M5 straps over each SRAM take its M4 supply rails up to the M6 straps; the core's straps alone miss the
# narrow banks.
define_pdn_grid -name srams -macro -cells [list $row_buffer_master $activation_master $bank_master] -voltage_domains CORE
add_pdn_stripe -grid srams -layer M5 -width 0.12 -pitch 2.7 -offset 1.35
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# OUTPUT
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
