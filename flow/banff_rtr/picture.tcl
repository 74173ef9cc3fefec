# ----------------------------------------------------------------------------
# picture.tcl
# Layout picture of the placed or routed top
# ----------------------------------------------------------------------------

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply straps above M5 would hide the cells, so only M1 to M5, the
# cells and the tiles' outlines are drawn. PICTURE_LAYERS can name more,
# such as M6 and M7 of a routed top, whose straps stay hidden.
set shown {M1 M2 M3 M4 M5}
if {[info exists ::env(PICTURE_LAYERS)]} {
    set shown $::env(PICTURE_LAYERS)
}
set options {}
foreach control {Nets/Power Nets/Ground} {
    lappend options -display_option [list $control false]
}
foreach layer {M6 M7 M8 M9} {
    if {[lsearch -exact $shown $layer] < 0} {
        lappend options -display_option [list Layers/$layer false]
    }
}
save_image -resolution 0.25 {*}$options $::env(PICTURE_OUT)
