set ::clock_tree_built 1
source flow/common/corners.tcl
source flow/common/load.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports

# RELEASED LAYOUT
# Every cell's master, place and orientation, compared at the end: the change is metal-only.
proc cell_table {} {
    set table [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set table [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $table
}
set cells_before [cell_table]

# TIMING BEFORE
read_spef $::env(SPEF_FILE)
report_worst_slack -max -digits 1 > $reports/eco_before.txt
report_worst_slack -min -digits 1 >> $reports/eco_before.txt

# LOOKUPS
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "net [$net getName] has no driving cell"
}

proc expect_master {inst pattern} {
    if {![string match $pattern [[$inst getMaster] getName]]} {
        error "[$inst getName] is a [[$inst getMaster] getName], not $pattern"
    }
}

# REGISTER FILE
# The nets that the new bit reuses are found from the released registers, and the gates between them are checked
# to have the function that the change relies on.
set enable_0 [find_inst {u_registers.irq_enable$_SDFFE_PP0P_}]
set enable_0_n [pin_net $enable_0 QN]
set enable_clock [pin_net $enable_0 CLK]
set scan_enable [pin_net $enable_0 SE]

# IRQ_ENABLE[0] takes OAI33(reset, load, QN; reset, w_data[0] inverted, load inverted): bit 1 has the same terms
# with w_data[1].
set enable_next [driver [pin_net $enable_0 D]]
expect_master $enable_next OAI33*
if {[pin_net $enable_next A3] ne $enable_0_n} {
    error "IRQ_ENABLE\[0\] does not hold through [$enable_next getName]/A3"
}
set register_reset [pin_net $enable_next A1]
set enable_load [pin_net $enable_next A2]
set enable_load_n [pin_net $enable_next B3]
if {[pin_net $enable_next B1] ne $register_reset} {
    error "[$enable_next getName] does not take the reset on A1 and B1"
}
set data_1_n [pin_net [find_inst {u_registers.w_data[1]$_DFFE_PP_}] QN]
set tlast_error_n [pin_net [find_inst {u_registers.tlast_error$_SDFFE_PP0P_}] QN]
set done_n [pin_net [find_inst {u_registers.done$_SDFFE_PP0P_}] QN]

# irq is NOR2(IRQ_ENABLE[0] inverted, DONE inverted) behind the port's buffer.
set irq_buffer [driver [[$block findBTerm irq] getNet]]
set done_irq [pin_net $irq_buffer A]
set done_gate [driver $done_irq]
expect_master $done_gate NOR2*
if {[lsort [list [pin_net $done_gate A] [pin_net $done_gate B]]] ne [lsort [list $enable_0_n $done_n]]} {
    error "[$done_gate getName] is not DONE AND IRQ_ENABLE\[0\]"
}

# Read data bit 1 loads OAI22(read data inverted, read inverted; read, QN). Bit 0 reads IRQ_ENABLE[0] through
# OAI32(QN, two address terms; ...), whose address terms are both 0 only for 0x10.
set read_data_1 [find_inst {u_registers.rdata[1]$_DFFE_PP_}]
set read_next [driver [pin_net $read_data_1 D]]
expect_master $read_next OAI22*
if {[pin_net $read_next B2] ne [pin_net $read_data_1 QN]} {
    error "read data bit 1 does not hold through [$read_next getName]/B2"
}
set read_data_1_n [pin_net $read_next A1]
set read_select_terms {}
foreach iterm [$enable_0_n getITerms] {
    set inst [$iterm getInst]
    if {[string match OAI32* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A1"} {
        set read_select_terms [list [pin_net $inst A2] [pin_net $inst A3]]
    }
}
if {[llength $read_select_terms] != 2} {
    error "no read select of IRQ_ENABLE found"
}

# SCAN POSITION
# The new flop follows IRQ_ENABLE[0] on the axil_clk chain and shares its clock net, so the hop into it has no
# skew to overcome at FF. Its scan input takes the net that fed the successor's, and the successor now takes the
# new flop's output through an inverter, which keeps the chain's polarity at scan_out.
set successor {}
foreach iterm [$enable_0_n getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        set successor [$iterm getInst]
    }
}
if {$successor eq ""} {
    error "IRQ_ENABLE\[0\] drives no scan input"
}

# SPARE CLUSTERS
# The cluster nearest to IRQ_ENABLE[0] takes the register and the irq term, the next nearest to read data bit 1
# the read-back.
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

proc nearest_cluster {target taken} {
    set best {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp {^(spare_\d+_\d+)_flop0$} $name -> cluster] || $cluster in $taken} {
            continue
        }
        set length [distance $inst $target]
        if {$best eq "" || $length < $best_length} {
            set best $cluster
            set best_length $length
        }
    }
    return $best
}
set write_cluster [nearest_cluster $enable_0 {}]
set read_cluster [nearest_cluster $read_data_1 [list $write_cluster]]
puts "spare clusters: $write_cluster for the register and irq, $read_cluster for the read-back"

# NEW NETS
foreach name {enable_1_n enable_1 enable_1_held_n enable_1_next tlast_irq tlast_irq_n done_irq_n irq read_select
              read_enable_1_n read_data_1_n} {
    set net [odb::dbNet_create $block eco1_$name]
    $net setSigType SIGNAL
    set eco_net($name) $net
}

# CONNECTIONS
# cell, function, then pin and net pairs. Inputs that are not listed stay on the cluster's tie net.
set connections [list \
    ${write_cluster}_flop0 {IRQ_ENABLE[1] register} [list CLK $enable_clock D $eco_net(enable_1_next) \
        SE $scan_enable SI $enable_0_n QN $eco_net(enable_1_n)] \
    ${write_cluster}_ao0 {inverted IRQ_ENABLE[1] load or hold} [list A1 $enable_load A2 $data_1_n \
        B1 $enable_load_n B2 $eco_net(enable_1_n) Y $eco_net(enable_1_held_n)] \
    ${write_cluster}_nor0 {IRQ_ENABLE[1] reset} [list A $register_reset B $eco_net(enable_1_held_n) \
        Y $eco_net(enable_1_next)] \
    ${write_cluster}_nor1 {TLAST_ERR AND IRQ_ENABLE[1]} [list A $tlast_error_n B $eco_net(enable_1_n) \
        Y $eco_net(tlast_irq)] \
    ${write_cluster}_inv0 {inverted DONE term of irq} [list A $done_irq Y $eco_net(done_irq_n)] \
    ${write_cluster}_inv1 {inverted TLAST_ERR term of irq} [list A $eco_net(tlast_irq) Y $eco_net(tlast_irq_n)] \
    ${write_cluster}_nand0 {irq} [list A $eco_net(done_irq_n) B $eco_net(tlast_irq_n) Y $eco_net(irq)] \
    ${read_cluster}_inv0 {IRQ_ENABLE[1] and the scan hop to the successor} [list A $eco_net(enable_1_n) \
        Y $eco_net(enable_1)] \
    ${read_cluster}_nor0 {read select of 0x10} [list A [lindex $read_select_terms 0] \
        B [lindex $read_select_terms 1] Y $eco_net(read_select)] \
    ${read_cluster}_nand0 {inverted read of IRQ_ENABLE[1]} [list A $eco_net(read_select) B $eco_net(enable_1) \
        Y $eco_net(read_enable_1_n)] \
    ${read_cluster}_ao0 {inverted read data bit 1} [list A1 $read_data_1_n A2 $eco_net(read_enable_1_n) \
        Y $eco_net(read_data_1_n)] \
]

# Pins of released cells that move to a new net
set moves [list \
    $irq_buffer A $eco_net(irq) \
    $read_next A1 $eco_net(read_data_1_n) \
    $successor SI $eco_net(enable_1) \
]

# EDITS
# Spare gates and tie nets are dont_touch so that repair leaves them alone; it is cleared only on what the change
# connects and set again after routing.
global_route -start_incremental
set touched {}
set cut {}
set used {}
set cleared_nets {}
foreach {name function pins} $connections {
    set inst [find_inst $name]
    if {![string match spare_* $name]} {
        error "$name is not a spare cell"
    }
    lappend used $inst $function
    $inst setDoNotTouch 0
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            if {[$old isDoNotTouch]} {
                lappend cleared_nets $old
                $old setDoNotTouch 0
            }
            lappend touched $old
            lappend cut $old
            $iterm disconnect
        }
        $iterm connect $net
        lappend touched $net
    }
}
foreach {inst pin net} $moves {
    set iterm [$inst findITerm $pin]
    lappend touched [$iterm getNet] $net
    lappend cut [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
}
set touched [lsort -unique $touched]
set cut [lsort -unique $cut]

# ROUTES
# A net that lost a pin has its wire removed, because the wire still reaches that pin, and is routed anew. A net
# that only gained pins keeps its wire, to which the router adds the new branches: the clock and scan-enable nets
# of the new flop among them. The router takes the layers of the released flow and cures antennas with metal
# alone, because no cell may be added.
foreach net $cut {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -bridge_antennas

foreach {inst function} $used {
    $inst setDoNotTouch 1
}
foreach net [lsort -unique $cleared_nets] {
    $net setDoNotTouch 1
}

# METAL-ONLY CHECK
set cells_after [cell_table]
set differences 0
dict for {name cell} $cells_after {
    if {![dict exists $cells_before $name]} {
        puts "cell added: $name"
        incr differences
    } elseif {[dict get $cells_before $name] ne $cell} {
        puts "cell changed: $name [dict get $cells_before $name] -> $cell"
        incr differences
    }
}
dict for {name cell} $cells_before {
    if {![dict exists $cells_after $name]} {
        puts "cell removed: $name"
        incr differences
    }
}
if {$differences} {
    error "$differences cells were added, removed, resized or moved"
}
check_placement -verbose
drt::check_drc -output_file $reports/final_drc.rpt

# USED SPARES
set file [open $reports/eco_spares.csv w]
puts $file "instance,master,function"
foreach {inst function} $used {
    puts $file "[$inst getName],[[$inst getMaster] getName],$function"
}
close $file
# The spare flop keeps its placed name. The equivalence check pairs it with the register that synthesis of the
# patched RTL names.
set file [open $reports/eco_registers.csv w]
puts $file "instance,register"
puts $file "${write_cluster}_flop0,u_registers.irq_enable\[1\]\$_SDFFE_PP0P_"
close $file

set file [open $reports/eco_nets.csv w]
puts $file "net,change"
foreach net $touched {
    if {[string match eco1_* [$net getName]]} {
        set change new
    } elseif {$net in $cut} {
        set change {routed anew}
    } else {
        set change {branch added}
    }
    puts $file "[$net getName],$change"
}
close $file

# OUTPUT
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
write_verilog -remove_cells $filler_cells $::env(OUTPUT).v
write_sdc $::env(OUTPUT).sdc

# TIMING AFTER
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(OUTPUT).spef
read_spef $::env(OUTPUT).spef
report_worst_slack -max -digits 1 > $reports/eco_after.txt
report_tns -digits 1 >> $reports/eco_after.txt
report_worst_slack -min -digits 1 >> $reports/eco_after.txt
report_tns -min -digits 1 >> $reports/eco_after.txt
set new_flop ${write_cluster}_flop0
report_checks -path_delay min -corner fast -through [get_pins $new_flop/SI] -digits 1 >> $reports/eco_after.txt
report_checks -path_delay min -corner fast -through [get_pins [$successor getName]/SI] -digits 1 >> $reports/eco_after.txt
report_checks -path_delay max -corner slow -to [get_ports irq] -digits 1 >> $reports/eco_after.txt
report_checks -path_delay max -corner slow -to [get_pins [$read_data_1 getName]/D] -digits 1 >> $reports/eco_after.txt
report_checks -path_delay max -corner slow -to [get_pins $new_flop/D] -digits 1 >> $reports/eco_after.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/eco_after.txt
