# ==============================================================================
# place.tcl: global and detailed placement with repair
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 6_scan_swap
read_corner_liberty SS
read_sdc $sdc_func

source [file join $kit_platform setRC.tcl]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $kit_dont_use

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Ties and port buffers
# ------------------------------------------------------------------------------

# One tie cell per load, beside it
set tie_cells {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match TIE* $name]} { lappend tie_cells $name }
}
foreach cell [lsort -unique $tie_cells] {
    set pin [expr {[string match TIELO* $cell] ? "L" : "H"}]
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout $library/$cell/$pin
}

# The functional SDC holds scan_en at 0, and the resizer passes over a
# constant net, which would leave the enable's 9,500 loads on one buffer. It
# is freed for port buffering and electrical repair only, because its paths
# are shift paths and a 1.111 ns budget would not apply to them.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_placement -skip_io -density $place_density

# The regions and the scan pin group of the pin stage are kept in the
# database, so the pins only need placing again near their cells.
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Timing-driven placement is kept only when it converges. A divergence is
# logged and the placement is repeated without it. PNR_TIMING_DRIVEN=0 skips
# it, which takes the stage from about 26 to 4 minutes for less setup margin.
set timing_driven [env_or PNR_TIMING_DRIVEN $place_timing_driven]
if {!$timing_driven} {
    global_placement -routability_driven -density $place_density
} elseif {[catch {global_placement -timing_driven -routability_driven -density $place_density} message]} {
    puts "Timing-driven global placement failed: $message"
    set timing_driven 0
    global_placement -routability_driven -density $place_density
}

# ------------------------------------------------------------------------------
# Repair at the slow corner
# ------------------------------------------------------------------------------

estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

detailed_placement
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

set channel [open [file join $reports_dir place.rpt] w]
puts $channel [format "%-26s %12d"   "timing driven"       $timing_driven]
puts $channel [format "%-26s %12d"   "instances"           [llength [$block getInsts]]]
puts $channel [format "%-26s %12.3f" "cell area (um2)"     $cell_area]
puts $channel [format "%-26s %12.3f" "tap area (um2)"      $tap_area]
puts $channel [format "%-26s %12.4f" "utilization"         [expr {($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $channel [format "%-26s %12.4f" "setup WNS SS (ns)"   [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $channel [format "%-26s %12.4f" "setup TNS SS (ns)"   [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
close $channel
puts [exec cat [file join $reports_dir place.rpt]]

save_stage 7_place
