source [file join [file dirname [info script]] load.tcl]

# CHAINS BY PLACE
# The scan flops are cut into horizontal bands of equal count, chain 0 lowest, and each chain runs through its band
# from east to west, so that it enters on the east edge and leaves on the west edge near its band.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set band [expr {int(ceil([llength $flops] / double($scan_chains)))}]

# CONSTANT DRIVERS
# The RTL ties the scan outputs low, which synthesis builds from a tie cell and buffers. Those cells go before a
# chain takes the port.
proc remove_constant_driver {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return
    }
    set inst [$driver getInst]
    if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} {
        error "[$net getName] is driven by [$inst getName], which is no constant"
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
        if {[llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
            odb::dbNet_destroy $input
        } elseif {[$input getFirstOutput] ne "NULL" && [llength [$input getITerms]] == 1} {
            remove_constant_driver $input
            odb::dbNet_destroy $input
        }
    }
}

# STITCHING
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lsort -integer -decreasing -index 1 [lrange $flops [expr {$chain * $band}] [expr {($chain + 1) * $band - 1}]]]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "no ports scan_in\[$chain\] and scan_out\[$chain\]"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach member $members {
        set inst [lindex $member 0]
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $net
        }
    }
    set port_net [$scan_out getNet]
    if {$port_net ne "NULL"} {
        remove_constant_driver $port_net
        $scan_out disconnect
        if {[llength [$port_net getITerms]] == 0} {
            odb::dbNet_destroy $port_net
        }
    }
    $scan_out connect $net
    puts "scan chain $chain: [llength $members] flops"
}

# OUTPUT
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
