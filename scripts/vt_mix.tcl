# ==============================================================================
# vt_mix.tcl: threshold-voltage mix of the final database
# ==============================================================================

# The flavour is the suffix of the kit cell name. Only RVT and LVT are
# allowed, so SRAM-flavour cells fail the check as SLVT ones do.

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc abort {message} {
    puts "Error: $message"
    puts "vt_mix: FAIL (input)"
    exit 1
}

set db_file   [env_or VT_MIX_DB build/pnr/final.odb]
set case_file [env_or VT_MIX_CASE ""]

if {![file readable $db_file]} { abort "missing database $db_file" }
if {[catch {read_db $db_file} message]} { abort "cannot read $db_file: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { abort "$db_file holds no block" }

if {$case_file ne ""} {
    if {![file readable $case_file]} { abort "missing case $case_file" }
    puts "vt_mix: case [file tail $case_file]"
    source $case_file
}

# ------------------------------------------------------------------------------
# Count by flavour
# ------------------------------------------------------------------------------

set flavours {R RVT L LVT SL SLVT SRAM SRAM}
set allowed {RVT LVT}
set units [$block getDbUnitsPerMicron]

foreach vt {RVT LVT SLVT SRAM} {
    foreach group {logic physical} {
        set count($vt,$group) 0
        set area($vt,$group) 0.0
    }
}

set offenders {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { continue }
    set name [$master getName]
    if {![regexp {_ASAP7_75t_(\w+)$} $name match suffix] || ![dict exists $flavours $suffix]} {
        abort "cell $name of [$inst getName] has no known flavour suffix"
    }
    set vt [dict get $flavours $suffix]
    set group [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP} ? "physical" : "logic"}]
    incr count($vt,$group)
    set area($vt,$group) [expr {$area($vt,$group) + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {$vt ni $allowed} { lappend offenders "[$inst getName] ($name)" }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set total_count 0
set total_area 0.0
foreach vt {RVT LVT SLVT SRAM} {
    incr total_count $count($vt,logic)
    set total_area [expr {$total_area + $area($vt,logic)}]
}
if {$total_count == 0} { abort "$db_file holds no standard cell" }

puts "vt_mix: $db_file"
puts [format "%-6s %9s %8s %12s %8s %10s" flavour cells share "area (um2)" share physical]
foreach vt {RVT LVT SLVT SRAM} {
    puts [format "%-6s %9d %7.2f%% %12.2f %7.2f%% %10d" $vt $count($vt,logic) \
        [expr {100.0 * $count($vt,logic) / $total_count}] $area($vt,logic) \
        [expr {100.0 * $area($vt,logic) / $total_area}] $count($vt,physical)]
}
puts [format "%-6s %9d %8s %12.2f" total $total_count "" $total_area]
foreach offender [lrange $offenders 0 9] { puts "NOT ALLOWED $offender" }

if {[llength $offenders]} {
    puts "vt_mix: FAIL ([llength $offenders] cells outside RVT and LVT)"
    exit 1
}
puts [format "vt_mix: PASS (no SLVT, RVT %.1f%% LVT %.1f%% of %d cells by count, RVT %.1f%% LVT %.1f%% by area)" \
    [expr {100.0 * $count(RVT,logic) / $total_count}] [expr {100.0 * $count(LVT,logic) / $total_count}] \
    $total_count [expr {100.0 * $area(RVT,logic) / $total_area}] [expr {100.0 * $area(LVT,logic) / $total_area}]]
exit 0
