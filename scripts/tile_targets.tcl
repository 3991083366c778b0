# LIBRARIES AND LAYOUT
foreach file $::env(LIB_FILES) {
    read_liberty $file
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
set ::clock_tree_built 1
set scan_enable 0
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

set corner $::env(CORNER)
set failed 0

proc judge {name value limit unit} {
    set verdict [expr {$value <= $limit ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} {
        set ::failed 1
    }
    puts [format "%-4s %-22s %8.1f %s (at most %s)" $verdict $name $value $unit $limit]
}

# CLOCK INSERTION AND SKEW
# Latencies run from the clock pin of the tile to the clock pins of its registers, late for insertion and early
# against late for skew, with the flow's derates.
set latest 0.0
set earliest 1e9
set registers 0
foreach pin [all_registers -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
        puts "FAIL register clock pin [get_full_name $pin] has no clock arrival"
        set failed 1
        continue
    }
    set latest [expr {max($latest, $late)}]
    set earliest [expr {min($earliest, $early)}]
    incr registers
}
if {$registers == 0} {
    puts "FAIL no register clock pin has a clock arrival"
    exit 1
}
puts "corner $corner: $registers registers, clock arrivals from [format %.1f $earliest] to [format %.1f $latest] ps"
judge "insertion_$corner" $latest $::env(MAX_INSERTION_PS) ps
judge "skew_$corner" [expr {$latest - $earliest}] $::env(MAX_SKEW_PS) ps

# SLVT SHARE
set cells 0
set slvt 0
foreach cell [get_cells *] {
    incr cells
    if {[string match *_SL [get_property $cell ref_name]]} {
        incr slvt
    }
}
judge "slvt_share" [expr {100.0 * $slvt / $cells}] $::env(MAX_SLVT_PCT) "% of $cells cells"

exit $failed
