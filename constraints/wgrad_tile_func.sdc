set scan_enable 0
source [file join [file dirname [info script]] wgrad_tile.sdc]
