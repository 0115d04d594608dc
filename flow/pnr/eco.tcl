# ==============================================================================
# eco.tcl: repair on extracted parasitics of the routed database
# ==============================================================================

# The placement and global-route estimates come out up to 240 ps optimistic
# against the kit's extraction on the packer's long slot-write nets (first full
# pass). This stage extracts the routed database, repairs slew, setup and hold
# on those parasitics, legalizes only the new and resized cells, takes up every
# wire and routes the design globally again. The detailed route follows in a
# session of its own (droute.tcl), as after the global-route stage.
#
# Routing only the changed nets, with global_route -start_incremental and
# -end_incremental around the repair, failed on the second full pass: the
# detailed router's first iteration on the routed database counted two million
# violations and stopped on broken nets that the repair had not touched. A
# detailed route in this same session then ended with no router violation, but
# sign-off's routing and DRC checks found thousands of spacing and enclosure
# errors in it that a detailed route in a fresh session, as in the first full
# pass, had not left.

source [file join [file dirname [info script]] common.tcl]

load_stage 11_droute

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Corners and extracted parasitics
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

# Scan chain links are hold paths in shift. The func constraints take the SI
# pins out of timing; here they are timed for hold only, with the func clocks,
# which reach every flop through the same tree as in shift, so the one repair
# mends the hold of both modes. After the tree the links missed hold by up to
# 164 ps at FF, where one end hangs below a register-level gate.
set si_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SI"]
unset_path_exceptions -to $si_pins
set_false_path -setup -to $si_pins
source [file join $kit_platform setRC.tcl]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $kit_dont_use

proc extract_and_read {name} {
    set spef [file join $::pnr_dir $name.spef]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [file join $::kit_platform rcx_patterns.rules]
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

proc slack_table {title} {
    set lines [list $title [format "%-8s %10s %12s %10s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]]
    foreach corner {slow fast} {
        lappend lines [format "%-8s %10.4f %12.3f %10.4f %12.3f" $corner \
            [expr {[sta::worst_slack_scene $corner max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e9}] \
            [expr {[sta::worst_slack_scene $corner min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $corner min] * 1e9}]]
    }
    return [join $lines \n]
}

extract_and_read 11_droute
set before_table [slack_table "Routed, before repair"]
puts $before_table
report_check_types -max_slew -max_capacitance -violators > [file join $reports_dir eco_before_electrical.rpt]

# ------------------------------------------------------------------------------
# State before the edits
# ------------------------------------------------------------------------------

proc instance_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

foreach inst [$block getInsts] {
    set before_inst([$inst getName]) [instance_state $inst]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The routes after the repair differ from those it was judged on, so both
# margins are 10 ps
set eco_setup_margin 10
set hold_margin 10
set hold_buffer_percent 40

# The scan enable is held at 0 in func, and the resizer passes over a constant
# net, so it is freed for the electrical repair (as at placement)
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin \
    -max_buffer_percent $hold_buffer_percent

# Only new and resized cells move in legalization
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} { continue }
    if {[info exists before_inst($name)] && $before_inst($name) eq [instance_state $inst]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

set new_cells [expr {[llength [$block getInsts]] - [array size before_inst]}]
puts "ECO: $new_cells new cells"

# ------------------------------------------------------------------------------
# Route again
# ------------------------------------------------------------------------------

set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} { continue }
    odb::dbWire_destroy [$net getWire]
    incr rerouted
}

# The global-route stage's pin access, layers and adjustments
pin_access
foreach {layer adjustment} {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25} {
    set_global_routing_layer_adjustment $layer $adjustment
}
utl::teeStringBegin
global_route -congestion_report_file [file join $reports_dir eco_congestion.rpt] -allow_congestion -verbose
set log [utl::teeStringEnd]
if {![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $log match horizontal vertical overflow]} {
    puts stderr "Error: no overflow total in the global route report"
    exit 1
}
puts "Global route overflow: $overflow"
if {$overflow > 0} {
    save_stage 12_eco_failed
    puts stderr "Error: global route overflow $overflow"
    exit 1
}

write_guides [file join $pnr_dir eco_route.guide]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set channel [open [file join $reports_dir eco.rpt] w]
puts $channel $before_table
puts $channel ""
puts $channel [format "%-26s %8d" "new cells" $new_cells]
puts $channel [format "%-26s %8d" "nets routed again" $rerouted]
puts $channel [format "%-26s %8d" "global route overflow" $overflow]
close $channel
puts [exec cat [file join $reports_dir eco.rpt]]

save_stage 12_eco
