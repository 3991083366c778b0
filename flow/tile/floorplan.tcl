source [file join [file dirname [info script]] .. common load.tcl]

# CELL AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# CORE SIZE
# The core width is a whole number of eight-site steps (0.432 um, nine M5 tracks), so that tiles abutted in a row
# keep one track grid. An even row count ends the core on the rail that it starts on.
set site asap7sc7p5t
set sites_per_step 8
set rows_per_step 2
foreach library [[ord::get_db] getLibs] {
    if {[set found [$library findSite $site]] ne "NULL"} {
        set site_width [expr {[$found getWidth] / double($dbu)}]
        set row_height [expr {[$found getHeight] / double($dbu)}]
    }
}
set core_target [expr {$cell_area * (1 + $cell_growth / 100.0) / ($core_utilization / 100.0)}]
set width_target [expr {sqrt($core_target / $aspect_ratio)}]
set step_width [expr {$sites_per_step * $site_width}]
set step_height [expr {$rows_per_step * $row_height}]
set core_width [expr {round($width_target / $step_width) * $step_width}]
set core_height [expr {round($aspect_ratio * $core_width / $step_height) * $step_height}]
puts [format "cell area %.1f um2, core %.3f x %.3f um, utilization %.1f%% before growth" \
    $cell_area $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

# ROWS AND TRACKS
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(TRACKS_FILE)

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# OUTPUT
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
