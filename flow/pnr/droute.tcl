# ==============================================================================
# droute.tcl: detailed routing
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

# The stage routes the global-route database by default, and the routed
# repair stage's database when make sets DROUTE_FROM and DROUTE_TO
set from_stage [env_or DROUTE_FROM 10_groute]
set to_stage   [env_or DROUTE_TO   11_droute]
load_stage $from_stage

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# M1 carries only the cells' own pins, reached from M2
set drc_report [file join $reports_dir ${to_stage}_drc.rpt]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

detailed_route \
    -output_drc $drc_report \
    -output_maze [file join $pnr_dir ${to_stage}_maze.log] \
    -drc_report_iter_step 5 \
    -verbose 1

set violations [drt::detailed_route_num_drvs]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

report_wire_length -detailed_route -summary > [file join $reports_dir ${to_stage}_wire_length.rpt]

set unrouted [expr {![design_is_routed -verbose]}]

set channel [open [file join $reports_dir ${to_stage}.rpt] w]
puts $channel [format "%-26s %8d" "router violations" $violations]
puts $channel [format "%-26s %8d" "unrouted nets found" $unrouted]
close $channel
puts [exec cat [file join $reports_dir ${to_stage}.rpt]]

save_stage $to_stage
