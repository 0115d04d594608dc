# ==============================================================================
# finish.tcl: fill, final checks and hand-off views
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 16_route_fix

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

set instance_area [expr {[rsz::design_area] * 1e12}]

# The platform's decaps and fillers in both flavours, since a gap takes the
# implant of the cells beside it
set fill_cells {}
foreach flavour {R L} {
    foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${base}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells

check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Database, DEF and netlist
# ------------------------------------------------------------------------------

save_stage 17_final
write_db [file join $pnr_dir final.odb]
puts "Saved [file join $pnr_dir final.odb]"

write_def [file join $pnr_dir final.def]

# Taps and fill have no logic and stay out of the netlist
set physical_only {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical_only [$master getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical_only] [file join $pnr_dir final.v]

# ------------------------------------------------------------------------------
# Timing on extracted parasitics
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
source [file join $kit_platform setRC.tcl]

set spef [file join $pnr_dir final.spef]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $kit_platform rcx_patterns.rules]
write_spef $spef

# The kit has one set of extraction rules. The SPEF is read into each corner
# on its own, since a single read leaves the fast corner's hold a few ps off.
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

report_checks -path_delay max -group_path_count 10 -format end > [file join $reports_dir final_paths.rpt]
report_checks -path_delay min -group_path_count 10 -format end >> [file join $reports_dir final_paths.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators >> [file join $reports_dir final_paths.rpt]

set channel [open [file join $reports_dir final.rpt] w]
puts $channel [format "%-8s %10s %12s %10s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach corner {slow fast} {
    puts $channel [format "%-8s %10.4f %12.3f %10.4f %12.3f" $corner \
        [expr {[sta::worst_slack_scene $corner max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e9}] \
        [expr {[sta::worst_slack_scene $corner min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $corner min] * 1e9}]]
}
puts $channel [format "%-26s %12.1f" "instance area (um2)" $instance_area]
close $channel
puts [exec cat [file join $reports_dir final.rpt]]
