read_db $::env(PICTURE_SOURCE)

# cells and macros only, without the supply straps that would cover them, at about 5 pixels a micron
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend hidden -display_option [list Layers/$layer false]
}
set die [ord::get_die_area]
set width [expr {max(1200, int(5 * ([lindex $die 2] - [lindex $die 0])))}]
save_image -width $width {*}$hidden $::env(PICTURE)
