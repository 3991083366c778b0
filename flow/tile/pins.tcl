source [file join [file dirname [info script]] .. common load.tcl]

# EDGES AND TRACKS
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set north_tracks [lmap x [[$block findTrackGrid [$tech findLayer $north_pin_layer]] getGridX] {expr {$x / double($dbu)}}]
set side_tracks [lmap y [[$block findTrackGrid [$tech findLayer $side_pin_layer]] getGridY] {expr {$y / double($dbu)}}]

# TRACK CLAIMS
# Pins keep one free track between them. claim_near takes the free track nearest to a place, claim_next the first
# free one after a track.
set claimed [dict create north {} side {}]

proc free_track {edge tracks index} {
    if {$index < 0 || $index >= [llength $tracks]} {
        return 0
    }
    foreach used [dict get $::claimed $edge] {
        if {abs($used - $index) < 2} {
            return 0
        }
    }
    return 1
}

proc nearest_track {tracks place} {
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set index [expr {round(($place - [lindex $tracks 0]) / $pitch)}]
    return [expr {min(max($index, 0), [llength $tracks] - 1)}]
}

proc claim_near {edge tracks place} {
    set first [nearest_track $tracks $place]
    for {set offset 0} {$offset < [llength $tracks]} {incr offset} {
        foreach index [list [expr {$first + $offset}] [expr {$first - $offset}]] {
            if {[free_track $edge $tracks $index]} {
                dict lappend ::claimed $edge $index
                return $index
            }
        }
    }
    error "no free track on the $edge edge near $place um"
}

proc claim_next {edge tracks after} {
    for {set index [expr {$after + 1}]} {$index < [llength $tracks]} {incr index} {
        if {[free_track $edge $tracks $index]} {
            dict lappend ::claimed $edge $index
            return $index
        }
    }
    error "no free track on the $edge edge after track $after"
}

# PORTS
set ports [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {![regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        set base $name
        set bit 0
    }
    dict set ports $base $bit $name
}
foreach base [dict keys $ports] {
    if {$base ni [concat $north_ports $east_ports $west_ports]} {
        error "port $base has no edge"
    }
}

# NORTH EDGE
# The clock is at the centre. Each lane's operand bits are spread over the width of that lane, lane 0 west, and
# the controls and partial sums stand together at the centre.
set center [expr {$core_left + $core_width / 2}]
set north_pins [dict create]
dict set north_pins $clock_port [claim_near north $north_tracks $center]
set lane_width [expr {$core_width / 8}]
dict for {bit name} [dict get $ports op_data] {
    set place [expr {$core_left + ($bit / 16 + (($bit % 16) + 0.5) / 16.0) * $lane_width}]
    dict set north_pins $name [claim_near north $north_tracks $place]
}
set group {}
foreach base {op_ctrl rst_n scan_en ps_data ps_valid} {
    foreach bit [lsort -integer [dict keys [dict get $ports $base]]] {
        lappend group [dict get $ports $base $bit]
    }
}
set track_pitch [expr {[lindex $north_tracks 1] - [lindex $north_tracks 0]}]
set index [nearest_track $north_tracks [expr {$center - 1.3 * [llength $group] * $track_pitch}]]
foreach name $group {
    set index [claim_next north $north_tracks $index]
    dict set north_pins $name $index
}
dict for {name index} $north_pins {
    place_pin -pin_name $name -layer $north_pin_layer -location [list [lindex $north_tracks $index] $die_height] \
        -force_to_die_boundary
}

# EAST AND WEST EDGES
# Each input on the east edge has its output on the west edge at the same height, so that abutted tiles join.
# The shift path runs high, near the lanes; scan chain i enters and leaves in the ith quarter from the bottom.
set side_pins [dict create]
set shift_bits [llength [dict keys [dict get $ports sh_in]]]
set shift_center [expr {$core_bottom + 0.8 * $core_height}]
set side_pitch [expr {[lindex $side_tracks 1] - [lindex $side_tracks 0]}]
foreach bit [lsort -integer [dict keys [dict get $ports sh_in]]] {
    set place [expr {$shift_center + 4 * ($bit - $shift_bits / 2.0) * $side_pitch}]
    dict set side_pins $bit [claim_near side $side_tracks $place]
    place_pin -pin_name [dict get $ports sh_in $bit] -layer $side_pin_layer \
        -location [list $die_width [lindex $side_tracks [dict get $side_pins $bit]]] -force_to_die_boundary
    place_pin -pin_name [dict get $ports sh_out $bit] -layer $side_pin_layer \
        -location [list 0 [lindex $side_tracks [dict get $side_pins $bit]]] -force_to_die_boundary
}
foreach chain [lsort -integer [dict keys [dict get $ports scan_in]]] {
    set place [expr {$core_bottom + ($chain + 0.5) * $core_height / $scan_chains}]
    set y [lindex $side_tracks [claim_near side $side_tracks $place]]
    place_pin -pin_name [dict get $ports scan_in $chain] -layer $side_pin_layer -location [list $die_width $y] \
        -force_to_die_boundary
    place_pin -pin_name [dict get $ports scan_out $chain] -layer $side_pin_layer -location [list 0 $y] \
        -force_to_die_boundary
}

# OUTPUT
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
