source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan_chain.tcl]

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

# STITCHING
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lsort -integer -decreasing -index 1 [lrange $flops [expr {$chain * $band}] [expr {($chain + 1) * $band - 1}]]]
    connect_scan_chain $block $chain [lmap member $members {lindex $member 0}]
    puts "scan chain $chain: [llength $members] flops"
}

# OUTPUT
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
