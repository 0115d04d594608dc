# ==============================================================================
# correlation_endpoints.tcl: endpoint slack under one parasitic source
# ==============================================================================

source [file join [file dirname [info script]] .. flow pnr common.tcl]

set stage      [env_or CORR_STAGE 10_groute]
set parasitics [env_or CORR_PARASITICS global_route]
set output     [env_or CORR_OUTPUT ""]
set reference  [env_or CORR_REFERENCE ""]
set listed     [env_or CORR_LISTED 50]
set check      [env_or CORR_CHECK setup]
set corner     [env_or CORR_CORNER SS]

if {$output eq ""} {
    puts stderr "Error: CORR_OUTPUT is not set"
    exit 1
}
if {$check ni {setup hold}} {
    puts stderr "Error: CORR_CHECK is $check, not setup or hold"
    exit 1
}
if {$parasitics ni {placement global_route extracted}} {
    puts stderr "Error: CORR_PARASITICS is $parasitics, not placement, global_route or extracted"
    exit 1
}

load_stage $stage

# ------------------------------------------------------------------------------
# Corner and parasitics
# ------------------------------------------------------------------------------

read_corner_liberty $corner
set ::clock_tree_built 1
read_sdc $sdc_func
if {$check eq "hold"} { time_scan_hold }
source [file join $kit_platform setRC.tcl]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Clock wires at the M5 figure for the placement estimate, as the tree stage times them
set_wire_rc -clock -layer [lindex $clock_layers 0]

switch $parasitics {
    placement    { estimate_parasitics -placement }
    global_route { estimate_parasitics -global_routing }
    extracted {
        set spef [file join $pnr_dir $stage.spef]
        if {![file readable $spef]} {
            puts stderr "Error: $spef is missing, run the routed repair stage on $stage first"
            exit 1
        }
        read_spef $spef
    }
}

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------

# Slack, data arrival and the arrival at the startpoint's output (clock and
# clock-to-output) in ps, worst path per endpoint
set rows {}
foreach path_end [find_timing_paths -path_delay [expr {$check eq "setup" ? "max" : "min"}] \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} { continue }
    set points   [get_property $path_end points]
    set launch   [get_property [lindex $points 0] arrival]
    set arrival  [get_property [lindex $points end] arrival]
    set endpoint [get_full_name [get_property $path_end endpoint]]
    lappend rows [list $endpoint $slack $arrival $launch [get_full_name [get_property $path_end startpoint]]]
}
if {![llength $rows]} {
    puts stderr "Error: no constrained $check endpoint in $stage"
    exit 1
}

# An endpoint captured by more than one clock keeps its worst path only
set worst_first {}
foreach row [lsort -real -index 1 $rows] {
    if {[info exists seen([lindex $row 0])]} { continue }
    set seen([lindex $row 0]) 1
    lappend worst_first $row
}
set rows $worst_first

set channel [open $output w]
set instances [llength [[ord::get_db_block] getInsts]]
puts $channel "# $stage, $parasitics parasitics, func $check at $corner, ps, instances $instances"
foreach row $rows {
    puts $channel [join [list [lindex $row 0] {*}[lmap value [lrange $row 1 3] {format %.1f $value}] [lindex $row 4]] \t]
}
close $channel
puts "Endpoints: [llength $rows], worst slack [format %.1f [lindex $rows 0 1]] ps, written to $output"

if {$reference eq ""} { exit 0 }

# ------------------------------------------------------------------------------
# Difference to a reference table
# ------------------------------------------------------------------------------

# The reference is this script's table of the same netlist under other
# parasitics, normally the extracted routed database. A positive difference
# means this source is optimistic.
if {![file readable $reference]} {
    puts stderr "Error: reference table $reference is missing"
    exit 1
}
set channel [open $reference]
set reference_instances 0
while {[gets $channel line] >= 0} {
    if {[regexp {^#.*instances (\d+)} $line match count]} { set reference_instances $count }
    if {[string match "#*" $line]} { continue }
    lassign [split $line \t] endpoint slack arrival launch
    set known($endpoint) [list $slack $arrival $launch]
}
close $channel

if {$reference_instances != $instances} {
    puts stderr "Error: $reference holds $reference_instances instances and $stage $instances, not the same netlist"
    exit 1
}

set differences {}
set missing 0
foreach row $rows {
    lassign $row endpoint slack arrival launch start
    if {![info exists known($endpoint)]} { incr missing; continue }
    lassign $known($endpoint) slack_ref arrival_ref launch_ref
    set slack_diff   [expr {$slack - $slack_ref}]
    set launch_diff  [expr {$launch - $launch_ref}]
    set data_diff    [expr {($arrival - $launch) - ($arrival_ref - $launch_ref)}]
    # Setup slack is required minus arrival, hold slack the reverse
    if {$check eq "setup"} {
        set capture_diff [expr {$slack_diff + $arrival - $arrival_ref}]
    } else {
        set capture_diff [expr {$arrival - $arrival_ref - $slack_diff}]
    }
    lappend differences [list $endpoint $slack $slack_ref $slack_diff $launch_diff $capture_diff $data_diff $start]
}
if {[llength $differences] < 0.9 * [llength $rows]} {
    puts stderr "Error: only [llength $differences] of [llength $rows] endpoints are in $reference, not the same netlist"
    exit 1
}

set sorted [lsort -real -decreasing -index 3 $differences]
set values [lmap row $sorted {lindex $row 3}]
set count [llength $values]
set summary [format "endpoints %d (%d not in the reference)  difference max %.1f  median %.1f  min %.1f ps" \
    $count $missing [lindex $values 0] [lindex $values [expr {$count / 2}]] [lindex $values end]]
foreach bound {50 100 150 200} {
    set over 0
    foreach value $values { if {$value > $bound} { incr over } }
    append summary [format "  over %d: %d" $bound $over]
}

set channel [open $output.diff w]
puts $channel $summary
puts $channel [format "%-58s %8s %8s %7s %7s %7s %7s  %s" endpoint slack reference diff launch capture data startpoint]
foreach row [lrange $sorted 0 [expr {$listed - 1}]] {
    lassign $row endpoint slack slack_ref slack_diff launch_diff capture_diff data_diff start
    puts $channel [format "%-58s %8.1f %8.1f %7.1f %7.1f %7.1f %7.1f  %s" \
        $endpoint $slack $slack_ref $slack_diff $launch_diff $capture_diff $data_diff $start]
}
close $channel
puts $summary
puts "Worst $listed differences written to $output.diff"
