#!/usr/bin/env tclsh
# ==============================================================================
# derive_macro_views.tcl: macro Liberty without internal power or leakage
# ==============================================================================

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set out_dir   [expr {$argc > 0 ? [lindex $argv 0] : "build/views"}]
set lib_dir   [expr {$argc > 1 ? [lindex $argv 1] : [file join $flow_home platforms asap7 lib NLDM]}]
set macros    {fakeram_256x128 fakeregfile_128x64}

proc fail {message} {
    puts stderr "derive_macro_views: $message"
    exit 1
}

# ------------------------------------------------------------------------------
# Liberty groups
# ------------------------------------------------------------------------------

# The kit's macro views hold at most one brace per line, so each line either
# opens a group, closes one or carries attributes.
proc group_header {line} {
    if {[regexp {^\s*([A-Za-z_]+)\s*\(([^)]*)\)\s*\{\s*$} $line match kind name]} {
        return [list $kind [string trim $name " \""]]
    }
    return {}
}

proc closes_group {line} {
    return [regexp {^\s*\}\s*;?\s*$} $line]
}

# Names of the pins that carry 'clock : true'.
proc clock_pins {lines} {
    set stack {}
    set pins {}
    foreach line $lines {
        set header [group_header $line]
        if {[llength $header]} {
            lappend stack $header
        } elseif {[closes_group $line]} {
            set stack [lrange $stack 0 end-1]
        } elseif {[regexp {^\s*clock\s*:\s*true\s*;} $line]} {
            lassign [lindex $stack end] kind name
            if {$kind ne "pin"} { fail "clock attribute outside a pin group" }
            lappend pins $name
        }
    }
    if {[llength $stack]} { fail "unbalanced braces" }
    return $pins
}

# ------------------------------------------------------------------------------
# Derivation
# ------------------------------------------------------------------------------

foreach macro $macros {
    set source [file join $lib_dir $macro.lib]
    if {![file readable $source]} { fail "missing kit view $source" }
    set channel [open $source r]
    set lines [split [read $channel] \n]
    close $channel

    set clocks [clock_pins $lines]
    if {![llength $clocks]} { fail "$macro has no clock pin" }

    # The specification's fixed figure per instance is the whole macro power, so
    # every internal_power group and the leakage go. The clock pins carry 1.345 pJ
    # an edge, which alone would add 48 mW for the twelve macros.
    set kept {}
    set stack {}
    set skip_depth -1
    set removed {}
    foreach line $lines {
        set header [group_header $line]
        if {[llength $header]} {
            set parent [lindex $stack end]
            lappend stack $header
            if {$skip_depth < 0 && [lindex $header 0] eq "internal_power"} {
                set skip_depth [llength $stack]
                dict incr removed [lindex $parent 1]
            }
        } elseif {[closes_group $line]} {
            if {[llength $stack] == $skip_depth} {
                set skip_depth -1
                set stack [lrange $stack 0 end-1]
                continue
            }
            set stack [lrange $stack 0 end-1]
        }
        if {$skip_depth < 0} {
            if {[regsub {^(\s*cell_leakage_power\s*:\s*)[0-9.eE+-]+(\s*;)} $line {\10.0\2} line]} {
                dict incr removed leakage
            }
            lappend kept $line
        }
    }

    # Each clock pin and the leakage must have gone, and no pin may be lost.
    foreach pin $clocks {
        if {![dict exists $removed $pin]} { fail "$macro pin $pin has no internal power to remove" }
    }
    if {![dict exists $removed leakage]} { fail "$macro has no cell_leakage_power" }
    if {[llength [clock_pins $kept]] != [llength $clocks]} { fail "$macro lost a clock pin" }
    if {[regexp -all {internal_power} [join $kept \n]]} { fail "$macro still holds internal power" }
    if {[regexp -all {^\s*pin\s*\(} [join $kept \n]] != [regexp -all {^\s*pin\s*\(} [join $lines \n]]} {
        fail "$macro lost a pin"
    }

    file mkdir $out_dir
    set target [file join $out_dir $macro.lib]
    set channel [open $target w]
    puts -nonewline $channel [join $kept \n]
    close $channel
    puts "derive_macro_views: $macro, removed internal power of [dict size $removed] pins and the leakage in $target"
}
