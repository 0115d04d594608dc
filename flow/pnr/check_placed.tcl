# ==============================================================================
# check_placed.tcl: constraints, macros and supplies of a placed database
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set stage [env_or PNR_CHECK_STAGE 7_place]
load_stage $stage
read_corner_liberty SS

set block [ord::get_db_block]
set misses 0

proc miss {message} {
    puts "MISS: $message"
    incr ::misses
}

# ------------------------------------------------------------------------------
# Constraints of one mode
# ------------------------------------------------------------------------------

# OpenSTA reports a pattern that matches nothing as a warning and goes on, so
# the output of read_sdc and check_setup is captured and each such line counts
# as a miss.
set mode [env_or PNR_MODE func]
set sdc [dict get [dict create func $sdc_func shift $sdc_shift] $mode]

# The captured body runs at global level and hides its errors, so the file
# is named by a global and the clocks are counted after it.
set ::check_sdc $sdc
with_output_to_variable read_text { read_sdc $::check_sdc }
if {[llength [all_clocks]] != 2} { miss "$mode: $sdc gives [llength [all_clocks]] clocks, 2 expected" }
foreach line [split $read_text \n] {
    if {[regexp {STA-\d+} $line] && [regexp -nocase {not found|no valid objects|matches nothing} $line]} {
        miss "$mode: $line"
    }
}

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# would leave every register behind a gate unclocked in shift. As in the
# placed timing, the case value moves from the port to the scan flops' SE pins.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SE"]
}

with_output_to_variable setup_text {
    check_setup -verbose -multiple_clock -unconstrained_endpoints -loops -generated_clocks
}
set lines [lsearch -all -inline -not -regexp [split $setup_text \n] {^\s*$}]
foreach line [lrange $lines 0 19] {
    miss "$mode check_setup: $line"
}
puts "$mode: SDC read, check_setup [expr {[llength $lines] ? "[llength $lines] lines" : "clean"}]"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 12} { miss "[llength $macros] macros, 12 expected" }
foreach inst $macros {
    set name [bare_name $inst]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { miss "$name is [$inst getPlacementStatus], not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        miss "$name lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst} { continue }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            miss "$name overlaps [bare_name $other]"
        }
    }
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            incr open_supplies
            if {$open_supplies <= 10} { miss "supply pin [bare_name $inst]/[[$iterm getMTerm] getName] not on a supply net" }
        }
    }
}
if {$open_supplies > 10} { miss "$open_supplies supply pins in all not on a supply net" }

if {$misses} {
    puts "check_placed: $misses misses on $stage in $mode"
    exit 1
}
puts "check_placed: $stage passes ($mode constraints, [llength $macros] macros, supplies)"
