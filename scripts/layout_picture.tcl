# ==============================================================================
# layout_picture.tcl: placed or routed layout picture with a legend
# ==============================================================================

# Run under openroad -gui -exit. Highlights and labels exist only with the GUI,
# and there exit 1 still ends with status 0, so failures raise an error.

set kind $::env(PICTURE_KIND)
if {$kind ni {placed routed}} {
    error "PICTURE_KIND is $kind, not placed or routed"
}
if {![file readable $::env(PICTURE_DB)]} {
    error "$::env(PICTURE_DB) is missing"
}
read_db $::env(PICTURE_DB)

set block  [ord::get_db_block]
set die    [$block getDieArea]
set dbu    [expr {double([$block getDbUnitsPerMicron])}]
set die_x0 [expr {[$die xMin] / $dbu}]
set die_y0 [expr {[$die yMin] / $dbu}]
set die_x1 [expr {[$die xMax] / $dbu}]
set die_y1 [expr {[$die yMax] / $dbu}]

set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced} {
    error "$unplaced instances of $::env(PICTURE_DB) are not placed"
}

# ------------------------------------------------------------------------------
# Legend
# ------------------------------------------------------------------------------

# Colours of the GUI's eight highlight groups, which a script cannot change
set group_colours {0 #00ff00 1 #ffff00 2 #00ffff 3 #ff00ff 4 #ff0000 5 #008000 6 #800080 7 #0000ff}
set other_colour  #909090

# Label sizes are in pixels, so rows are spaced by pixels as well
set resolution   0.25
set font_size    13
set row_pitch    [expr {20 * $resolution}]
set legend_x     [expr {$die_x1 + 6.0}]
set legend_width [expr {500 * $resolution}]
set legend_rows  0

proc legend_line {text} {
    set y [expr {$::die_y1 - $::legend_rows * $::row_pitch}]
    gui::add_label $::legend_x $y $text "left center" white $::font_size
    incr ::legend_rows
}

proc legend_entry {colour text {symbol \u2588\u2588}} {
    set y [expr {$::die_y1 - $::legend_rows * $::row_pitch}]
    gui::add_label $::legend_x $y $symbol "left center" $colour $::font_size
    gui::add_label [expr {$::legend_x + 28 * $::resolution}] $y $text "left center" white $::font_size
    incr ::legend_rows
}

proc with_commas {count} {
    regsub -all {\d(?=(\d{3})+$)} $count {&,}
}

# ------------------------------------------------------------------------------
# Placed picture: standard cells by unit
# ------------------------------------------------------------------------------

# Top-level instances, unit name and highlight group. The lanes share one
# group, since the GUI has eight and the block up to ten top-level units.
set units {
    {u_prim_in|u_walker}               {group walker}   1
    {u_lane_[0-9]+|g_lane\[[0-9]+\]}   {coverage lanes} 0
    {u_packer}                         {stream packer}  2
    {u_merge}                          {summary merge}  3
    {u_flush}                          {flush engine}   4
    {u_writer}                         {AXI writer}     7
    {u_apb_regs}                       {APB registers}  6
}
set top_group 5

if {$kind eq "placed"} {
    set macros {}
    set found  {}
    set std_cells 0
    foreach inst [$block getInsts] {
        set id   [$inst getId]
        set name [string map {\\ {}} [$inst getName]]
        set inst_of($id) $inst
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
            continue
        }
        incr std_cells

        # Synthesis numbers its logic cells, which lose their hierarchy. The
        # registers keep it, and the top level's own are named name$_DFF...
        if {[regexp {^_[0-9]+_$} $name]} {
            set logic($id) 1
            continue
        }
        if {![regexp {^([^.]+)\.} $name -> prefix]} {
            if {![regexp {^[^.$]+\$_} $name]} { continue }
            set prefix ""
        }
        set group $top_group
        foreach {pattern unit unit_group} $units {
            if {[regexp "^($pattern)\$" $prefix]} {
                set group $unit_group
                break
            }
        }
        set group_of($id) $group
        if {$group != $top_group} { dict set found $group $prefix 1 }
    }
    if {![array size group_of]} {
        error "no cell of $::env(PICTURE_DB) has a unit prefix"
    }
    foreach {pattern unit group} $units {
        if {![dict exists $found $group]} {
            error "no cell of $::env(PICTURE_DB) belongs to $unit ($pattern)"
        }
    }

    # A logic cell takes the unit that most of its neighbours have, working
    # outward from the registers. Clock, supply and high-fanout nets (resets,
    # scan enable) would join every unit, so they are left out.
    set max_pins 16
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} { continue }
        set members {}
        foreach iterm [$net getITerms] { lappend members [[$iterm getInst] getId] }
        if {[llength $members] < 2 || [llength $members] > $max_pins} { continue }
        set net_id [$net getId]
        set members_of($net_id) $members
        foreach id $members { lappend nets_of($id) $net_id }
    }

    set frontier [array names group_of]
    while {[llength $frontier]} {
        array unset candidate
        foreach id $frontier {
            if {![info exists nets_of($id)]} { continue }
            foreach net_id $nets_of($id) {
                foreach other $members_of($net_id) {
                    if {[info exists logic($other)] && ![info exists group_of($other)]} {
                        set candidate($other) 1
                    }
                }
            }
        }
        set frontier [array names candidate]
        set chosen {}
        foreach id $frontier {
            set votes {}
            foreach net_id $nets_of($id) {
                foreach other $members_of($net_id) {
                    if {[info exists group_of($other)]} { dict incr votes $group_of($other) }
                }
            }
            lappend chosen $id [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        }
        foreach {id group} $chosen { set group_of($id) $group }
    }

    # Unit colours
    set counts {}
    foreach id [array names group_of] {
        gui::highlight_inst [$inst_of($id) getName] $group_of($id)
        dict incr counts $group_of($id)
    }

    # Macro names
    foreach inst $macros {
        set name  [string map {\\ {}} [$inst getName]]
        set label $name
        if {[regexp {g_bank\[(\d+)\]} $name -> bank]} {
            set label "bank $bank"
        } elseif {[regexp {g_pair\[(\d+)\]\.g_macro\[(\d+)\]} $name -> pair half]} {
            set label "wcb $pair.$half"
        }
        set box [$inst getBBox]
        gui::add_label [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $label center white $font_size
    }

    legend_line "Standard cells by unit"
    foreach {pattern unit group} $units {
        set count [expr {[dict exists $counts $group] ? [dict get $counts $group] : 0}]
        set names [join [dict keys [dict get $found $group]] ", "]
        legend_entry [dict get $group_colours $group] "$unit ($names): [with_commas $count]"
        puts "unit $unit: $count cells"
    }
    set count [expr {[dict exists $counts $top_group] ? [dict get $counts $top_group] : 0}]
    legend_entry [dict get $group_colours $top_group] "top level (synchronizers, clock gates, registers): [with_commas $count]"
    set other [expr {$std_cells - [array size group_of]}]
    legend_entry $other_colour "other (buffers, ties, taps, end caps): [with_commas $other]"
    set unreached 0
    foreach id [array names logic] {
        if {![info exists group_of($id)]} { incr unreached }
    }
    puts "unit top level: $count cells, other: $other cells ($unreached logic cells no register reaches)"
    legend_line "Registers by name, logic cells by the unit"
    legend_line "that most of their neighbours have"
    legend_line "Macros: wcb, write-combining buffer;"
    legend_line "bank, summary bank"

    set hidden {Nets/Power Nets/Ground Misc/Instances/Names}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING"} { lappend hidden Layers/[$layer getName] }
    }
}

# ------------------------------------------------------------------------------
# Routed picture: clock tree upper levels and lockup latches
# ------------------------------------------------------------------------------

# Upper-level clock cells: kind, what is matched, patterns, mark and colour
set upper_kinds {
    {root buffers}                 name   {clock_in clock_root_* clock_free clock_south*} \u25a1 #ffffff
    {unit clock gates}             master {ICGx8DC_ASAP7_75t_L}                            \u25b3 #ffff00
    {tree buffers}                 name   {clktree_*}                                      \u25cb #00ffff
    {macro clock buffers and taps} name   {macro_clock_buffer_* macro_tap_*}               \u25cb #ff8000
}
set upper_group  2
set net_group    4
set lockup_group 3
set lockup_mark  \u25c6

# The cells are a few pixels wide, so each gets a mark around it as well
proc mark {inst symbol colour} {
    set box [$inst getBBox]
    gui::add_label [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}] $symbol center $colour \
        [expr {round(1.6 * $::font_size)}]
}

if {$kind eq "routed"} {
    set upper_nets {}
    set upper      0
    set counts     {}
    set lockup     {}
    foreach inst [$block getInsts] {
        if {[string match scan_lockup_* [$inst getName]]} {
            lappend lockup $inst
            continue
        }
        set names [dict create name [$inst getName] master [[$inst getMaster] getName]]
        foreach {upper_kind field patterns symbol colour} $upper_kinds {
            set matched 0
            foreach pattern $patterns {
                if {[string match $pattern [dict get $names $field]]} { set matched 1 }
            }
            if {!$matched} { continue }
            gui::highlight_inst [$inst getName] $upper_group
            mark $inst $symbol $colour
            dict incr counts $upper_kind
            incr upper
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$iterm isOutputSignal]} { dict set upper_nets [$net getName] 1 }
            }
            break
        }
    }
    if {!$upper} {
        error "no upper-level clock cell in $::env(PICTURE_DB)"
    }
    foreach net [dict keys $upper_nets] { gui::highlight_net $net $net_group }

    foreach inst $lockup {
        gui::highlight_inst [$inst getName] $lockup_group
        mark $inst $lockup_mark [dict get $group_colours $lockup_group]
    }
    puts "upper-level clock cells: $upper ($counts), their nets: [dict size $upper_nets],\
          lockup latches: [llength $lockup]"

    legend_line "Clock tree upper levels, lockup latches"
    foreach {upper_kind field patterns symbol colour} $upper_kinds {
        set count [expr {[dict exists $counts $upper_kind] ? [dict get $counts $upper_kind] : 0}]
        legend_entry $colour "$upper_kind: $count" $symbol
        legend_line "      [join $patterns {, }]"
    }
    legend_entry [dict get $group_colours $net_group] "clock nets they drive: [dict size $upper_nets]" \u2501\u2501
    set count [expr {[llength $lockup] ? [llength $lockup] : "none"}]
    legend_entry [dict get $group_colours $lockup_group] "scan lockup latches: $count" $lockup_mark
    legend_line "      scan_lockup_*"

    # Supply straps and the upper layers hide the cells, so they are left out
    set hidden {Nets/Power Nets/Ground Misc/Instances/Names Layers/M1 Layers/M2 Layers/M5 Layers/M6
                Layers/M7 Layers/M8 Layers/M9}
}

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
set margin 4.0
set area [list [expr {$die_x0 - $margin}] [expr {$die_y0 - $margin}] \
              [expr {$die_x1 + $legend_width}] [expr {$die_y1 + $margin}]]
save_image -resolution $resolution -area $area {*}$options $::env(PICTURE_FILE)
