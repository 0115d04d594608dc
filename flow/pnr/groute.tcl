# ==============================================================================
# groute.tcl: global routing and repair on its parasitics
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 9_cts

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

define_corners slow fast
foreach {corner kit_corner} {slow SS fast FF} {
    foreach lib $kit_libs($kit_corner) { read_liberty -corner $corner $lib }
    foreach macro [list $macro_wcb $macro_summary] {
        read_liberty -corner $corner [file join $views_dir $macro.lib]
    }
}

set ::clock_tree_built 1
read_sdc $sdc_func
time_scan_hold

source [file join $kit_platform setRC.tcl]
set_dont_use $kit_dont_use

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Capacity kept back from the global router, by layer. GROUTE_ADJUSTMENT
# sets one figure for every layer, which the overflow case uses.
set layer_adjustments {
    M2 0.25
    M3 0.25
    M4 0.25
    M5 0.25
    M6 0.25
    M7 0.25
}
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer [env_or GROUTE_ADJUSTMENT $adjustment]
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

set congestion_report [file join $reports_dir groute_congestion.rpt]

# The overflow is read from the router's own final congestion table. Only a
# full route prints it, so the stage ends with one after the repairs.
proc route_and_check {step} {
    utl::teeStringBegin
    global_route -congestion_report_file $::congestion_report -allow_congestion -verbose
    set log [utl::teeStringEnd]
    if {![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $log match horizontal vertical overflow]} {
        puts stderr "Error: no overflow total in the global route report after $step"
        exit 1
    }
    puts "Global route overflow after $step: $overflow"
    if {$overflow > 0} {
        write_db [stage_db 10_groute_failed]
        puts stderr "Error: global route overflow $overflow after $step, see $::congestion_report"
        exit 1
    }
    return $overflow
}

pin_access
route_and_check "the first pass"

# ------------------------------------------------------------------------------
# Repair on global-route parasitics
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max > [file join $reports_dir groute_before_repair.rpt]
report_worst_slack -min >> [file join $reports_dir groute_before_repair.rpt]

# The scan enable is held at 0 in func, and the resizer passes over a constant
# net, so it is freed for the electrical repair (as at placement)
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# Setup is repaired with a margin at global route: the kit's extraction read
# the packer's long nets up to 240 ps slower than the global-route estimate
# on the first full pass, and the routed repair stage takes the rest.
set groute_setup_margin 20
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $groute_setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
    -max_buffer_percent $hold_buffer_percent
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# The incremental routes leave overflow behind, which a full route clears
set overflow [route_and_check "repair"]

check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_wire_length -global_route -summary > [file join $reports_dir groute_wire_length.rpt]

set channel [open [file join $reports_dir groute.rpt] w]
puts $channel [format "%-8s %10s %12s %10s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach corner {slow fast} {
    puts $channel [format "%-8s %10.4f %12.3f %10.4f %12.3f" $corner \
        [expr {[sta::worst_slack_scene $corner max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e9}] \
        [expr {[sta::worst_slack_scene $corner min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $corner min] * 1e9}]]
}
puts $channel [format "%-26s %12.1f" "instance area (um2)" [expr {[rsz::design_area] * 1e12}]]
puts $channel [format "%-26s %12d" "overflow" $overflow]
close $channel
puts [exec cat [file join $reports_dir groute.rpt]]

write_guides [file join $pnr_dir route.guide]
save_stage 10_groute
