source [file join [file dirname [info script]] load.tcl]

# ABSTRACT
# Supply pins are the straps that the power grid made pins of, and signal pins stand where the pins stage placed them.
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT).lef
