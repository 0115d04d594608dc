# ==============================================================================
# layout_picture.tcl: small PNG of a placed or routed database
# ==============================================================================

read_db $::env(PICTURE_DB)

# Supply straps and the upper layers hide the cells, so they are left out
set hidden {Nets/Power Nets/Ground Misc/Instances/Names Layers/M1 Layers/M2 Layers/M5 Layers/M6
            Layers/M7 Layers/M8 Layers/M9}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -resolution 0.25 {*}$options $::env(PICTURE_PNG)
