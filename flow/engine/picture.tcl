source [file join [file dirname [info script]] .. common picture.tcl]
