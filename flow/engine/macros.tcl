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

# OUTPUT-GRADIENT BUFFER
# Macros 0 to 3 stand at the west end and 4 to 7 at the east end, each over its tile's half of the row, pins facing
# the center.
lassign [macros_of $row_buffer_master] rows row_width row_height
set half [expr {[llength $rows] / 2}]
set boxes {}
for {set j 0} {$j < $half} {incr j} {
    set x [expr {$core_left + $j * ($row_width + $macro_channel)}]
    lappend boxes [place_at_top [lindex $rows $j] $x MY $row_height]
}
set west_end [expr {$core_left + $half * $row_width + ($half - 1) * $macro_channel}]
for {set j $half} {$j < [llength $rows]} {incr j} {
    set k [expr {[llength $rows] - $j}]
    set x [expr {$core_right - $k * $row_width - ($k - 1) * $macro_channel}]
    lappend boxes [place_at_top [lindex $rows $j] $x R0 $row_height]
}
set east_start [expr {$core_right - $half * $row_width - ($half - 1) * $macro_channel}]

# ACTIVATION BUFFER
lassign [macros_of $activation_master] activations activation_width activation_height
set x [expr {$west_end + $macro_channel}]
foreach name $activations {
    lappend boxes [place_at_top $name $x MY $activation_height]
    set x [expr {$x + $activation_width + $macro_channel}]
}

# GRADIENT BANKS
lassign [macros_of $bank_master] banks bank_width bank_height
set count [llength $banks]
set x [expr {$east_start - $count * ($bank_width + $macro_channel)}]
foreach name $banks {
    lappend boxes [place_at_top $name $x R0 $bank_height]
    set x [expr {$x + $bank_width + $macro_channel}]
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
