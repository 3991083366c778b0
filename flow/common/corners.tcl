# CORNERS
# Setup is repaired at the slow corner and hold at the fast one, in one session.
define_corners slow fast
foreach file $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $file
}
foreach file $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $file
}
