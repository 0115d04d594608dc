# ==============================================================================
# eco.tcl: repair on extracted parasitics of the routed database
# ==============================================================================

# The placement and global-route estimates come out optimistic against the
# kit's extraction on the long nets, and the hold repair of the tree stage
# balances against estimated clock wires. This stage reads the extraction of a
# routed database, made in a session of its own (extract.tcl), and repairs on
# those parasitics. The changed nets get new global routes; every other net
# keeps its own, so that the detailed route, which runs in a session of its
# own (droute.tcl), follows the same guides as before.
#
# ECO_REPAIR=full (after the first detailed route) repairs slew, setup and
# hold; ECO_REPAIR=hold (after the last one) repairs setup and hold only where
# an endpoint misses, and leaves the database unchanged otherwise.
#
# The database is never extracted in this session: extract_parasitics
# rewrites the routed wires in memory, and a database saved after it read
# back broken in the router (checkConnectivity breaks on 9,069 untouched nets,
# runs/full_pass_3.rst; the cause in runs/full_pass_5.rst).

source [file join [file dirname [info script]] common.tcl]

set from_stage [env_or ECO_FROM   11_droute]
set to_stage   [env_or ECO_TO     12_eco]
set repair     [env_or ECO_REPAIR full]
if {$repair ni {full hold}} {
    puts stderr "Error: ECO_REPAIR is $repair, not full or hold"
    exit 1
}
load_stage $from_stage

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

source [file join $kit_platform setRC.tcl]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $kit_dont_use

set spef [file join $pnr_dir $from_stage.spef]
if {![file readable $spef]} {
    puts stderr "Error: $spef is missing, run the extraction of $from_stage first"
    exit 1
}
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

# The port delays count from the register nearest the mean clock arrival,
# which the constraints pick as they are read. Read before the parasitics,
# they picked a later register than sign-off does, and the scan inputs missed
# hold by up to 21.8 ps at FF after the repair.
set ::clock_tree_built 1
read_sdc $sdc_func

time_scan_hold

proc slack_table {title} {
    set lines [list $title [format "%-8s %10s %12s %10s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]]
    foreach corner {slow fast} {
        lappend lines [format "%-8s %10.4f %12.3f %10.4f %12.3f" $corner \
            [expr {[sta::worst_slack_scene $corner max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e9}] \
            [expr {[sta::worst_slack_scene $corner min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $corner min] * 1e9}]]
    }
    return [join $lines \n]
}

set before_table [slack_table "Routed ($from_stage), before repair"]
puts $before_table
report_checks -path_delay min -group_path_count 20 -format end > [file join $reports_dir ${to_stage}_before_hold.rpt]
report_check_types -max_slew -max_capacitance -violators > [file join $reports_dir ${to_stage}_before_electrical.rpt]

# ------------------------------------------------------------------------------
# State before the edits
# ------------------------------------------------------------------------------

proc instance_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_state {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[instance_state [$iterm getInst]]]
    }
    foreach bterm [$net getBTerms] { lappend pins [list PIN [$bterm getName]] }
    return [lsort $pins]
}

foreach inst [$block getInsts] {
    set before_inst([$inst getName]) [instance_state $inst]
}
foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    set before_net([$net getName]) [net_state $net]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The new cells' wires are estimated here and routed next, so the margins
# cover them
set eco_setup_margin 10
set worst_hold  [expr {min([sta::worst_slack_scene slow min], [sta::worst_slack_scene fast min]) * 1e12}]
set worst_setup [expr {min([sta::worst_slack_scene slow max], [sta::worst_slack_scene fast max]) * 1e12}]

global_route -start_incremental

if {$repair eq "full"} {
    # The scan enable is held at 0 in func, and the resizer passes over a
    # constant net, so it is freed for the electrical repair (as at placement)
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin \
        -max_buffer_percent $hold_buffer_percent
} else {
    # A few setup endpoints can drift below zero in the route after the full
    # repair (-3.0 ps at SS on trial 5 of the hold-recovery record), so they
    # are mended here too, by sizing and buffering on the same extraction
    if {$worst_setup < 0} {
        repair_timing -setup -setup_margin $eco_setup_margin
    }
    if {$worst_hold < 0} {
        repair_timing -hold -hold_margin $hold_margin -setup_margin 0 \
            -max_buffer_percent $hold_buffer_percent
    }
}

# Load pins over the slew limit on the extraction. repair_design can pass over
# a long wire whose far end is over the limit: on the seventh full pass a BUFx5
# 89 um from its four loads left them at 369 ps at SS on the first route's
# extraction (limit 320 ps), the repair left the net as it was, and
# sign-off's electrical check failed on them at 339 ps. Each such
# net gets a buffer before those loads, half way from the driver to their
# centre, so that each half carries about half the wire. The search uses the
# same 10% margin as repair_design, by a design-wide limit set for the search
# only (the kit's pins keep their own 320 ps limit).
set load_slew_margin 0.9
set load_slew_buffer BUFx4f_ASAP7_75t_L
proc load_slew_pins {limit_ps} {
    # Times are in the libraries' unit, ps, as the reports print them
    set_max_transition $limit_ps [current_design]
    set path [file join $::reports_dir ${::to_stage}_load_slews.rpt]
    report_check_types -max_slew -violators > $path
    set_max_transition 1e6 [current_design]
    set pins {}
    set channel [open $path]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin limit]} {
            if {$limit > $limit_ps + 0.01 || $limit < 0.5 * $limit_ps} {
                puts stderr "Error: $path gives $pin a limit of $limit against $limit_ps set"
                exit 1
            }
            lappend pins $pin
        } elseif {![regexp {^(|max slew|Pin\s+Limit\s+Slew\s+Slack|-+)$} [string trim $line]]} {
            puts stderr "Error: unparsed line in $path: $line"
            exit 1
        }
    }
    close $channel
    return $pins
}
set slew_pins [load_slew_pins [expr {$load_slew_margin * 320}]]
# Pins and nets go to the database through the timer's own objects, since
# the database keeps the netlist's escapes in names such as line_data\[255\].
set slew_nets {}
set slew_db_nets {}
foreach pin_name $slew_pins {
    # Output ports carry no slew limit of their own and are not mended here
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} { continue }
    if {[llength $pin] != 1 || [get_full_name $pin] ne $pin_name} {
        puts stderr "Error: $pin_name names [llength $pin] pins"
        exit 1
    }
    if {[get_property $pin direction] ne "input"} { continue }
    set sta_net [get_nets -of_objects $pin]
    set net_name [get_full_name $sta_net]
    dict lappend slew_nets $net_name $pin
    dict set slew_db_nets $net_name [sta::sta_to_db_net $sta_net]
}
set slew_buffers 0
set slew_index 0
dict for {net_name loads} $slew_nets {
    set net [dict get $slew_db_nets $net_name]
    set driver_xy ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver_xy [$iterm getAvgXY] }
    }
    foreach bterm [$net getBTerms] {
        if {$driver_xy eq "" && [$bterm getIoType] eq "INPUT"} {
            set box [$bterm getBBox]
            set driver_xy [list 1 [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    if {$driver_xy eq "" || ![lindex $driver_xy 0]} {
        puts stderr "Error: no driver location on net $net_name"
        exit 1
    }
    lassign $driver_xy - driver_x driver_y
    set sum_x 0
    set sum_y 0
    set load_iterms {}
    foreach load $loads {
        set iterm [sta::sta_to_db_pin $load]
        if {$iterm eq "" || $iterm eq "NULL"} {
            puts stderr "Error: no pin [get_full_name $load] in the database"
            exit 1
        }
        lappend load_iterms $iterm
        lassign [$iterm getAvgXY] - x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {round(($driver_x + $sum_x / [llength $loads]) / 2.0)}]
    set y [expr {round(($driver_y + $sum_y / [llength $loads]) / 2.0)}]
    # Built in the database as the tree stage builds its taps (the resizer's
    # insert_buffer crashed on this routed database). The first routed repair
    # may have made buffers of these names already, so the index skips them.
    while {[$block findInst "load_slew_buffer_$slew_index"] ne "NULL"
           || [$block findNet "load_slew_net_$slew_index"] ne "NULL"} {
        incr slew_index
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $load_slew_buffer] "load_slew_buffer_$slew_index"]
    set new_net [odb::dbNet_create $block "load_slew_net_$slew_index"]
    if {$buffer eq "NULL" || $new_net eq "NULL"} {
        puts stderr "Error: cannot create load_slew_buffer_$slew_index and its net"
        exit 1
    }
    foreach iterm $load_iterms {
        $iterm disconnect
        $iterm connect $new_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    puts [format "Load slew: net %s, %d loads, buffer at (%.1f %.1f)" $net_name [llength $loads] $x $y]
    incr slew_buffers
}
puts "Load slew buffers: $slew_buffers on [llength $slew_pins] pins over [expr {$load_slew_margin * 320}] ps"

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

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------

set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before_inst($name)] || $before_inst($name) ne [instance_state $inst]} { incr changed_cells }
}
set new_cells [expr {[llength [$block getInsts]] - [array size before_inst]}]

# Nets whose pins changed or moved
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    set name [$net getName]
    if {[info exists before_net($name)] && $before_net($name) eq [net_state $net]} { continue }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend rerouted $name
}
puts "ECO: $new_cells new cells, $changed_cells new, resized or moved, [llength $rerouted] nets with new pins"

global_route -end_incremental -verbose

# Once anything has changed, every wire is taken up and the detailed route
# follows the guides. Routed with the unchanged nets' wires kept, the router
# stopped 25 minutes in with DRT-1231 (pins without an access point, on nets
# that the repair had not changed, runs/full_pass_5.rst).
if {[llength $rerouted]} {
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} { continue }
        odb::dbWire_destroy [$net getWire]
    }
}

set channel [open [file join $reports_dir ${to_stage}_nets.txt] w]
puts $channel [join $rerouted \n]
close $channel

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set channel [open [file join $reports_dir $to_stage.rpt] w]
puts $channel $before_table
puts $channel ""
puts $channel [format "%-32s %8s" "repair" $repair]
puts $channel [format "%-32s %8d" "new cells" $new_cells]
puts $channel [format "%-32s %8d" "new, resized or moved cells" $changed_cells]
puts $channel [format "%-32s %8d" "nets with new pins" [llength $rerouted]]
close $channel
puts [exec cat [file join $reports_dir $to_stage.rpt]]

save_stage $to_stage
