# ==============================================================================
# check_lef.tcl: supply pins and obstructions of the abstract
# ==============================================================================

source [file join [file dirname [info script]] handoff.tcl]

set lef [env_or HANDOFF_LEF [file join $handoff_dir lef vanikoro_bin.lef]]
set misses 0

proc miss {text} {
    puts "MISS  $text"
    incr ::misses
}

proc abort {message} {
    puts "Error: $message"
    puts "check_lef: FAIL (input)"
    exit 1
}

if {![file readable $lef]} { abort "$lef is missing" }

# The abstract is read by the tool's own LEF reader into an empty database
read_lef $kit_tech_lef
if {[catch {read_lef $lef} message]} { abort $message }

set master ""
foreach library [[ord::get_db] getLibs] {
    set found [$library findMaster $top]
    if {$found ne "NULL"} { set master $found }
}
if {$master eq ""} { abort "$lef holds no macro $top" }
set width  [$master getWidth]
set height [$master getHeight]

proc layers_of {mterm} {
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    return [lsort -unique $layers]
}

# ------------------------------------------------------------------------------
# Supply pins on M8 and M9
# ------------------------------------------------------------------------------

foreach {net_name use} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $net_name]
    if {$mterm eq "NULL"} {
        miss "no pin $net_name"
        continue
    }
    if {[$mterm getSigType] ne $use} { miss "$net_name is [$mterm getSigType], not $use" }
    set layers [layers_of $mterm]
    foreach layer {M8 M9} {
        if {$layer ni $layers} { miss "$net_name has no shape on $layer" }
    }
    if {[llength [lsearch -all -inline -not -regexp $layers {^M[89]$}]]} {
        miss "$net_name has shapes on $layers, not only on M8 and M9"
    }
}

# ------------------------------------------------------------------------------
# Signal pins on the outline
# ------------------------------------------------------------------------------

set pin_layers [list $pin_layer_horizontal $pin_layer_vertical]
set signal_pins 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} { continue }
    incr signal_pins
    set name [$mterm getName]
    set on_edge 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $pin_layers} { miss "$name has a shape on $layer" }
            if {[$box xMin] == 0 || [$box yMin] == 0 || [$box xMax] == $width || [$box yMax] == $height} {
                set on_edge 1
            }
        }
    }
    if {!$on_edge} { miss "$name does not reach the outline" }
}

# ------------------------------------------------------------------------------
# Obstructions on M1 to M7 only
# ------------------------------------------------------------------------------

set obstructed {}
foreach box [$master getObstructions] {
    lappend obstructed [[$box getTechLayer] getName]
}
set obstructed [lsort -unique $obstructed]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $obstructed} { miss "no obstruction on $layer" }
}
foreach layer $obstructed {
    if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} { miss "obstruction on $layer" }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set size [format "%.3f x %.3f um" [expr {double($width) / $microns}] [expr {double($height) / $microns}]]
if {$misses} {
    puts "check_lef: FAIL ($misses misses in [file tail $lef])"
    exit 1
}
puts "check_lef: PASS ($size, $signal_pins signal pins, VDD and VSS on M8 and M9, obstructions on M1 to M7)"
