source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. common load.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the registers. Their clock
# pins are taken off before the tree and hung on the register tree after it.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [list $row_buffer_master $activation_master $bank_master]} {
        foreach pin $sram_clock_pins {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend srams [list $iterm [$iterm getNet]]
            }
        }
    }
}
set siblings [dict create]
foreach entry $srams {
    lassign $entry iterm net
    if {![dict exists $siblings [$net getName]]} {
        set flops {}
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {![[$inst getMaster] isBlock] && [[$load getMTerm] getName] eq "CLK"} {
                lappend flops $load
            }
        }
        dict set siblings [$net getName] $flops
    }
    $iterm disconnect
}

# CLOCK TREE
# The tiles' clock pins are sinks that the builder balances by the insertion delay of the tile's timing view.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
    -max_slew $clock_max_slew

# Each SRAM gets a clock buffer of its own beside its clock pins, driven by the net that drives the leaf buffer of
# its nearest register: the SRAM is then clocked like a register, and no leaf carries an SRAM's pins far away.
set sram_insts [dict create]
foreach entry $srams {
    lassign $entry iterm net
    dict lappend sram_insts [[$iterm getInst] getName] $entry
}
set count 0
dict for {name entries} $sram_insts {
    lassign [lindex $entries 0] iterm net
    set flops [dict get $siblings [$net getName]]
    if {![llength $flops]} {
        error "no register shares the clock net [$net getName] of $name"
    }
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    foreach flop $flops {
        lassign [[$flop getInst] getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $flop
            set best $distance
        }
    }
    set leaf_driver [[[$nearest getNet] getFirstOutput] getInst]
    set parent [[$leaf_driver findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] sram_clock_buffer_$count]
    set sram_net [odb::dbNet_create $block sram_clock_$count]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $sram_net
    foreach entry $entries {
        [lindex $entry 0] connect $sram_net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
    puts "$name on a buffer after [$parent getName]"
}
global_connect
detailed_placement
puts "$count SRAMs on clock buffers of their own"

# PORT BUDGETS AFTER THE TREE
# The port delays count from the registers' mean clock arrival, which exists only now that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_latency -digits 1 > $reports/cts_clock.txt
report_clock_skew -digits 1 >> $reports/cts_clock.txt
report_clock_skew -hold -digits 1 >> $reports/cts_clock.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/cts_timing.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 >> $reports/cts_timing.txt
report_design_area

# OUTPUT
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
