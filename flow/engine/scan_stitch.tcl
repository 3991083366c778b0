source [file join [file dirname [info script]] .. common load.tcl]
source [file join [file dirname [info script]] .. common scan_chain.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# A flop's domain is the clock port that its clock pin traces back to, through buffers, inverters and clock gates.
proc clock_port {net} {
    global clock_of_net
    if {[info exists clock_of_net($net)]} {
        return $clock_of_net($net)
    }
    set port ""
    foreach bterm [$net getBTerms] {
        set port [$bterm getName]
    }
    if {$port eq ""} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            set upstream [$inst findITerm CLK]
            if {$upstream eq "NULL"} {
                set upstream [$inst findITerm A]
            }
            if {$upstream ne "NULL" && [$upstream getNet] ne "NULL"} {
                set port [clock_port [$upstream getNet]]
            }
        }
    }
    set clock_of_net($net) $port
    return $port
}

set domains [dict create clk {} axil_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $port]} {
        error "scan flop [$inst getName] is clocked from '$port', which is neither clk nor axil_clk"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $port [list $inst $x $y]
}

# SYNCHRONIZER FIRST STAGES
# A flop whose data input comes, through a few gates, from a flop of the other domain takes a crossing. No chain may
# end on one, since its output would then leave the engine on a scan port.
proc takes_crossing {inst domain} {
    set nets [list [[$inst findITerm D] getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set source [$driver getInst]
            set clock [$source findITerm CLK]
            if {$clock ne "NULL"} {
                if {[clock_port [$clock getNet]] ni [list $domain ""]} {
                    return 1
                }
                continue
            }
            foreach iterm [$source getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set nets $next
    }
    return 0
}

# ORDER ALONG A CHAIN
# From the north edge down, strip by strip, alternately west to east and east to west.
proc serpentine {flops} {
    global dbu scan_strip_height block
    set top [[$block getCoreArea] yMax]
    set strip [expr {round($scan_strip_height * $dbu)}]
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {($top - $y) / $strip}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    return [lmap one $keyed {lindex $one 2}]
}

# CHAINS
# The clk flops are cut into west, middle and east thirds of equal count, one chain each.
set chains {}
set clk_flops [lsort -integer -index 1 [dict get $domains clk]]
set count [llength $scan_clk_chains]
set share [expr {int(ceil([llength $clk_flops] / double($count)))}]
for {set i 0} {$i < $count} {incr i} {
    dict set chains [lindex $scan_clk_chains $i] [list clk [lrange $clk_flops [expr {$i * $share}] [expr {($i + 1) * $share - 1}]]]
}
dict set chains $scan_axil_chain [list axil_clk [dict get $domains axil_clk]]

# STITCHING
dict for {chain entry} $chains {
    lassign $entry domain flops
    set members [serpentine $flops]
    set last [expr {[llength $members] - 1}]
    while {$last > 0 && [takes_crossing [lindex $members $last] $domain]} {
        incr last -1
    }
    if {$last < [llength $members] - 1} {
        set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
    }
    connect_scan_chain $block $chain $members
    puts "scan chain $chain on $domain: [llength $members] flops, ending at [[lindex $members end] getName]"
}

# OUTPUT
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
