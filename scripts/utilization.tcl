# ==============================================================================
# utilization.tcl: core utilization at floorplan and at the end
# ==============================================================================

# A case file is sourced into the start database before it is measured.

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc abort {message} {
    puts "Error: $message"
    puts "utilization: FAIL (input)"
    exit 1
}

set start_file [env_or UTILIZATION_START_DB build/pnr/1_floorplan.odb]
set end_file   [env_or UTILIZATION_END_DB   build/pnr/final.odb]
set case_file  [env_or UTILIZATION_CASE     ""]

set start_target    54.0
set start_tolerance 1.0

foreach path [list $start_file $end_file] {
    if {![file readable $path]} { abort "missing database $path" }
}

# Fillers and decaps share the CORE_SPACER class, so both are left out.
proc measure {db_file case_file} {
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $db_file} message]} { abort "cannot read $db_file: $message" }
    set block [[$db getChip] getBlock]
    if {$case_file ne ""} {
        if {![file readable $case_file]} { abort "missing case $case_file" }
        puts "utilization: case [file tail $case_file] on $db_file"
        source $case_file
    }
    set units [expr {double([$block getDbUnitsPerMicron])}]

    set cells 0
    set cell_area 0.0
    set macros 0
    set macro_area 0.0
    set fill 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
        if {[$master getType] eq "CORE_SPACER"} {
            incr fill
        } elseif {[$master isBlock]} {
            incr macros
            set macro_area [expr {$macro_area + $area}]
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }

    set core [$block getCoreArea]
    set width  [expr {[$core dx] / $units}]
    set height [expr {[$core dy] / $units}]
    if {$width <= 0 || $height <= 0} { abort "$db_file has no core area" }
    set outline [format "(%.3f %.3f) (%.3f %.3f)" [expr {[$core xMin] / $units}] \
        [expr {[$core yMin] / $units}] [expr {[$core xMax] / $units}] [expr {[$core yMax] / $units}]]
    set percent [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
    odb::dbDatabase_destroy $db
    return [dict create cells $cells cell_area $cell_area macros $macros macro_area $macro_area \
        fill $fill width $width height $height outline $outline percent $percent]
}

set start [measure $start_file $case_file]
set end   [measure $end_file ""]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts [format "%-6s %-34s %8s %12s %7s %12s %6s %12s" stage database cells "area (um2)" macros \
    "area (um2)" fill utilization]
foreach {stage result file} [list start $start $start_file end $end $end_file] {
    dict with result {
        puts [format "%-6s %-34s %8d %12.2f %7d %12.2f %6d %11.2f%%" $stage $file $cells $cell_area \
            $macros $macro_area $fill $percent]
    }
}
foreach {stage result} [list start $start end $end] {
    puts [format "%-6s core %.3f x %.3f um, corners %s" $stage [dict get $result width] \
        [dict get $result height] [dict get $result outline]]
}
if {[dict get $start outline] ne [dict get $end outline]} {
    puts "Warning: the core outline changed between the two databases"
}

set start_percent [dict get $start percent]
set end_percent   [dict get $end percent]
if {abs($start_percent - $start_target) > $start_tolerance} {
    puts [format "utilization: FAIL (start %.2f%%, target %.0f +- %.0f%%; end %.2f%%)" \
        $start_percent $start_target $start_tolerance $end_percent]
    exit 1
}
puts [format "utilization: PASS (start %.2f%%, target %.0f +- %.0f%%; end %.2f%%; core %.3f x %.3f um)" \
    $start_percent $start_target $start_tolerance $end_percent [dict get $end width] [dict get $end height]]
exit 0
