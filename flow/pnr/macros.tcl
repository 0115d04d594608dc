# ==============================================================================
# macros.tcl: memory macros along the south edge
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 2_pins

set block [ord::get_db_block]
set core_bottom [microns [[$block getCoreArea] yMin]]

# ------------------------------------------------------------------------------
# Pin edges
# ------------------------------------------------------------------------------

# Both masters carry every signal pin on their left edge (M4). R0 keeps the
# pins on the west side and MY turns them east, so each pair below is one MY
# macro and one R0 macro with the channel between them.
foreach master_name [list $macro_wcb $macro_summary] {
    set master [[ord::get_db] findMaster $master_name]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} { continue }
        if {[[$mterm getBBox] xMin] != 0} {
            puts stderr "Error: pin [$mterm getName] of $master_name is not on the left edge"
            exit 1
        }
    }
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

proc place_column {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set halo [dbu $::macro_halo]
    $inst setHalo $halo $halo $halo $halo 0
}

set columns [macro_columns]

# Write-combining buffer: pair 0 (beat 0) west of pair 1 (beat 1)
set wcb [macros_of $macro_wcb]
if {[llength $wcb] != 4} {
    puts stderr "Error: [llength $wcb] write-combining macros, 4 expected"
    exit 1
}
set wrapper "(^|\\.)([join [rtl_instances $macro_wcb_wrapper] |])\\."
foreach inst $wcb column [dict get $columns wcb] {
    if {![regexp $wrapper [bare_name $inst]]} {
        puts stderr "Error: [bare_name $inst] is not inside a $macro_wcb_wrapper"
        exit 1
    }
    place_column $inst [lindex $column 0] [expr {$core_bottom + $wcb_band}] [lindex $column 1]
}

# Summary banks 0 to 3 (beat 0) at the south-west corner and 4 to 7 (beat 1)
# at the south-east corner, each corner a stack of two facing pairs
set banks [macros_of $macro_summary]
if {[llength $banks] != 8} {
    puts stderr "Error: [llength $banks] summary banks, 8 expected"
    exit 1
}
set pair_pitch [summary_pair_pitch]
foreach corner {summary_west summary_east} first {0 4} {
    foreach pair {0 1} {
        set y [expr {$core_bottom + $pair * $pair_pitch}]
        foreach side {0 1} {
            set inst [lindex $banks [expr {$first + 2 * $pair + $side}]]
            set column [lindex [dict get $columns $corner] $side]
            place_column $inst [lindex $column 0] $y [lindex $column 1]
        }
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set channel [open [file join $reports_dir macros.rpt] w]
foreach inst [concat $wcb $banks] {
    set box [$inst getBBox]
    puts $channel [format "%-48s %-4s %9.3f %9.3f %9.3f %9.3f" [bare_name $inst] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $channel

save_stage 3_macros
