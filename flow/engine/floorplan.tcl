source [file join [file dirname [info script]] .. common load.tcl]

# CORE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tiles [get_cells -filter "ref_name == $tile_master" *]
set tile [[ord::get_db] findMaster $tile_master]
set tile_width [$tile getWidth]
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

# ROWS ON THE PIN TRACKS
# The SRAMs stand flush with the top of the core and the tiles with its bottom, and both have their pins on M4
# tracks. The core's height is rounded up to a whole number of that layer's track pitch, so that the same track
# offset serves both edges.
proc greatest_divisor {a b} {
    while {$b} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return $a
}
set pin_layers {}
foreach mterm [$tile getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            set layer [$shape getTechLayer]
            if {[lsearch -exact $pin_layers $layer] < 0} {
                lappend pin_layers $layer
            }
        }
    }
}
# CORE HEIGHT
# The core is as wide as the tile row. Its height gives the target utilization to the synthesized cells, grown by
# the share that scan, the clock tree and repair add, together with the tiles and the SRAMs.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set row_height [$site getHeight]
set core_target [expr {($cell_area * (1 + $cell_growth / 100.0) + $macro_area) / ($core_utilization / 100.0)}]
set rows [expr {int(ceil($core_target * $dbu * $dbu / $row_width / $row_height))}]
if {$rows % 2} {
    incr rows
}
puts [format "cells %.1f um2, macros %.1f um2, core %.3f um wide, %d rows for %.1f um2" $cell_area $macro_area \
    [expr {$row_width / double($dbu)}] $rows $core_target]
set target_rows $rows
foreach layer $pin_layers {
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set pitch [$layer getPitchY]
        set step [expr {$pitch / [greatest_divisor $row_height $pitch]}]
        set rows [expr {$step * int(ceil($rows / double($step)))}]
    }
}
if {$rows != $target_rows} {
    puts "core of $rows rows in place of $target_rows, a whole number of pin track pitches high"
}
initialize_floorplan -site $site_name -rows $rows -sites [expr {$row_width / $site_width}] -core_space $core_margin

# RESET BYPASS CELLS
# Case analysis of test_mode cuts the raw resets only at these four cells, so placement and repair must leave them
# as synthesis mapped them.
set bypass_cells [get_cells -hierarchical *u_bypass]
if {[llength $bypass_cells] != 4} {
    error "[llength $bypass_cells] reset bypass cells found, expected 4"
}
set_dont_touch $bypass_cells

# TRACKS
# The tile's pins lie on its own tracks, which start from its corner. The pin layers' tracks are shifted by the
# core's corner, where the tile row starts, so that the tiles' pins land on the top's tracks.
source $::env(TRACKS_FILE)
set core [$block getCoreArea]
foreach layer $pin_layers {
    set grid [$block findTrackGrid $layer]
    set patterns {}
    foreach axis {X Y} origin [list [$core xMin] [$core yMin]] {
        lassign [$grid getGridPattern$axis 0] offset count pitch
        lappend patterns [expr {($offset + $origin) % $pitch}] $pitch
    }
    odb::dbTrackGrid_destroy $grid
    lassign $patterns x_offset x_pitch y_offset y_pitch
    make_tracks [$layer getName] -x_offset [expr {$x_offset / double($dbu)}] -x_pitch [expr {$x_pitch / double($dbu)}] \
        -y_offset [expr {$y_offset / double($dbu)}] -y_pitch [expr {$y_pitch / double($dbu)}]
    puts [format "%s tracks from %.3f in x and %.3f in y" [$layer getName] [expr {$x_offset / double($dbu)}] \
        [expr {$y_offset / double($dbu)}]]
}
align_tracks
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# OUTPUT
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
