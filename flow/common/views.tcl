# DRIVERS
# A timing view is written without port drivers, since the driver of the clock port would count into every arc. The
# SDC's driving cells are skipped in this session, so that each level's constraints serve unchanged.
proc set_driving_cell {args} {}

# TIMING VIEW OF ONE CORNER
# Each corner is written in a session of its own: a second corner's clock-to-output would leak into this one. The
# model leaves the flow's derates out, so the level above derates the instances as it does its own cells.
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# A level with a view for each sign-off mode loads that mode's SDC here, and its library and file name the mode.
set top $::env(DESIGN_TOP)
set name $::env(VIEW_CORNER)
if {[info exists ::env(VIEW_MODE)]} {
    set name $::env(VIEW_MODE)_$name
}
write_timing_model -library_name ${top}_$name -cell_name $top $::env(OUTPUT)_$name.lib
