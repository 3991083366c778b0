# LIBRARIES
foreach file $::env(LEF_FILES) {
    read_lef $file
}
foreach file $::env(LIB_FILES) {
    read_liberty $file
}

# SETTINGS AND DESIGN
source $::env(FLOW_CONFIG)
read_db $::env(INPUT_DB)
set routed $::env(ROUTED)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(CHECK_REPORTS)
file mkdir $reports

# CONSTRAINTS
# A constraint that matches nothing is only a warning of the reader, so the messages of the reading are kept.
if {$routed} {
    set ::clock_tree_built 1
}
set status [catch {tee -file $reports/sdc.txt -quiet [list read_sdc $::env(SDC_FILE)]} message]
if {$status} {
    set file [open $reports/sdc.txt a]
    puts $file "read_sdc failed: $message"
    close $file
}
source $::env(RC_FILE)

# TIMING AT THE LOADED CORNER
if {$routed} {
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
    set parasitics $::env(SPEF_FILE)
} else {
    estimate_parasitics -placement
    set parasitics placement
}
check_setup -verbose > $reports/setup.txt
set file [open $reports/timing.txt w]
puts $file "database $::env(INPUT_DB)"
puts $file "parasitics $parasitics"
puts $file [format "setup_slack %.1f" [worst_slack -max]]
puts $file [format "setup_tns %.1f" [total_negative_slack -max]]
puts $file [format "hold_slack %.1f" [worst_slack -min]]
puts $file [format "hold_tns %.1f" [total_negative_slack -min]]
close $file

# PLACEMENT
set status [catch {check_placement -verbose -report_file_name $reports/placement_faults.txt} message]
set file [open $reports/placement.txt w]
if {$status} {
    puts $file "placement illegal: $message"
} else {
    puts $file "placement legal"
}
close $file

# ABUTMENT
# Two pins that touch, such as the shift and scan ports of neighbouring tiles, join without a wire.
proc boxes_touch {a b} {
    expr {[$a xMin] <= [$b xMax] && [$b xMin] <= [$a xMax] && [$a yMin] <= [$b yMax] && [$b yMin] <= [$a yMax]}
}

proc joined_by_abutment {net} {
    set iterms [$net getITerms]
    if {[llength $iterms] != 2 || [llength [$net getBTerms]] != 0} {
        return 0
    }
    boxes_touch [[lindex $iterms 0] getBBox] [[lindex $iterms 1] getBBox]
}

# MACROS
# A macro lies inside the core, overlaps no other macro, and each pin that the router reaches is centred on a
# track of its layer.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set tracks [dict create]
set faults {}
set file [open $reports/macros.txt w]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    puts $file [format "macro %s %s %s %s %.3f %.3f %.3f %.3f" $name [[$inst getMaster] getName] [$inst getOrient] \
        [$inst getPlacementStatus] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    if {![$inst isPlaced]} {
        lappend faults "unplaced $name"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "outside_core $name"
    }
    set off_track {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND} || [joined_by_abutment $net]} {
            continue
        }
        set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        set layer_name [$layer getName]
        if {![dict exists $tracks $layer_name]} {
            set grid [$block findTrackGrid $layer]
            set coordinates [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
            set lookup [dict create]
            foreach coordinate $coordinates {
                dict set lookup [expr {2 * $coordinate}] 1
            }
            dict set tracks $layer_name [list [$layer getDirection] $lookup]
        }
        lassign [dict get $tracks $layer_name] direction lookup
        set pin [$iterm getBBox]
        if {$direction eq "HORIZONTAL"} {
            set centre [expr {[$pin yMin] + [$pin yMax]}]
        } else {
            set centre [expr {[$pin xMin] + [$pin xMax]}]
        }
        if {![dict exists $lookup $centre]} {
            lappend off_track [format "%s on %s at %.4f" [[$iterm getMTerm] getName] $layer_name [expr {$centre / 2.0 / $dbu}]]
        }
    }
    if {[llength $off_track]} {
        lappend faults "off_track $name [llength $off_track] pins, such as [lindex $off_track 0]"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend faults "overlap [[lindex $macros $i] getName] [[lindex $macros $j] getName]"
        }
    }
}
foreach fault $faults {
    puts $file "fault $fault"
}
puts $file "macros [llength $macros] faults [llength $faults]"
close $file

# SUPPLY PINS
set supply_pins 0
set unconnected 0
set file [open $reports/supply.txt w]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            incr unconnected
            puts $file "unconnected [$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
puts $file "supply_pins $supply_pins unconnected $unconnected"
close $file

# ROUTING
# A net of two or more pins needs a wire once the design is routed, unless its two pins abut.
set file [open $reports/routing.txt w]
puts $file "routed $routed"
if {$routed} {
    set nets 0
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        incr nets
        if {[$net getWire] eq "NULL" && ![joined_by_abutment $net]} {
            incr unrouted
            puts $file "unrouted [$net getName]"
        }
    }
    puts $file "nets $nets unrouted $unrouted"
    foreach report $::env(DRC_REPORTS) {
        if {[file exists $report]} {
            puts $file "drc_report $report"
        } else {
            puts $file "drc_report_missing $report"
        }
    }
}
close $file

# NETLIST
# Cells without a timing model, such as taps and fillers, have no function and stay out of the netlist.
if {[info exists ::env(NETLIST_OUT)]} {
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {![$master isBlock] && [llength [get_lib_cells -quiet */[$master getName]]] == 0} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $::env(NETLIST_OUT)
}
