# ==============================================================================
# timing.tcl: placed timing of one mode at one corner
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set mode   [env_or PNR_MODE func]
set corner [env_or PNR_CORNER SS]
set sdc [dict get [dict create func $sdc_func shift $sdc_shift] $mode]

load_stage 8_scan_stitch
read_corner_liberty $corner
read_sdc $sdc

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# leaves every register behind a gate untimed in shift. For this report the
# case value moves from the port to the scan flops' SE pins, and the gates
# are timed as open.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SE"]
    set_case_analysis 1 $scan_enables
}

# Clocks stay ideal: there is no tree yet, and the SDC propagates them only
# once clock_tree_built is set.
source [file join $kit_platform setRC.tcl]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set name [string tolower "${mode}_$corner"]
set report [file join $reports_dir timing_$name.rpt]

report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
    -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} \
    -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# SDC times are in ps; the summary is in ns like the sign-off figures.
set setup_wns [expr {min(0.0, [sta::worst_slack_cmd max]) * 1e9}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
set hold_wns  [expr {min(0.0, [sta::worst_slack_cmd min]) * 1e9}]
set hold_tns  [expr {[sta::total_negative_slack_cmd min] * 1e9}]
set setup_worst [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold_worst  [expr {[sta::worst_slack_cmd min] * 1e9}]

set channel [open [file join $reports_dir timing_$name.summary] w]
puts $channel [format "%-6s %-3s setup_worst %8.4f setup_tns %10.3f hold_worst %8.4f hold_tns %10.3f" \
    $mode $corner $setup_worst $setup_tns $hold_worst $hold_tns]
close $channel
puts [exec cat [file join $reports_dir timing_$name.summary]]
