# ----------------------------------------------------------------------------
# picture.tcl
# Layout picture of the placed top
# ----------------------------------------------------------------------------

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply straps above M5 would hide the cells, so only M1 to M5, the
# cells and the tiles' outlines are drawn.
set options {}
foreach control {Nets/Power Nets/Ground Layers/M6 Layers/M7 Layers/M8 Layers/M9} {
    lappend options -display_option [list $control false]
}
save_image -resolution 0.25 {*}$options $::env(PICTURE_OUT)
