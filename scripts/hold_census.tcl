# ==============================================================================
# hold_census.tcl: hold buffers by endpoint, and slack by unit pair
# ==============================================================================

source [file join [file dirname [info script]] .. flow pnr common.tcl]

set database [env_or CENSUS_DB     [file join $pnr_dir final.odb]]
set spef     [env_or CENSUS_SPEF   [file join $pnr_dir final.spef]]
set corner   [env_or CENSUS_CORNER SS]
set output   [env_or CENSUS_OUTPUT ""]
set pattern  [env_or CENSUS_BUFFERS {^hold\d+$}]
set listing  [env_or CENSUS_LIST_ONLY 0]

if {$output eq ""} {
    puts stderr "Error: CENSUS_OUTPUT is not set"
    exit 1
}
if {![file readable $database]} {
    puts stderr "Error: $database is missing"
    exit 1
}
read_db $database
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------------------

set buffers {}
foreach inst [$block getInsts] {
    if {[regexp $pattern [bare_name $inst]]} { lappend buffers $inst }
}
if {![llength $buffers]} {
    puts stderr "Error: no instance of $database matches $pattern"
    exit 1
}

# Stage attribution needs only the names
if {$listing} {
    set channel [open $output w]
    puts $channel [join [lsort [lmap inst $buffers {bare_name $inst}]] \n]
    close $channel
    puts "Hold buffers: [llength $buffers], names written to $output"
    exit 0
}

# ------------------------------------------------------------------------------
# Units and clock roots
# ------------------------------------------------------------------------------

proc unit_of {name} {
    if {[regexp {^([^.]+)\.} $name match unit]} { return $unit }
    return top
}

# The clock root of a register is the unit gate or root branch buffer above
# it, found by walking the clock net's drivers up through buffers and gates
proc clock_root {inst} {
    foreach pin {CLK clk rclk wclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} { break }
    }
    if {$iterm eq "NULL"} { return none }
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return none }
        if {[llength [$net getBTerms]]} { return [bare_name [lindex [$net getBTerms] 0]] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst]; break }
        }
        if {$driver eq ""} { return none }
        set master [[$driver getMaster] getName]
        set name [bare_name $driver]
        if {$master eq "ICGx8DC_ASAP7_75t_L" || [regexp {^clock_(free|south|root_\d)$} $name]} {
            return $name
        }
        set iterm [$driver findITerm A]
        if {$iterm eq "NULL"} { set iterm [$driver findITerm CLK] }
        if {$iterm eq "NULL"} { return none }
    }
    return none
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

read_corner_liberty $corner
set ::clock_tree_built 1
read_sdc $sdc_func

time_scan_hold

# The extraction of a routed database, or the estimates of the stage
source [file join $kit_platform setRC.tcl]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer [lindex $clock_layers 0]
switch $spef {
    placement    { estimate_parasitics -placement }
    global_route { estimate_parasitics -global_routing }
    default {
        if {![file readable $spef]} {
            puts stderr "Error: $spef is missing"
            exit 1
        }
        read_spef $spef
    }
}

proc clock_pin_arrival {pin early} {
    if {$pin eq ""} { return "" }
    set value [get_property $pin [expr {$early ? "arrival_min_rise" : "arrival_max_rise"}]]
    if {![string is double -strict $value] || abs($value) > 1e6} { return "" }
    return $value
}

proc is_port {pin} {
    return [expr {[get_ports -quiet [get_full_name $pin]] ne ""}]
}

proc cell_of {pin} {
    if {[is_port $pin]} { return "" }
    return [get_cells -quiet -of_objects $pin]
}

proc pin_of {cell name} {
    return [get_pins -quiet -of_objects $cell -filter "name == $name"]
}

# Clock pin of the cell that owns a start or end pin, or "" for a port. A
# summary bank's read pins are clocked by rclk and its write pins by wclk.
proc clock_pin_of {pin} {
    set cell [cell_of $pin]
    if {$cell eq ""} { return "" }
    if {[pin_of $cell rclk] ne ""} {
        return [pin_of $cell [expr {[string match r* [get_property $pin lib_pin_name]] ? "rclk" : "wclk"}]]
    }
    foreach clock {CLK clk} {
        set clock_pin [pin_of $cell $clock]
        if {$clock_pin ne ""} { return $clock_pin }
    }
    return ""
}

proc db_inst_of {pin} {
    set cell [cell_of $pin]
    if {$cell eq ""} { return NULL }
    return [sta::sta_to_db_inst $cell]
}

proc pin_class {endpoint startpoint} {
    if {[is_port $endpoint]} { return [list output_port [get_full_name $endpoint]] }
    set inst [db_inst_of $endpoint]
    set inst_name [bare_name $inst]
    set pin_name [get_property $endpoint lib_pin_name]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return [list sram "[unit_of $inst_name] [$master getName] [regsub {\[\d+\]$} $pin_name {}]"]
    }
    set start_unit [expr {[is_port $startpoint] ? "port" : [unit_of [bare_name [db_inst_of $startpoint]]]}]
    if {$pin_name eq "SI"} {
        if {[is_port $startpoint]} { return [list scan_input [get_full_name $startpoint]] }
        return [list chain_link $start_unit>[unit_of $inst_name]]
    }
    if {[string match ICG* [$master getName]]} { return [list gate_enable [unit_of $inst_name]] }
    return [list data "$start_unit>[unit_of $inst_name]"]
}

# ------------------------------------------------------------------------------
# Each hold buffer's worst hold path
# ------------------------------------------------------------------------------

set rows {}
set untimed 0
foreach inst $buffers {
    set name [bare_name $inst]
    set output_pin [get_pins -quiet $name/Y]
    set path_ends {}
    if {$output_pin ne ""} {
        set path_ends [find_timing_paths -path_delay min -through $output_pin -group_path_count 1 -endpoint_path_count 1]
    }
    if {![llength $path_ends]} {
        incr untimed
        lappend rows [list $name untimed - - - - - - - -]
        continue
    }
    # A later arrival query frees the path ends, so they are read at once
    set path_end [lindex $path_ends 0]
    set endpoint   [get_property $path_end endpoint]
    set startpoint [get_property $path_end startpoint]
    set slack      [get_property $path_end slack]
    lassign [pin_class $endpoint $startpoint] class key
    set launch  [clock_pin_arrival [clock_pin_of $startpoint] 1]
    set capture [clock_pin_arrival [clock_pin_of $endpoint] 0]
    set start_inst [db_inst_of $startpoint]
    set end_inst   [db_inst_of $endpoint]
    set start_root [expr {$start_inst eq "NULL" ? "port" : [clock_root $start_inst]}]
    set end_root   [expr {$end_inst eq "NULL" ? "port" : [clock_root $end_inst]}]
    lappend rows [list $name $class [string map {" " "|"} $key] [format %.1f $slack] \
        [expr {$launch eq "" ? "-" : [format %.1f $launch]}] [expr {$capture eq "" ? "-" : [format %.1f $capture]}] \
        $start_root $end_root [get_full_name $startpoint] [get_full_name $endpoint]]
}

set channel [open $output.buffers w]
puts $channel "# $database, $corner, hold buffers [llength $buffers], untimed $untimed"
puts $channel "# buffer class key slack launch_clock_early capture_clock_late launch_root capture_root startpoint endpoint (ps)"
foreach row $rows { puts $channel [join $row \t] }
close $channel
puts "Hold buffers: [llength $buffers], $untimed with no hold path through them, written to $output.buffers"

# ------------------------------------------------------------------------------
# Worst slack by launching and capturing unit
# ------------------------------------------------------------------------------

# Up to four paths an endpoint from different startpoints, so that a unit
# pair whose paths are never an endpoint's worst still shows
proc unit_label {pin} {
    if {[is_port $pin]} { return port }
    set inst [db_inst_of $pin]
    if {[[$inst getMaster] isBlock]} {
        set pin_name [regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]
        return "[unit_of [bare_name $inst]]:[[$inst getMaster] getName]/$pin_name"
    }
    return [unit_of [bare_name $inst]]
}

set channel [open $output.pairs w]
puts $channel "# $database, $corner, worst path by unit pair"
puts $channel "# check launch_unit capture_unit paths worst_slack launch_clock capture_clock startpoint endpoint (ps)"
foreach {check delay} {setup max hold min} {
    array unset worst
    array unset count
    set path_ends [find_timing_paths -path_delay $delay -group_path_count 2000000 -endpoint_path_count 4 -unique_paths_to_endpoint]
    foreach path_end $path_ends {
        set slack [get_property $path_end slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} { continue }
        set startpoint [get_property $path_end startpoint]
        set endpoint   [get_property $path_end endpoint]
        set pair "[unit_label $startpoint]\t[unit_label $endpoint]"
        incr count($pair)
        if {![info exists worst($pair)] || $slack < [lindex $worst($pair) 0]} {
            set worst($pair) [list $slack $startpoint $endpoint]
        }
    }
    if {![array size worst]} {
        puts stderr "Error: no $check path in $database"
        exit 1
    }
    foreach pair [lsort [array names worst]] {
        lassign $worst($pair) slack startpoint endpoint
        set launch  [clock_pin_arrival [clock_pin_of $startpoint] [expr {$check eq "hold"}]]
        set capture [clock_pin_arrival [clock_pin_of $endpoint] [expr {$check eq "setup"}]]
        puts $channel [join [list $check $pair $count($pair) [format %.1f $slack] \
            [expr {$launch eq "" ? "-" : [format %.1f $launch]}] [expr {$capture eq "" ? "-" : [format %.1f $capture]}] \
            [get_full_name $startpoint] [get_full_name $endpoint]] \t]
    }
    puts "$check: [llength $path_ends] paths, [array size worst] unit pairs"
}
close $channel
puts "Unit pairs written to $output.pairs"
