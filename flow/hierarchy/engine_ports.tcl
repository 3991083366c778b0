# LIBRARIES
# One corner a session. The view analysis loads the cell libraries too, for the drivers and derates that the
# mode's SDC names.
foreach file $::env(LIB_FILES) {
    read_liberty $file
}
set_cmd_units -time ps

set analysis $::env(ANALYSIS)
set flat [expr {$analysis eq "flat"}]
set output $::env(OUTPUT)
set top $::env(DESIGN_TOP)

# NETLIST
# Flat, the routed top with the tiles as Liberty cells, as sign-off reads it. The view analysis writes a netlist
# that holds one instance of the top's Liberty cell, with the same ports.
if {$flat} {
    read_verilog $::env(NETLIST)
    link_design $top
} else {
    set cells [get_lib_cells */$top]
    if {[llength $cells] != 1} {
        error "[llength $cells] Liberty cells named $top"
    }
    set directions {}
    set buses {}
    foreach pin [get_lib_pins -of_objects [lindex $cells 0]] {
        set name [get_name $pin]
        if {[regexp {^([^\[]+)\[(\d+)\]$} $name -> name bit]} {
            dict lappend buses $name $bit
        }
        dict set directions $name [get_property $pin direction]
    }
    set declarations {}
    set connections {}
    dict for {name direction} $directions {
        set range ""
        if {[dict exists $buses $name]} {
            set bits [lsort -integer [dict get $buses $name]]
            if {[lindex $bits 0] != 0 || [lindex $bits end] != [llength $bits] - 1} {
                error "bus $name of $top has the bits $bits"
            }
            set range "\[[lindex $bits end]:0\] "
        }
        lappend declarations "  $direction $range$name;"
        lappend connections "    .$name\($name\)"
    }
    set wrapper ${top}_view
    set netlist [open $output/view_netlist.v w]
    puts $netlist "module $wrapper ([join [dict keys $directions] {, }]);"
    puts $netlist [join $declarations \n]
    puts $netlist "  $top u_view (\n[join $connections ,\n]\n  );"
    puts $netlist "endmodule"
    close $netlist
    read_verilog $output/view_netlist.v
    link_design $wrapper
}

# PARASITICS AND CONSTRAINTS
# The parasitics are read first, as in sign-off, so that the flat analysis picks its reference registers on the
# extracted clock tree.
if {$flat} {
    read_spef $::env(SPEF_FILE)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# REFERENCE ARRIVALS
# Flat, each clock's reference register is the one that the mode's SDC picks, and its early and late arrival are
# written for the view analysis, which reads them back.
if {$flat} {
    set table [open $output/references.csv w]
    puts $table "clock,pin,early_ps,late_ps"
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set found [at_mean_arrival $name]
        set at [lsearch $found -reference_pin]
        if {$at < 0} {
            error "no reference register for $name"
        }
        set pin [lindex $found $at+1]
        set ::reference($name,early) [get_property $pin arrival_min_rise]
        set ::reference($name,late) [get_property $pin arrival_max_rise]
        puts $table "$name,[get_full_name $pin],$::reference($name,early),$::reference($name,late)"
    }
    close $table
} else {
    set table [open $output/references.csv]
    gets $table
    while {[gets $table line] >= 0} {
        lassign [split $line ,] name pin early late
        set ::reference($name,early) $early
        set ::reference($name,late) $late
    }
    close $table
}

# The timer keeps the reduced wires of the arrivals that the SDC asked for, which miss its later port loads, so
# the parasitics are read again.
if {$flat} {
    read_spef $::env(SPEF_FILE)
}

# PORT SLACK
# Every signal port of the top, one row a bit. The clock ports carry no data.
proc slack {port property} {
    set slack [get_property $port $property]
    if {![string is double -strict $slack] || [string match -nocase *inf* $slack]} {
        return unconstrained
    }
    return $slack
}

proc write_ports {path} {
    set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
    set table [open $path w]
    puts $table "port,direction,setup_ps,hold_ps"
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clock_ports} {
            continue
        }
        puts $table "$name,[get_property $port direction],[slack $port slack_max],[slack $port slack_min]"
    }
    close $table
}

# Flat, the ports are timed first against the reference registers themselves, as sign-off times them. An output's
# paths from the reset ports are left out of this table: they run under the reset's max-delay bound, which has no
# clock path, so the timer applies the output budget there without the reference register's arrival. Against the
# reference registers such a path reads worse by exactly that arrival (80.1 ps on s_axil_awready at SS on
# power-route-1, where it became the port's worst path), and against the budgets as numbers it does not. The tables
# of the budgets as numbers keep these paths, so they can only read worse than this one where a reset path binds.
proc write_reference_ports {path resets} {
    set skipped [lmap port [get_ports $resets] { get_full_name $port }]
    set outputs [get_ports -filter "direction == output" *]
    set best {}
    foreach delay {max min} {
        set ends [find_timing_paths -to $outputs -path_delay $delay -group_path_count 1000000 \
            -endpoint_path_count [expr {[llength $skipped] + 2}] -unique_paths_to_endpoint]
        foreach end $ends {
            if {[get_full_name [get_property $end startpoint]] in $skipped} {
                continue
            }
            set key [list [get_full_name [get_property $end endpoint]] $delay]
            set slack [get_property $end slack]
            if {![dict exists $best $key] || $slack < [dict get $best $key]} {
                dict set best $key $slack
            }
        }
    }
    set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
    set table [open $path w]
    puts $table "port,direction,setup_ps,hold_ps"
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clock_ports} {
            continue
        }
        set direction [get_property $port direction]
        if {$direction eq "output"} {
            set slacks {}
            foreach delay {max min} {
                lappend slacks [expr {[dict exists $best [list $name $delay]] ? [dict get $best [list $name $delay]] : "unconstrained"}]
            }
            puts $table "$name,$direction,[join $slacks ,]"
        } else {
            puts $table "$name,$direction,[slack $port slack_max],[slack $port slack_min]"
        }
    }
    close $table
}
if {$flat} {
    write_reference_ports $output/signoff_ports.csv $::env(RESET_PORTS)
}

# PORT BUDGETS FROM NUMBERS
read_sdc $::env(PORTS_SDC)
write_ports $output/${analysis}_ports.csv

# WORST PATHS
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $output/${analysis}_setup_paths.txt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 > $output/${analysis}_hold_paths.txt
