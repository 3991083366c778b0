source [file join [file dirname [info script]] .. common load.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Macro names of one master in index order, with the master's size in microns.
proc macros_of {master} {
    set names [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $master" *] {get_full_name $cell}]]
    set size [[ord::get_db] findMaster $master]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list $names [expr {[$size getWidth] / double($dbu)}] [expr {[$size getHeight] / double($dbu)}]]
}

# PIN TRACKS
# An SRAM's pins are 24 nm squares at its edge on M4. A track of the layer above that crosses such a pin draws the
# router's via onto it, whose enclosure breaks the end-of-line rules to the SRAM's supply rails beside the pin. Each
# SRAM is moved by less than a track pitch so that its pin column stands midway between two of those tracks.
set tech [ord::get_db_tech]
set upper_layer [$tech findRoutingLayer [expr {[[$tech findLayer M4] getRoutingLevel] + 1}]]
set upper_grid [$block findTrackGrid $upper_layer]
lassign [$upper_grid getGridPatternX 0] upper_origin upper_count upper_pitch

# Pin column of a master in its own frame, west and east x in database units, mirrored for MY.
proc pin_column {master orientation} {
    set west ""
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$mterm getBBox]
        if {$west eq "" || [$box xMin] < $west} {
            set west [$box xMin]
            set east [$box xMax]
        }
    }
    if {$orientation eq "MY"} {
        return [list [expr {[$master getWidth] - $east}] [expr {[$master getWidth] - $west}]]
    }
    return [list $west $east]
}

# Moves x, in microns, the least distance east (direction 1) or west (-1) that centres the pin column between two
# tracks of the layer above.
proc clear_of_tracks {x master orientation direction} {
    global dbu upper_origin upper_pitch
    lassign [pin_column $master $orientation] west east
    set start [expr {round($x * $dbu) + $west}]
    set aim [expr {($upper_pitch - ($east - $west)) / 2}]
    set shift [expr {($aim - ($start - $upper_origin)) % $upper_pitch}]
    if {$direction < 0 && $shift > 0} {
        set shift [expr {$shift - $upper_pitch}]
    }
    return [expr {$x + $shift / double($dbu)}]
}

# Places one macro flush with the top of the core and makes it fixed.
proc place_at_top {name x orientation height} {
    place_macro -macro_name $name -location [list $x [expr {$::core_top - $height}]] -orientation $orientation
    set inst [[ord::get_db_block] findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    puts [format "%-40s %-3s %8.3f %8.3f %8.3f %8.3f" $name $orientation [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    return $box
}

# WEST GROUP
# Output-gradient macros 0 to 3 and then the activation macros stand from the west end of the core eastward, pins
# facing the center. Each one after the first moves west to clear the tracks, so that no channel grows.
lassign [macros_of $row_buffer_master] rows row_width row_height
lassign [macros_of $activation_master] activations activation_width activation_height
set half [expr {[llength $rows] / 2}]
set row_cell [[ord::get_db] findMaster $row_buffer_master]
set activation_cell [[ord::get_db] findMaster $activation_master]
set boxes {}
set x [clear_of_tracks $core_left $row_cell MY 1]
foreach name [lrange $rows 0 [expr {$half - 1}]] {
    set box [place_at_top $name $x MY $row_height]
    lappend boxes $box
    set x [clear_of_tracks [expr {[$box xMax] / double($dbu) + $macro_channel}] $row_cell MY -1]
}
set x [clear_of_tracks [expr {[[lindex $boxes end] xMax] / double($dbu) + $macro_channel}] $activation_cell MY -1]
foreach name $activations {
    set box [place_at_top $name $x MY $activation_height]
    lappend boxes $box
    set x [clear_of_tracks [expr {[$box xMax] / double($dbu) + $macro_channel}] $activation_cell MY -1]
}

# EAST GROUP
# Output-gradient macros 7 to 4 and then the gradient banks stand from the east end of the core westward, pins
# facing the center, each after the first moved east.
lassign [macros_of $bank_master] banks bank_width bank_height
set bank_cell [[ord::get_db] findMaster $bank_master]
set x [clear_of_tracks [expr {$core_right - $row_width}] $row_cell R0 -1]
foreach name [lreverse [lrange $rows $half end]] {
    set box [place_at_top $name $x R0 $row_height]
    lappend boxes $box
    set x [clear_of_tracks [expr {[$box xMin] / double($dbu) - $macro_channel - $row_width}] $row_cell R0 1]
}
set x [clear_of_tracks [expr {[[lindex $boxes end] xMin] / double($dbu) - $macro_channel - $bank_width}] $bank_cell R0 1]
foreach name [lreverse $banks] {
    set box [place_at_top $name $x R0 $bank_height]
    lappend boxes $box
    set x [clear_of_tracks [expr {[$box xMin] / double($dbu) - $macro_channel - $bank_width}] $bank_cell R0 1]
}

# CHANNELS
# A hard blockage fills each channel between neighbouring macros over the height they share, so that the channels
# stay free for the macros' pin wiring.
set boxes [lsort -integer -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes]
for {set i 0} {$i < [llength $boxes] - 1} {incr i} {
    set west [lindex $boxes $i]
    set east [lindex $boxes [expr {$i + 1}]]
    set gap [expr {([$east xMin] - [$west xMax]) / double($dbu)}]
    if {$gap > $macro_channel + 0.5} {
        continue
    }
    set bottom [expr {max([$west yMin], [$east yMin]) / double($dbu)}]
    create_blockage -region [list [expr {[$west xMax] / double($dbu)}] $bottom [expr {[$east xMin] / double($dbu)}] $core_top]
}

# OUTPUT
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
