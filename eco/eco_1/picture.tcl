foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# CHANGED NETS
# Every net that the ECO added or rewired, from its own list, is drawn selected; other signal wires are hidden.
set file [open $::env(ECO_NETS)]
gets $file
while {[gets $file line] >= 0} {
    gui::select Net [lindex [split $line ,] 0] "" "" 0 0
}
close $file

# REGISTER FILE AND BOTH SPARE CLUSTERS
save_image -area {250 232 296 256} -resolution 0.04 -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} -display_option {{Nets/Signal} false} -display_option {{Nets/Clock} false} \
    -display_option {{Tracks/Pref} false} -display_option {{Tracks/Non Pref} false} $::env(PICTURE_PNG)
