source [file join [file dirname [info script]] .. common load.tcl]

# CORE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tiles [get_cells -filter "ref_name == $tile_master" *]
set tile_width [[[ord::get_db] findMaster $tile_master] getWidth]
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $site_name]] ne "NULL"} {
        set site $found
    }
}
set site_width [$site getWidth]
set row_width [expr {[llength $tiles] * $tile_width}]
if {$row_width % $site_width} {
    error "the tile row, [expr {$row_width / double($dbu)}] um, is no whole number of sites"
}
initialize_floorplan -site $site_name -rows $core_rows -sites [expr {$row_width / $site_width}] -core_space $core_margin

# TRACKS
source $::env(TRACKS_FILE)
align_tracks
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# OUTPUT
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
