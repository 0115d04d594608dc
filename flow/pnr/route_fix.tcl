# ==============================================================================
# route_fix.tcl: the router's checker over the last routed database, and a
# reroute of the nets at its markers
# ==============================================================================

# The router counts its violations only where its workers ran in its last
# iteration. Run afresh over the whole block, its checker found one marker
# that the route had not counted (a corner spacing on M3, runs/full_pass_4.rst).
# route_fix.sh runs this script in rounds on a working copy of the last
# routed database: FIX_MODE=check runs the checker over the block and lists its
# markers; FIX_MODE=route takes up the wires of the signal nets at those
# markers and routes them again, with every other wire kept. Some markers of a
# whole-block check lie at the edges of its check tiles and are not repeated in
# a check of a box around them; their nets are routed again all the same,
# which costs little. Check and route run in sessions of their own, since the
# checker's memory is not given back: the two in one session took 33 GB at the
# router's pin access (runs/full_pass_5.rst). The judgement is sign-off's.

source [file join [file dirname [info script]] common.tcl]

set stage  [env_or FIX_STAGE 16_route_fix_work]
set mode   [env_or FIX_MODE  check]
set round  [env_or FIX_ROUND 0]
if {$mode ni {check route}} {
    puts stderr "Error: FIX_MODE is $mode, not check or route"
    exit 1
}
load_stage $stage

set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set check_report   [file join $reports_dir 16_route_fix_check$round.rpt]
set markers_file   [file join $reports_dir 16_route_fix_markers$round.txt]
set summary_report [file join $reports_dir 16_route_fix.rpt]

# ------------------------------------------------------------------------------
# Markers
# ------------------------------------------------------------------------------

# The checker's report gives each marker as three lines:
#   violation type: RULE
#       srcs: net:NAME ...
#       bbox = (x1, y1) - (x2, y2) on Layer LAYER
# Any other line stops the stage.
proc read_markers {path} {
    if {![file readable $path]} {
        puts stderr "Error: the checker's report $path is missing"
        exit 1
    }
    set markers {}
    set channel [open $path r]
    set lines [split [read $channel] \n]
    close $channel
    set marker {}
    foreach line $lines {
        set line [string trim $line]
        if {$line eq ""} { continue }
        if {[regexp {^violation type: (.+)$} $line -> rule]} {
            set marker [dict create rule $rule nets {}]
        } elseif {[regexp {^srcs:(.*)$} $line -> sources] && $marker ne ""} {
            set nets {}
            foreach source $sources {
                if {[regexp {^net:(.+)$} $source -> net]} { lappend nets $net }
            }
            dict set marker nets $nets
        } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                       $line -> x1 y1 x2 y2 layer] && $marker ne ""} {
            dict set marker box [list $x1 $y1 $x2 $y2]
            dict set marker layer $layer
            lappend markers $marker
            set marker {}
        } elseif {[regexp {^congestion information} $line]} {
            continue
        } else {
            puts stderr "Error: unparsed line in $path: $line"
            exit 1
        }
    }
    return $markers
}

proc marker_text {marker} {
    lassign [dict get $marker box] x1 y1 x2 y2
    return [format "%-22s %-4s (%8.3f, %8.3f) - (%8.3f, %8.3f)  %s" [dict get $marker rule] \
        [dict get $marker layer] $x1 $y1 $x2 $y2 [join [dict get $marker nets] " "]]
}

proc append_summary {lines} {
    set channel [open $::summary_report a]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

if {$mode eq "check"} {
    file delete $check_report
    drt::check_drc -output_file $check_report
    set markers [read_markers $check_report]
    set lines [list [format "round %d: %d markers over the block" $round [llength $markers]]]
    set by_rule [dict create]
    foreach marker $markers { dict incr by_rule "[dict get $marker rule] [dict get $marker layer]" }
    foreach key [lsort [dict keys $by_rule]] { lappend lines [format "  %6d  %s" [dict get $by_rule $key] $key] }
    if {[llength $markers] <= 20} {
        foreach marker $markers { lappend lines "  [marker_text $marker]" }
    }
    append_summary $lines
    set channel [open $markers_file w]
    puts $channel [llength $markers]
    close $channel
    exit 0
}

# ------------------------------------------------------------------------------
# Route the nets at the markers again
# ------------------------------------------------------------------------------

set rerouted {}
# Pins that the router found without an access point in an earlier attempt of
# this round (route_fix.sh), given as INSTANCE/PIN
set pins_file [file join $reports_dir 16_route_fix_pins$round.txt]
if {[file readable $pins_file]} {
    set channel [open $pins_file r]
    foreach pin [split [read $channel] \n] {
        if {$pin eq ""} { continue }
        set slash [string last / $pin]
        set inst_name [string range $pin 0 [expr {$slash - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $inst_name]] }
        if {$inst eq "NULL"} {
            puts stderr "Error: no instance for pin $pin in $pins_file"
            exit 1
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            puts stderr "Error: pin $pin has no net"
            exit 1
        }
        set name [[$iterm getNet] getName]
        if {$name ni $rerouted} { lappend rerouted $name }
    }
    close $channel
}
foreach marker [read_markers $check_report] {
    foreach name [dict get $marker nets] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
        if {$name ni $rerouted} { lappend rerouted $name }
    }
}
if {![llength $rerouted]} {
    append_summary [list [format "round %d: no signal net at the markers, nothing routed" $round]]
    exit 0
}

global_route -start_incremental
foreach name $rerouted {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -verbose
detailed_route \
    -output_drc [file join $reports_dir 16_route_fix_drc$round.rpt] \
    -drc_report_iter_step 5 \
    -verbose 1

set unrouted [expr {![design_is_routed -verbose]}]
append_summary [list [format "round %d: %d signal nets routed again, %d router violations, unrouted nets found %d" \
    $round [llength $rerouted] [drt::detailed_route_num_drvs] $unrouted]]

save_stage $stage
