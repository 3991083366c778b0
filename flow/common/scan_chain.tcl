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
        set loads [llength [$input getITerms]]
        if {$loads == 0 && [llength [$input getBTerms]] == 0} {
            odb::dbNet_destroy $input
        } elseif {$loads == 1 && [$input getFirstOutput] ne "NULL"} {
            remove_constant_driver $input
            odb::dbNet_destroy $input
        }
    }
}

# CHAIN CONNECTION
# The chain enters at scan_in[chain], runs from each flop's QN to the next one's SI in the order given, and leaves at
# scan_out[chain].
proc connect_scan_chain {block chain instances} {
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
    foreach inst $instances {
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
}
