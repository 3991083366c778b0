source [file join [file dirname [info script]] .. common load.tcl]

# ABSTRACT
# Supply pins are the M6 straps across the die, and signal pins stand where the pins stage placed them.
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT).lef
