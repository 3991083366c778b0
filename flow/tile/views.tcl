# TIMING VIEW OF ONE CORNER
# Each corner is written in a session of its own and without port drivers: a second corner's clock-to-output would
# leak into this one, and the driver of the clock port would count into every arc. The model leaves the flow's
# derates out, so the top derates the tile instances as it does its own cells.
set port_drivers 0
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. common load.tcl]
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

set corner $::env(VIEW_CORNER)
write_timing_model -library_name wgrad_tile_$corner -cell_name wgrad_tile $::env(OUTPUT)_$corner.lib
