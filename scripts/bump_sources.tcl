# ==============================================================================
# bump_sources.tcl: IR-drop feed points under the M9 bumps
# ==============================================================================

# Prints the [power] sources of the sign-off configuration. Each rail has bumps
# on a 50 um grid, VSS offset from VDD by half a pitch in both directions. A
# bump is a 16 um pad joined to the nearest M9 strap of its rail (at most 11 um
# away; the rail's straps are 10.8 um apart), which it feeds at three points
# 6 um apart.

read_db $::env(BUMP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set pitch 50.0
set spread 6.0
set points_of {VDD {} VSS {}}

foreach net_name {VDD VSS} offset {25.0 50.0} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "no net $net_name" }

    # M9 strap centres of this rail
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} { continue }
            lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    if {![llength $straps]} { error "no M9 strap on $net_name" }

    set width  [expr {[$die dx] / double($dbu)}]
    set height [expr {[$die dy] / double($dbu)}]
    set points {}
    for {set y $offset} {$y < $height} {set y [expr {$y + $pitch}]} {
        for {set x $offset} {$x < $width} {set x [expr {$x + $pitch}]} {
            set best ""
            foreach strap $straps {
                lassign $strap strap_x low high
                if {$y < $low + $spread || $y > $high - $spread} { continue }
                if {$best eq "" || abs($strap_x - $x) < abs([lindex $best 0] - $x)} { set best $strap }
            }
            if {$best eq "" || abs([lindex $best 0] - $x) > 11.0} { continue }
            foreach step {-1 0 1} {
                lappend points [format {["M9", %.3f, %.3f]} [lindex $best 0] [expr {$y + $step * $spread}]]
            }
        }
    }
    if {![llength $points]} { error "no bump lands on an M9 strap of $net_name" }
    dict set points_of $net_name $points
}

foreach net_name {VDD VSS} {
    puts "sources.$net_name = \[[join [dict get $points_of $net_name] {, }]\]"
}
