source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# ROWS
# Row segments and the spans that cells and hard blockages already cover, both keyed by the rows' y. Spares go
# into the gaps, so that placed cells keep their places.
set segments [dict create]
set taken [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
}
set row_base [tcl::mathfunc::min {*}[dict keys $segments]]

# Rows from y_min up to y_max, by their y.
proc rows_between {y_min y_max} {
    global row_base row_height segments
    set ys {}
    set y [expr {$row_base + max(0, ($y_min - $row_base) / $row_height) * $row_height}]
    for {} {$y < $y_max} {incr y $row_height} {
        if {$y + $row_height > $y_min && [dict exists $segments $y]} {
            lappend ys $y
        }
    }
    return $ys
}

proc cover {box} {
    global taken
    foreach y [rows_between [$box yMin] [$box yMax]] {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}

foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        cover [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        cover [$blockage getBBox]
    }
}

# FREE SPOTS
# The site nearest to (x, y) where a cell of the given width fits into a gap of a row no more than spare_search
# rows away, as {x y orientation}, or an empty list.
proc free_spot {x y width} {
    global segments taken site_width row_height spare_search
    set best {}
    set best_distance {}
    set reach [expr {$spare_search * $row_height}]
    foreach row_y [rows_between [expr {$y - $reach}] [expr {$y + $reach}]] {
        set spans [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
        foreach segment [dict get $segments $row_y] {
            lassign $segment start end orientation
            set gaps {}
            set gap_start $start
            foreach span [lsort -integer -index 0 $spans] {
                lassign $span span_start span_end
                if {$span_end <= $start || $span_start >= $end} {
                    continue
                }
                lappend gaps [list $gap_start $span_start]
                set gap_start [expr {max($gap_start, $span_end)}]
            }
            lappend gaps [list $gap_start $end]
            foreach gap $gaps {
                lassign $gap gap_start gap_end
                set low [expr {$start + (($gap_start - $start + $site_width - 1) / $site_width) * $site_width}]
                set high [expr {$start + ((min($gap_end, $end) - $width - $start) / $site_width) * $site_width}]
                if {$low > $high} {
                    continue
                }
                set aim [expr {$start + (($x - $start) / $site_width) * $site_width}]
                set spot_x [expr {min(max($aim, $low), $high)}]
                set distance [expr {abs($spot_x - $x) + abs($row_y - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best [list $spot_x $row_y $orientation]
                    set best_distance $distance
                }
            }
        }
    }
    return $best
}

proc on_row {x y} {
    global segments
    foreach row_y [rows_between $y [expr {$y + 1}]] {
        foreach segment [dict get $segments $row_y] {
            if {[lindex $segment 0] <= $x && $x < [lindex $segment 1]} {
                return 1
            }
        }
    }
    return 0
}

# SPARE CLUSTERS
# One cluster stands at the centre of each cell of a grid over the core (or the rows' extent, below) that falls on
# a row; grid cells over macros, tiles, halos and channels get none. Every input of a cluster is tied to its own
# TIELO, and the flop's clock joins the level's clock so that the tree reaches it. Gates, tie cell and tie net are
# dont_touch, so that repair neither sizes nor removes them. The flop stays free, because the tree builder stops at
# a dont_touch flop.
set spare_search 12
set clock_net [$block findNet $spare_clock_net]
if {$clock_net eq "NULL"} {
    error "no clock net $spare_clock_net for the spare flops"
}
set tie_master [[ord::get_db] findMaster $spare_tie]
if {$tie_master eq "NULL"} {
    error "no cell $spare_tie"
}
# The grid spans the core, or with spare_grid_span set to rows the extent of the rows, so that the count does not
# depend on where the grid's rows fall against hard blocks that hold no rows.
set grid $core
if {[info exists spare_grid_span] && $spare_grid_span eq "rows"} {
    set boxes {}
    foreach row [$block getRows] {
        lappend boxes [$row getBBox]
    }
    set grid [odb::Rect]
    $grid init [tcl::mathfunc::min {*}[lmap b $boxes {$b xMin}]] [tcl::mathfunc::min {*}[lmap b $boxes {$b yMin}]] \
        [tcl::mathfunc::max {*}[lmap b $boxes {$b xMax}]] [tcl::mathfunc::max {*}[lmap b $boxes {$b yMax}]]
}
set column_pitch [expr {[$grid dx] / double($spare_columns)}]
set row_pitch [expr {[$grid dy] / double($spare_rows)}]
set clusters 0
set counts [dict create]

proc place_spare {inst x y} {
    global dbu
    set master [$inst getMaster]
    set spot [free_spot $x $y [$master getWidth]]
    if {$spot eq ""} {
        error "no room for [$inst getName] near [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um"
    }
    lassign $spot spot_x spot_y orientation
    $inst setOrient $orientation
    $inst setLocation $spot_x $spot_y
    $inst setPlacementStatus PLACED
    cover [$inst getBBox]
}

for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        set x [expr {round([$grid xMin] + ($column + 0.5) * $column_pitch)}]
        set y [expr {round([$grid yMin] + ($row + 0.5) * $row_pitch)}]
        if {![on_row $x $y]} {
            continue
        }
        set name ${spare_prefix}${row}_${column}
        set tie [odb::dbInst_create $block $tie_master ${name}_tie0]
        set tie_net [odb::dbNet_create $block ${name}_low]
        foreach mterm [$tie_master getMTerms] {
            if {[$mterm getIoType] eq "OUTPUT"} {
                [$tie findITerm [$mterm getName]] connect $tie_net
            }
        }
        place_spare $tie $x $y
        $tie setDoNotTouch 1
        foreach kind $spare_kinds master_name $spare_masters count $spare_counts {
            set master [[ord::get_db] findMaster $master_name]
            if {$master eq "NULL"} {
                error "no cell $master_name"
            }
            for {set index 0} {$index < $count} {incr index} {
                set inst [odb::dbInst_create $block $master ${name}_${kind}${index}]
                set clocked 0
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] eq "CLOCK"} {
                        $iterm connect $clock_net
                        set clocked 1
                    } elseif {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
                        $iterm connect $tie_net
                    }
                }
                place_spare $inst $x $y
                if {!$clocked} {
                    $inst setDoNotTouch 1
                }
                dict incr counts $master_name
            }
        }
        $tie_net setDoNotTouch 1
        dict incr counts $spare_tie
        incr clusters
    }
}
if {$clusters == 0} {
    error "no spare cluster found a row"
}
global_connect

# LEGALIZATION
detailed_placement
check_placement -verbose

# REPORTS
set reports $::env(REPORTS)
set file [open $reports/spares.txt w]
puts $file "clusters $clusters of a $spare_rows x $spare_columns grid"
dict for {master count} $counts {
    puts $file "$master $count"
}
close $file
puts "spares: $clusters clusters, [tcl::mathop::+ {*}[dict values $counts]] cells"
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

# OUTPUT
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
