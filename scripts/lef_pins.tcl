# ==============================================================================
# lef_pins.tcl: pin map table of the abstract LEF
# ==============================================================================

# Prints two reStructuredText tables: the signal pins by interface, edge and
# layer with the span of their centres along the edge, and the supply straps
# by net and layer.

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh scripts/lef_pins.tcl LEF"
    exit 2
}
set lef [lindex $argv 0]
if {![file readable $lef]} {
    puts stderr "Error: $lef is missing"
    exit 1
}

# Interfaces in table order, each a label and its port patterns
set interfaces {
    "Core clock and reset"  {core_clk core_rst_n}
    "APB clock and reset"   {apb_pclk apb_presetn}
    "Primitive link"        {prim_*}
    "AXI4 write master"     {axi_*}
    "Batch done"            {done_*}
    "APB register file"     {apb_*}
    "Scan"                  {scan_*}
}

# ------------------------------------------------------------------------------
# Read the pins
# ------------------------------------------------------------------------------

set channel [open $lef]
set lines [split [read $channel] \n]
close $channel

set width ""
set pin ""
set use SIGNAL
set shapes {}
set supplies {}
foreach line $lines {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        set use SIGNAL
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(\S+)} $line -> use]} {
    } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
        if {$use eq "SIGNAL"} {
            lappend shapes [list $pin $layer $x1 $y1 $x2 $y2]
        } elseif {$use in {POWER GROUND}} {
            lappend supplies [list $pin $layer $x1 $y1 $x2 $y2]
        }
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
    }
}
if {$width eq "" || ![llength $shapes] || ![llength $supplies]} {
    puts stderr "Error: $lef lacks the outline, the signal pins or the supply pins"
    exit 1
}

# ------------------------------------------------------------------------------
# Group by interface, edge and layer
# ------------------------------------------------------------------------------

foreach shape $shapes {
    lassign $shape name layer x1 y1 x2 y2
    if {$x1 == 0} {
        set edge West;  set along [expr {($y1 + $y2) / 2.0}]
    } elseif {$x2 == $width} {
        set edge East;  set along [expr {($y1 + $y2) / 2.0}]
    } elseif {$y1 == 0} {
        set edge South; set along [expr {($x1 + $x2) / 2.0}]
    } elseif {$y2 == $height} {
        set edge North; set along [expr {($x1 + $x2) / 2.0}]
    } else {
        puts stderr "Error: pin $name does not reach the outline"
        exit 1
    }

    set label ""
    set base [regsub {\[\d+\]$} $name ""]
    foreach {interface patterns} $interfaces {
        foreach pattern $patterns {
            if {[string match $pattern $base]} { set label $interface; break }
        }
        if {$label ne ""} { break }
    }
    if {$label eq ""} { set label $base }

    set key [list $label $edge $layer]
    dict lappend pins $key $name
    dict lappend spans $key $along
}

# Rows in interface order, then any other port, each by edge and layer
set labels [concat [dict keys $interfaces] [lsort [lmap key [dict keys $pins] {lindex $key 0}]]]
set rows {}
foreach label $labels {
    foreach key [lsort [dict keys $pins]] {
        if {[lindex $key 0] eq $label && $key ni $rows} { lappend rows $key }
    }
}

# ------------------------------------------------------------------------------
# Supply straps by net and layer
# ------------------------------------------------------------------------------

foreach shape $supplies {
    lassign $shape name layer x1 y1 x2 y2
    if {$x2 - $x1 < $y2 - $y1} {
        set direction vertical
        set across [expr {($x1 + $x2) / 2.0}]
        set wide [expr {$x2 - $x1}]
        set ends [list $y1 $y2]
    } else {
        set direction horizontal
        set across [expr {($y1 + $y2) / 2.0}]
        set wide [expr {$y2 - $y1}]
        set ends [list $x1 $x2]
    }
    set key [list $name $layer $direction]
    dict lappend straps $key $across
    dict lappend strap_widths $key [format %.3f $wide]
    dict lappend strap_ends $key {*}$ends
}

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

proc print_table {header table} {
    set widths {}
    for {set index 0} {$index < [llength $header]} {incr index} {
        set widest [string length [lindex $header $index]]
        foreach line $table {
            set widest [expr {max($widest, [string length [lindex $line $index]])}]
        }
        lappend widths $widest
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    puts $rule
    puts [string trimright [join [lmap width $widths cell $header {format "%-*s" $width $cell}] "  "]]
    puts $rule
    foreach line $table {
        puts [string trimright [join [lmap width $widths cell $line {format "%-*s" $width $cell}] "  "]]
    }
    puts $rule
}

set table {}
foreach key $rows {
    set span [lsort -real [dict get $spans $key]]
    lappend table [list {*}$key [llength [lsort -unique [dict get $pins $key]]] \
        [format %.3f [lindex $span 0]] [format %.3f [lindex $span end]]]
}
puts ".. Generated by scripts/lef_pins.tcl from [file tail $lef]"
puts ""
print_table {Interface Edge Layer Pins {From (um)} {To (um)}} $table

set table {}
foreach key [lsort [dict keys $straps]] {
    set centres [lsort -real [dict get $straps $key]]
    set ends [lsort -real [dict get $strap_ends $key]]
    lappend table [list {*}$key [llength $centres] [join [lsort -unique [dict get $strap_widths $key]] ", "] \
        [format %.3f [lindex $centres 0]] [format %.3f [lindex $centres end]] \
        "[format %.3f [lindex $ends 0]] to [format %.3f [lindex $ends end]]"]
}
puts ""
puts ".. Generated by scripts/lef_pins.tcl from [file tail $lef]"
puts ""
print_table {Net Layer Direction Straps {Width (um)} {First centre (um)} {Last centre (um)} {Extent (um)}} $table
