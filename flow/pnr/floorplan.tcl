# ==============================================================================
# floorplan.tcl: die, core, rows and tracks
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs { read_lef $lef }
foreach lef $kit_macro_lefs { read_lef $lef }

if {![file readable $netlist]} {
    puts stderr "Error: synthesized netlist $netlist is missing"
    exit 1
}
read_verilog $netlist
link_design $top

# ------------------------------------------------------------------------------
# Core size
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set cell_area  0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$macro_count != 12} {
    puts stderr "Error: $macro_count macros in the netlist, 12 expected"
    exit 1
}

# Sizing rule: height in whole row pairs and width in whole 0.432 um steps,
# so that the rounding moves the utilization by well under a tenth of a
# percent. The frozen outline is the rule's result at RTL freeze.
set sized_area   [expr {($cell_area + $macro_area) / $core_utilization}]
set sized_width  [expr {round(sqrt($sized_area * $core_aspect) / 0.432) * 0.432}]
set sized_height [expr {round($sized_area / $sized_width / 0.54) * 0.54}]
set core_width   $frozen_core_width
set core_height  $frozen_core_height

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site $place_site

source [file join $kit_platform openRoad make_tracks.tcl]

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set channel [open [file join $reports_dir floorplan.rpt] w]
puts $channel [format "%-22s %12.3f" "cell area (um2)"  $cell_area]
puts $channel [format "%-22s %12.3f" "macro area (um2)" $macro_area]
puts $channel [format "%-22s %12.3f" "sized width (um)" $sized_width]
puts $channel [format "%-22s %12.3f" "sized height (um)" $sized_height]
puts $channel [format "%-22s %12.3f" "core width (um)"  $core_width]
puts $channel [format "%-22s %12.3f" "core height (um)" $core_height]
puts $channel [format "%-22s %12.3f" "die width (um)"   $die_width]
puts $channel [format "%-22s %12.3f" "die height (um)"  $die_height]
puts $channel [format "%-22s %12.4f" "aspect"           [expr {$core_width / $core_height}]]
puts $channel [format "%-22s %12.4f" "utilization"      $utilization]
puts $channel [format "%-22s %12d"   "instances"        [llength [$block getInsts]]]
close $channel
puts [exec cat [file join $reports_dir floorplan.rpt]]

save_stage 1_floorplan
