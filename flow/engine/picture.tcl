foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    -display_option {{Tracks/Pref} false} -display_option {{Tracks/Non Pref} false} $::env(PICTURE_PNG)
