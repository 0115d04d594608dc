# ==============================================================================
# clock_insertion.tcl: clock insertion delay and skew at one corner
# ==============================================================================

source [file join [file dirname [info script]] .. flow pnr common.tcl]

set stage  [env_or INSERTION_STAGE final]
set corner [env_or INSERTION_CORNER SS]
set limit  [env_or INSERTION_LIMIT 350]

proc fail {message} {
    puts "FAIL  clock insertion: $message"
    exit 1
}

if {$corner ni {SS FF}} { fail "corner '$corner' is neither SS nor FF" }
if {![string is double -strict $limit] || $limit <= 0} { fail "limit '$limit' is no positive number of ps" }

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------

if {![file readable [stage_db $stage]]} { fail "[stage_db $stage] is missing" }
read_db [stage_db $stage]
read_corner_liberty $corner

set ::clock_tree_built 1
read_sdc $sdc_func
source [file join $kit_platform setRC.tcl]

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} { set routed 1; break }
}

# A routed database is extracted. Before routing the clock wires are taken at
# the M5 figure, as the tree stage does.
if {$routed} {
    set spef [file join $pnr_dir ${stage}_insertion.spef]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [file join $kit_platform rcx_patterns.rules]
    write_spef $spef
    read_spef $spef
    set parasitics "extracted"
} else {
    set_wire_rc -clock -layer [lindex $clock_layers 0]
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

# Every register and macro clock pin
set sinks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![info exists clock_pins($master_name)]} {
        set clock_pins($master_name) {}
        # A macro's every clock pin counts: the summary banks' write clock
        # is no register clock in their views
        set property [expr {[$master isBlock] ? "is_clock" : "is_register_clock"}]
        foreach lib_pin [get_lib_pins -quiet $master_name/*] {
            if {[get_property $lib_pin $property]} {
                lappend clock_pins($master_name) [get_name $lib_pin]
            }
        }
    }
    foreach pin_name $clock_pins($master_name) {
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
        lappend sinks [list [get_pins [$inst getName]/$pin_name] [$master isBlock] $master_name/$pin_name]
    }
}
if {![llength $sinks]} { fail "no register clock pin found in [stage_db $stage]" }

# Rising-edge arrival in ps. The SDC's 5% derates model variation for the
# slack checks and are removed here, so the figures are the tree's own delays.
unset_timing_derate
set unclocked {}
foreach sink $sinks {
    lassign $sink pin is_macro pin_group
    set clocks [get_property $pin clocks]
    set arrival [get_property $pin arrival_max_rise]
    if {[llength $clocks] != 1 || ![string is double -strict $arrival]} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    dict lappend arrivals [get_name $clocks] [list $arrival $is_macro [get_full_name $pin] $pin_group]
}
if {[llength $unclocked]} {
    fail "[llength $unclocked] clock pins have no single propagated clock, first [lindex $unclocked 0]"
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [file join $reports_dir insertion_[string tolower ${stage}_$corner].rpt]
set channel [open $report w]
puts $channel "Clock insertion delay, $stage, $corner, $parasitics, rising edge, no derates (ps)"
puts $channel ""
puts $channel [format "%-10s %-9s %6s %8s %8s %8s %8s  %s" clock sinks count min mean max skew "latest sink"]

set over 0
set worst 0.0
dict for {clock entries} $arrivals {
    foreach group {all registers macros} {
        switch $group {
            all       { set members $entries }
            registers { set members [lsearch -all -inline -index 1 $entries 0] }
            macros    { set members [lsearch -all -inline -index 1 $entries 1] }
        }
        if {![llength $members]} { continue }
        set times [lmap member $members {lindex $member 0}]
        set sorted [lsort -real -index 0 $members]
        set min  [lindex $sorted 0 0]
        set max  [lindex $sorted end 0]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $channel [format "%-10s %-9s %6d %8.1f %8.1f %8.1f %8.1f  %s" $clock $group [llength $members] \
            $min $mean $max [expr {$max - $min}] [lindex $sorted end 2]]
    }
    foreach entry $entries {
        set worst [expr {max($worst, [lindex $entry 0])}]
        if {[lindex $entry 0] > $limit} { incr over }
    }
}

# The same arrivals by unit, the first part of each sink's instance name
puts $channel ""
puts $channel [format "%-10s %-24s %6s %8s %8s %8s" clock unit count min mean max]
dict for {clock entries} $arrivals {
    set units [dict create]
    foreach entry $entries {
        set unit [lindex [split [lindex $entry 2] .] 0]
        if {![string match u_* $unit] && ![string match g_* $unit]} { set unit top }
        dict lappend units $unit [lindex $entry 0]
    }
    foreach unit [lsort [dict keys $units]] {
        set times [dict get $units $unit]
        puts $channel [format "%-10s %-24s %6d %8.1f %8.1f %8.1f" $clock $unit [llength $times] \
            [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
            [tcl::mathfunc::max {*}$times]]
    }
}

# The macro clock pins by pin group, each group with its own tap
puts $channel ""
puts $channel [format "%-10s %-28s %6s %8s %8s %8s  %s" clock "macro pin group" count min mean max "latest pin"]
dict for {clock entries} $arrivals {
    set groups [dict create]
    foreach entry [lsearch -all -inline -index 1 $entries 1] {
        dict lappend groups [lindex $entry 3] $entry
    }
    foreach group [lsort [dict keys $groups]] {
        set sorted [lsort -real -index 0 [dict get $groups $group]]
        set times [lmap member $sorted {lindex $member 0}]
        puts $channel [format "%-10s %-28s %6d %8.1f %8.1f %8.1f  %s" $clock $group [llength $times] \
            [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end] \
            [lindex $sorted end 2]]
    }
}
close $channel
puts [exec cat $report]

if {$over} {
    fail [format "%d sinks over %s ps at %s, worst %.1f ps" $over $limit $corner $worst]
}
puts [format "PASS  clock insertion: every sink within %s ps at %s, worst %.1f ps" $limit $corner $worst]
