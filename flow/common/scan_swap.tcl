source [file join [file dirname [info script]] load.tcl]

# SCAN FLOPS
# Each DFFHQNx<n> becomes SDFHx<n> of the same flavour in place, with its data, clock and output nets kept and its
# scan enable on the scan enable port. Scan inputs stay open until the chains are stitched after placement.
set block [ord::get_db_block]
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
    error "no net of the scan enable port $scan_enable_port"
}
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size flavour]} {
        continue
    }
    set scan_master [[ord::get_db] findMaster SDFHx${size}_$flavour]
    if {$scan_master eq "NULL"} {
        error "no scan twin SDFHx${size}_$flavour for [$inst getName]"
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
    incr swapped
}
global_connect
puts "swapped $swapped flops for scan flops"

# OUTPUT
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
