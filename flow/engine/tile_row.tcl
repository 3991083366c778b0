source [file join [file dirname [info script]] .. common load.tcl]

# TILES BY INDEX
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set names [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $tile_master" *] {get_full_name $cell}]]
set tiles [lmap name $names {$block findInst $name}]

# Tile j takes its shift input from tile j + 1, so the order by name must be the order along the shift path.
for {set j 0} {$j < [llength $tiles] - 1} {incr j} {
    set west [lindex $tiles $j]
    set east [lindex $tiles [expr {$j + 1}]]
    if {[[$west findITerm "sh_in\[0\]"] getNet] ne [[$east findITerm "sh_out\[0\]"] getNet]} {
        error "[$west getName] does not take its shift input from [$east getName]"
    }
}

# ROW ALONG THE SOUTH EDGE
set core [$block getCoreArea]
set x [$core xMin]
foreach tile $tiles {
    $tile setOrient R0
    $tile setLocation $x [$core yMin]
    $tile setPlacementStatus FIRM
    puts "[$tile getName] at [expr {$x / double($dbu)}] [expr {[$core yMin] / double($dbu)}]"
    set x [expr {$x + [[$tile getMaster] getWidth]}]
}

# OUTPUT
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
