source [file join [file dirname [info script]] .. common load.tcl]

# ORDER ALONG THE NORTH EDGE
# West to east: input stream, test ports, clocks and resets, register port, output stream.
set pin_order {
    s_axis_tdata s_axis_tvalid s_axis_tlast s_axis_tready
    scan_in scan_en test_mode rst_n clk axil_clk axil_rst_n scan_out irq
    s_axil_awaddr s_axil_awprot s_axil_awvalid s_axil_awready s_axil_wdata s_axil_wstrb s_axil_wvalid s_axil_wready
    s_axil_bresp s_axil_bvalid s_axil_bready s_axil_araddr s_axil_arprot s_axil_arvalid s_axil_arready s_axil_rdata
    s_axil_rresp s_axil_rvalid s_axil_rready
    m_axis_tready m_axis_tvalid m_axis_tlast m_axis_tdata
}
set block [ord::get_db_block]
set ranked {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
    set rank [lsearch -exact $pin_order $base]
    if {$rank < 0} {
        error "port $name has no place in the pin order"
    }
    lappend ranked [list $rank [expr {$bit eq "" ? 0 : $bit}] $name]
}
set ranked [lsort -integer -index 1 $ranked]
set ranked [lsort -integer -index 0 $ranked]
set names [lmap one $ranked {lindex $one 2}]

# PLACEMENT ON TRACKS
# The pins stand in the widest gap between the macros along the top of the core, centred in it, at the settings'
# pitch or the widest whole number of tracks that lets them fit.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set edges [list [$core xMin] [$core xMax]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] == [$core yMax]} {
        lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    }
}
set edges [lsort -integer $edges]
set gap_left 0
set gap_right 0
foreach {left right} $edges {
    if {$right - $left > $gap_right - $gap_left} {
        set gap_left $left
        set gap_right $right
    }
}
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]] getGridX]
set track_origin [expr {[lindex $tracks 0] / double($dbu)}]
set track_pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]
set span [expr {($gap_right - $gap_left) / double($dbu)}]
set pitch [expr {min($pin_pitch, floor($span / [llength $names] / $track_pitch) * $track_pitch)}]
if {$pitch < $track_pitch} {
    error "[llength $names] pins do not fit the [format %.1f $span] um between the macros"
}
set start [expr {($gap_left + $gap_right) / 2.0 / $dbu - ([llength $names] - 1) * $pitch / 2}]
set top [expr {[$die yMax] / double($dbu)}]
set x $start
foreach name $names {
    set on_track [expr {$track_origin + round(($x - $track_origin) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $name -layer $pin_layer -location [list $on_track $top] -force_to_die_boundary
    set x [expr {$x + $pitch}]
}
puts [format "%d pins on %s from %.3f to %.3f um, %.3f um apart" [llength $names] $pin_layer $start [expr {$x - $pitch}] $pitch]

# OUTPUT
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
