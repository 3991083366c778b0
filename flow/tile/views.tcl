# VIEWS AT SS
# The views are written from one corner and without port drivers: the driver of the clock port would count into
# every arc, and a second corner's clock-to-output would leak into this one.
set port_drivers 0
source [file join [file dirname [info script]] .. common load.tcl]
estimate_parasitics -placement
write_timing_model -library_name wgrad_tile_ss -cell_name wgrad_tile $::env(OUTPUT)_ss.lib
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT).lef
