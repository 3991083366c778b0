# GLOBAL ROUTING CAPACITY
# Each layer of routing_adjustments gives up that share of its capacity everywhere. Each layer of row_adjustments,
# where the settings have it, gives up its share only over the standard-cell rows, whose rails and their via stacks
# take the tracks that the global router would otherwise count as free: strips without rows, such as the channels
# and the halos under the macros, keep their whole capacity. Rows of equal extent that follow each other form one
# region.
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
if {[info exists row_adjustments] && [llength $row_adjustments]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set spans {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend spans [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
    }
    set regions {}
    dict for {span heights} $spans {
        lassign $span x_min x_max
        set heights [lsort -integer -index 0 $heights]
        lassign [lindex $heights 0] y_min y_max
        foreach height [lrange $heights 1 end] {
            lassign $height low high
            if {$low <= $y_max} {
                set y_max [expr {max($y_max, $high)}]
                continue
            }
            lappend regions [list $x_min $y_min $x_max $y_max]
            lassign $height y_min y_max
        }
        lappend regions [list $x_min $y_min $x_max $y_max]
    }
    foreach {layer adjustment} $row_adjustments {
        foreach region $regions {
            set_global_routing_region_adjustment [lmap value $region { expr {$value / double($dbu)} }] \
                -layer $layer -adjustment $adjustment
        }
    }
    puts "row adjustments: [llength $regions] regions of rows"
}
