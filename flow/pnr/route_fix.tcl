# ==============================================================================
# route_fix.tcl: the router's checker over the last routed database, and a
# reroute of the nets at its markers
# ==============================================================================

# The router counts its violations only where its workers ran in its last
# iteration. Run afresh over the whole block, its checker found one marker
# that the route had not counted (a corner spacing on M3, runs/full_pass_4.rst).
# This stage runs the checker over the block; the signal nets at its markers
# lose their wires and are routed again, with every other wire kept, for up
# to three rounds. Some markers of a whole-block check lie at the edges of its
# check tiles and are not repeated in a check of a box around them; their nets
# are routed again all the same, which costs little. The stage reports each
# round and leaves the judgement to sign-off.

source [file join [file dirname [info script]] common.tcl]

set from_stage [env_or FIX_FROM 15_hold_route]
set to_stage   [env_or FIX_TO   16_route_fix]
load_stage $from_stage

set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set max_rounds 3

# ------------------------------------------------------------------------------
# Markers
# ------------------------------------------------------------------------------

# The checker's report gives each marker as three lines:
#   violation type: RULE
#       srcs: net:NAME ...
#       bbox = (x1, y1) - (x2, y2) on Layer LAYER
# Any other line stops the stage.
proc read_markers {path} {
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

proc block_markers {round} {
    global reports_dir to_stage
    set path [file join $reports_dir ${to_stage}_check$round.rpt]
    drt::check_drc -output_file $path
    if {![file exists $path]} {
        puts stderr "Error: the checker wrote no report $path"
        exit 1
    }
    return [read_markers $path]
}

# ------------------------------------------------------------------------------
# Rounds of check and reroute
# ------------------------------------------------------------------------------

set lines {}
set round 0
while 1 {
    set markers [block_markers $round]
    lappend lines [format "round %d: %d markers over the block" $round [llength $markers]]
    foreach marker $markers { lappend lines "  [marker_text $marker]" }
    if {![llength $markers] || $round == $max_rounds} { break }
    set rerouted {}
    foreach marker $markers {
        foreach name [dict get $marker nets] {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
            if {$name ni $rerouted} { lappend rerouted $name }
        }
    }
    lappend lines [format "round %d: %d signal nets routed again: %s" $round [llength $rerouted] [join $rerouted " "]]
    if {![llength $rerouted]} { break }
    global_route -start_incremental
    foreach name $rerouted {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental -verbose
    detailed_route \
        -output_drc [file join $reports_dir ${to_stage}_drc$round.rpt] \
        -drc_report_iter_step 5 \
        -verbose 1
    incr round
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set unrouted [expr {![design_is_routed -verbose]}]

set channel [open [file join $reports_dir $to_stage.rpt] w]
puts $channel [join $lines \n]
puts $channel [format "%-40s %8d" "markers over the block at the end" [llength $markers]]
puts $channel [format "%-40s %8d" "unrouted nets found" $unrouted]
close $channel
puts [exec cat [file join $reports_dir $to_stage.rpt]]

save_stage $to_stage
