set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] load.tcl]
set_propagated_clock [all_clocks]

# DETAILED ROUTE
set reports $::env(REPORTS)
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer

# SECOND PASS
# Where the first call stops with violations, a second one goes on from its wires.
proc drc_count {report} {
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}
if {[drc_count $reports/route_drc.rpt] > 0} {
    file rename -force $reports/route_drc.rpt $reports/route_drc_first.rpt
    detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer
}

# ABUTTED PINS
# Pins of neighbouring blocks that touch, such as the shift and scan ports along the tile row, need no routing, but
# extraction annotates only nets with a wire: each such net gets one from the centre of one pin to the other's.
proc boxes_touch {a b} {
    expr {[$a xMin] <= [$b xMax] && [$b xMin] <= [$a xMax] && [$a yMin] <= [$b yMax] && [$b yMin] <= [$a yMax]}
}

set abutted 0
foreach net [[ord::get_db_block] getNets] {
    set iterms [$net getITerms]
    if {[llength $iterms] != 2 || [llength [$net getBTerms]] || [$net getWire] ne "NULL"} {
        continue
    }
    lassign $iterms first second
    set first_box [$first getBBox]
    set second_box [$second getBBox]
    if {![boxes_touch $first_box $second_box]} {
        continue
    }
    set layer [[lindex [[lindex [[$first getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set first_x [expr {([$first_box xMin] + [$first_box xMax]) / 2}]
    set first_y [expr {([$first_box yMin] + [$first_box yMax]) / 2}]
    set second_x [expr {([$second_box xMin] + [$second_box xMax]) / 2}]
    set second_y [expr {([$second_box yMin] + [$second_box yMax]) / 2}]
    if {$first_x != $second_x && $first_y != $second_y} {
        error "pins of net [$net getName] touch but share no centre line"
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $layer ROUTED
    $encoder addPoint $first_x $first_y
    $encoder addITerm $first
    $encoder addPoint $second_x $second_y
    $encoder addITerm $second
    $encoder end
    incr abutted
}
puts "$abutted nets of abutted pins wired"

# OUTPUT
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
