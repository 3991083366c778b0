foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# SCALE
# PICTURE_SIZE gives the pixels along the die's long side and takes precedence over PICTURE_RESOLUTION.
set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
if {[info exists ::env(PICTURE_SIZE)]} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set long_side [expr {max([$die dx], [$die dy]) / double([$block getDbUnitsPerMicron])}]
    set resolution [expr {$long_side / $::env(PICTURE_SIZE)}]
}

# ROUTED VIEW WITHOUT POWER
save_image -resolution $resolution -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    -display_option {{Tracks/Pref} false} -display_option {{Tracks/Non Pref} false} $::env(PICTURE_PNG)
