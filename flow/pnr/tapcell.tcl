# ==============================================================================
# tapcell.tcl: well taps and end caps
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 3_macros

# ASAP7 uses the tap cell as end cap too, so every row segment, however
# short, starts and ends on a tap.
tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master  $tap_cell \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

save_stage 4_tapcell
