# LIBRARIES AND NETLISTS
# One corner a session: with two corners loaded the fast view of a macro would take the slow clock-to-output.
foreach file $::env(LIB_FILES) {
    read_liberty $file
}
foreach file $::env(NETLIST_FILES) {
    read_verilog $file
}
link_design $::env(DESIGN_TOP)
set_cmd_units -time ps

set analysis $::env(ANALYSIS)
set flat [expr {$analysis eq "flat"}]
set output $::env(OUTPUT)
set tiles [get_cells * -filter "ref_name == $::env(TILE_TOP)"]
if {![llength $tiles]} {
    error "no instance of $::env(TILE_TOP) in $::env(DESIGN_TOP)"
}

# PARASITICS
# Flat, each tile instance takes the tile's own extraction under its path; on views the tile is a Liberty cell.
read_spef $::env(TOP_SPEF)
if {$flat} {
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
    }
}
report_parasitic_annotation -report_unannotated > $output/${analysis}_annotation.txt

# CONSTRAINTS
# The parasitics are read first, as in sign-off, so that the port budgets count from a register picked on the
# extracted clock tree.
# Flat, the port budgets count from the register that the views session picked (the SDC's port_budget_reference),
# which that session wrote before this one starts.
set ::clock_tree_built 1
if {$flat} {
    set table [open $output/views_references.csv]
    gets $table
    while {[gets $table line] >= 0} {
        lassign [split $line ,] clock pin
        set ::port_reference($clock) $pin
    }
    close $table
    if {![array exists ::port_reference]} {
        error "no port budget reference in $output/views_references.csv"
    }
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# PORT BUDGET REFERENCES
# The port budgets count from the register whose clock arrival lies nearest the mean of the top's registers on the
# tiles' views; the flat session takes the same register. Each reference is written with its arrival, and the check
# fails where the two sessions' references differ.
set table [open $output/${analysis}_references.csv w]
puts $table "clock,pin,early_ps,late_ps"
foreach clock [all_clocks] {
    set reference [port_budget_reference [get_name $clock]]
    set at [lsearch $reference -reference_pin]
    if {$at < 0} {
        error "no reference register for [get_name $clock]"
    }
    set pin [lindex $reference $at+1]
    puts $table "[get_name $clock],[get_full_name $pin],[get_property $pin arrival_min_rise],[get_property $pin arrival_max_rise]"
}
close $table

# The timer keeps the reduced wires of the arrivals that the SDC asked for, which miss its later port loads, so
# the top's parasitics are read again.
read_spef $::env(TOP_SPEF)

# WORST SLACK
set table [open $output/${analysis}_slack.csv w]
puts $table "check,worst_ps,tns_ps"
puts $table "setup,[sta::worst_slack -max],[sta::total_negative_slack -max]"
puts $table "hold,[sta::worst_slack -min],[sta::total_negative_slack -min]"
close $table
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# WORST PATHS
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $output/${analysis}_setup_paths.txt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 > $output/${analysis}_hold_paths.txt

# TILE PORT SLACK
# Flat, a tile port is a hierarchical pin, which has no timing of its own. Its paths are read at the leaf pins
# of the tile's net behind it: the loads of an input, the driver of an output. An output net that also loads
# cells inside the tile would mix in paths that miss the port, so it is written as shared and fails the check.
proc worst_slack {pins property} {
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {![string is double -strict $slack] || [string match -nocase *inf* $slack]} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        return unconstrained
    }
    return $worst
}

set table [open $output/${analysis}_ports.csv w]
puts $table "instance,port,direction,pins,setup_ps,hold_ps"
foreach tile $tiles {
    set instance [get_full_name $tile]
    foreach pin [get_pins -of_objects $tile] {
        set port [get_property $pin name]
        if {$port in $::env(TILE_CLOCK_PORTS)} {
            continue
        }
        set direction [get_property $pin direction]
        set leaves [list $pin]
        set shared 0
        if {$flat} {
            set leaves {}
            foreach leaf [get_pins -of_objects [get_nets $instance/$port]] {
                if {[get_property $leaf is_hierarchical]} {
                    continue
                }
                if {[get_property $leaf direction] eq $direction} {
                    lappend leaves $leaf
                } elseif {$direction eq "output"} {
                    set shared 1
                }
            }
        }
        set names [join [lmap leaf $leaves { get_full_name $leaf }] " "]
        if {$shared} {
            puts $table "$instance,$port,$direction,$names,shared,shared"
        } else {
            puts $table "$instance,$port,$direction,$names,[worst_slack $leaves slack_max],[worst_slack $leaves slack_min]"
        }
    }
}
close $table

# CLOCK ARRIVAL AT THE SINKS
# Every register of the top and of the tiles, and every clock pin of the SRAMs, which includes write clocks that
# clock no register of their model. Clock gates are part of the tree and no sink.
if {$flat} {
    set srams {}
    foreach name $::env(SRAM_CELLS) {
        foreach cell [get_cells -hierarchical * -filter "ref_name == $name"] {
            dict set srams [get_full_name $cell] $cell
        }
    }
    set tile_names [lmap tile $tiles { get_full_name $tile }]
    set clocked {}
    set table [open $output/clock_sinks.csv w]
    puts $table "clock,sink,kind,edge,early_ps,late_ps"
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        set sinks {}
        foreach edge {rise fall} {
            foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
                dict set sinks [get_full_name $pin] [list $pin $edge]
            }
        }
        dict for {name cell} $srams {
            foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                if {[get_property $pin is_clock] && $clock_name in [lmap other [get_property $pin clocks] { get_name $other }]} {
                    dict set sinks [get_full_name $pin] [list $pin rise]
                }
            }
        }
        dict for {name sink} $sinks {
            lassign $sink pin edge
            set kind top_register
            if {[dict exists $srams [file dirname $name]]} {
                set kind sram
            } elseif {[lindex [split $name /] 0] in $tile_names} {
                set kind tile_register
            }
            set early [get_property $pin arrival_min_$edge]
            set late [get_property $pin arrival_max_$edge]
            puts $table "$clock_name,$name,$kind,$edge,$early,$late"
            dict set clocked $name 1
        }
    }

    # A register that no clock reaches is written without arrival, which fails the check.
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        if {![dict exists $clocked $name]} {
            puts $table "none,$name,unclocked,,,"
        }
    }
    close $table
}
