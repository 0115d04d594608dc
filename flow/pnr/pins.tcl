# ==============================================================================
# pins.tcl: port pins by edge
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 1_floorplan

set block [ord::get_db_block]
set die [$block getDieArea]
set columns [macro_columns]

# ------------------------------------------------------------------------------
# Every port has an edge
# ------------------------------------------------------------------------------

set placed_names [ports_matching [concat $pins_north $pins_south $pins_west]]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    if {[bare_name $bterm] ni $placed_names} {
        puts stderr "Error: port [bare_name $bterm] matches no edge"
        exit 1
    }
}

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

# South pins stay between the two summary groups, and west pins above the
# south-west stack, so that no pin sits behind a macro.
set west_bottom [expr {[dict get $columns summary_top] + $macro_halo}]
set west_top    [microns [$die yMax]]
set south_left  [expr {[lindex [dict get $columns west_span] 1] + $macro_halo}]
set south_right [expr {[lindex [dict get $columns east_span] 0] - $macro_halo}]

foreach {edge patterns region} [list \
        north $pins_north top:* \
        south $pins_south "bottom:${south_left}-${south_right}" \
        west  $pins_west  "left:${west_bottom}-${west_top}"] {
    set names [ports_matching $patterns]
    if {![llength $names]} {
        puts stderr "Error: no port matches $patterns for the $edge edge"
        exit 1
    }
    set_io_pin_constraint -pin_names $names -region $region
}
exclude_io_pin_region -region right:*

# Each chain's scan_in and scan_out side by side, chains in order
set scan_pins {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -pin_names $scan_pins -group -order

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Cells are not placed yet, so this is a first assignment inside each region.
# The database keeps the regions and the group, and the placement stage
# places the pins again once the cells have moved.
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

save_stage 2_pins
