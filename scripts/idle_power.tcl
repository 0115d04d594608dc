# ==============================================================================
# idle_power.tcl: idle over workload standard-cell power at TT
# ==============================================================================

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc abort {message} {
    puts "Error: $message"
    puts "idle_power: FAIL (input)"
    exit 1
}

set db_file           [env_or IDLE_POWER_DB       build/pnr/final.odb]
set spef_file         [env_or IDLE_POWER_SPEF     ""]
set workload_activity [env_or IDLE_POWER_WORKLOAD build/targets/power/workload.saif]
set idle_activity     [env_or IDLE_POWER_IDLE     build/targets/power/idle.saif]
set work_dir          [env_or IDLE_POWER_WORK     build/targets/power]
set kit_file          [env_or IDLE_POWER_KIT      build/kit/kit.tcl]
set views_dir         [env_or IDLE_POWER_VIEWS    build/views]
set sdc_file          [env_or IDLE_POWER_SDC      constraints/vanikoro_bin_func.sdc]
set case_file         [env_or IDLE_POWER_CASE     ""]
set scope             idle_power_activity/bench/dut

# Limit from the specification's power targets
set limit_percent     15.0

# Sign-off's power run needs 95% of pins annotated, and this run is held
# to the same bar.
set annotated_minimum 95.0

if {$case_file ne ""} {
    if {![file readable $case_file]} { abort "missing case $case_file" }
    puts "idle_power: case [file tail $case_file]"
    source $case_file
}

set views [list [file join $views_dir fakeram_256x128.lib] [file join $views_dir fakeregfile_128x64.lib]]
foreach path [concat [list $db_file $workload_activity $idle_activity $kit_file $sdc_file] $views] {
    if {![file readable $path]} { abort "missing input $path" }
}
file mkdir $work_dir
source $kit_file

# ------------------------------------------------------------------------------
# Design at TT
# ------------------------------------------------------------------------------

if {[catch {read_db $db_file} message]} { abort "cannot read $db_file: $message" }
foreach library $kit_libs(TT) { read_liberty $library }
foreach view $views { read_liberty $view }

set clock_tree_built 1
read_sdc $sdc_file

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

if {$spef_file ne ""} {
    if {![file readable $spef_file]} { abort "missing SPEF $spef_file" }
    read_spef $spef_file
} else {
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} { incr routed }
    }
    if {$routed == 0} { abort "$db_file has no routed wires to extract" }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [file join $kit_platform rcx_patterns.rules]
    set spef_file [file join $work_dir vanikoro_bin_tt.spef]
    write_spef $spef_file
    read_spef $spef_file
}
puts "idle_power: parasitics from $spef_file"

# ------------------------------------------------------------------------------
# Power per run
# ------------------------------------------------------------------------------

# report_power gives a header, a rule, one row a group (internal, switching,
# leakage and total in watts, then a share), a rule, the Total row and a line
# of shares. Any other line is an unparsed line.
proc group_power {report_file} {
    set number {[-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?}
    set row "^(\\w+)\\s+($number)\\s+($number)\\s+($number)\\s+($number)\\s+\\d+(\\.\\d+)?%\$"
    set channel [open $report_file]
    set groups {}
    set rules 0
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {[regexp {^-+$} $line]} { incr rules; continue }
        if {$rules == 0 || $line eq ""} { continue }
        if {[regexp $row $line match group internal switching leakage total]} {
            dict set groups $group $total
        } elseif {$rules == 2 && [regexp {^[0-9.]+%(\s+[0-9.]+%)*$} $line]} {
            continue
        } else {
            close $channel
            abort "$report_file: unparsed line: $line"
        }
    }
    close $channel
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        if {![dict exists $groups $group]} { abort "$report_file: no $group row" }
    }
    return $groups
}

# report_activity_annotation gives one line a source of activity, with its
# pin count, and a line of unannotated pins.
proc annotated_percent {report_file} {
    set channel [open $report_file]
    set pins 0
    set unannotated ""
    while {[gets $channel line] >= 0} {
        if {[string trim $line] eq ""} { continue }
        if {![regexp {^\s*(\S+)\s+(\d+)\s*$} $line match source count]} {
            close $channel
            abort "$report_file: unparsed line: $line"
        }
        incr pins $count
        if {$source eq "unannotated"} { set unannotated $count }
    }
    close $channel
    if {$unannotated eq "" || $pins == 0} { abort "$report_file: no pin counts" }
    return [expr {100.0 * ($pins - $unannotated) / $pins}]
}

foreach run {workload idle} {
    set activity [set ${run}_activity]
    read_saif -scope $scope $activity
    report_activity_annotation > [file join $work_dir ${run}_annotation.rpt]
    report_power -digits 6 > [file join $work_dir ${run}_power.rpt]

    set annotated($run) [annotated_percent [file join $work_dir ${run}_annotation.rpt]]
    set groups [group_power [file join $work_dir ${run}_power.rpt]]
    set cell_power($run) [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
    set macro_power($run) [dict get $groups Macro]
    set clock_power($run) [dict get $groups Clock]
    set activity_file($run) $activity
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts [format "%-9s %13s %13s %13s %10s  %s" run "cells (mW)" "clock (mW)" "macros (mW)" annotated activity]
foreach run {workload idle} {
    puts [format "%-9s %13.4f %13.4f %13.4f %9.1f%%  %s" $run [expr {1e3 * $cell_power($run)}] \
        [expr {1e3 * $clock_power($run)}] [expr {1e3 * $macro_power($run)}] $annotated($run) $activity_file($run)]
}

foreach run {workload idle} {
    if {$annotated($run) < $annotated_minimum} {
        puts [format "idle_power: FAIL (%s activity covers %.1f%% of pins, %.0f%% needed)" \
            $run $annotated($run) $annotated_minimum]
        exit 1
    }
}
if {$cell_power(workload) <= 0.0} { abort "workload standard-cell power is not positive" }

set ratio [expr {100.0 * $cell_power(idle) / $cell_power(workload)}]
set summary [format "idle %.3f mW over workload %.3f mW = %.2f%%, limit %.0f%%" \
    [expr {1e3 * $cell_power(idle)}] [expr {1e3 * $cell_power(workload)}] $ratio $limit_percent]
if {$ratio > $limit_percent} {
    puts "idle_power: FAIL ($summary)"
    exit 1
}
puts "idle_power: PASS ($summary)"
exit 0
