# ==============================================================================
# check_floorplan.tcl: floorplan, pin, macro and scan targets
# ==============================================================================

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set settings_file  [env_or CHECK_SETTINGS     flow/pnr/settings.tcl]
set floorplan_file [env_or CHECK_FLOORPLAN_DB build/pnr/1_floorplan.odb]
set placed_file    [env_or CHECK_PLACED_DB    build/pnr/8_scan_stitch.odb]
set chains_file    [env_or CHECK_CHAINS       build/pnr/scan_chains.txt]
set rtl_dir        [env_or CHECK_RTL          rtl]

set misses 0

proc miss {message} {
    puts "MISS  $message"
    incr ::misses
}

proc pass {message} {
    puts "ok    $message"
}

proc expect {condition message} {
    if {[uplevel 1 [list expr $condition]]} { pass $message } else { miss $message }
}

proc abort {message} {
    puts "ERROR $message"
    puts "check_floorplan: FAIL (input)"
    exit 1
}

proc bare_name {object} {
    return [string map {\\ ""} [$object getName]]
}

foreach path [list $settings_file $floorplan_file $placed_file $chains_file] {
    if {![file readable $path]} { abort "missing input $path" }
}

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set known {
    threads core_utilization core_aspect place_site frozen_core_width frozen_core_height core_margin
    pin_layer_horizontal pin_layer_vertical pins_north pins_south pins_west pins_east
    macro_wcb macro_summary macro_wcb_wrapper macro_halo wcb_band channel_wcb channel_summary macro_grid_x macro_grid_y
    tap_cell tap_distance place_density place_timing_driven port_buffer setup_margin
    hold_margin scan_in_hold_margin hold_buffer_percent
    scan_chains scan_chain_apb sync_modules sync_first_register
    signal_layers clock_layers supply_top_layer
}

set channel [open $settings_file]
set number 0
while {[gets $channel line] >= 0} {
    incr number
    set text [string trim $line]
    if {$text eq "" || [string index $text 0] eq "#"} { continue }
    if {![regexp {^set\s+(\w+)\s+(.+)$} $text match key value] || [catch {llength $value}]} {
        abort "$settings_file:$number is not a setting: $text"
    }
    if {$key ni $known} { abort "$settings_file:$number sets unknown key $key" }
    set value [string trim $value]
    if {[string index $value 0] eq "\{"} { set value [lindex $value 0] }
    set setting($key) $value
}
close $channel
foreach key $known {
    if {![info exists setting($key)]} { abort "$settings_file does not set $key" }
}

proc layer_number {name} {
    if {![regexp {^M(\d)$} $name match number]} { abort "unknown layer $name" }
    return $number
}

lassign $setting(signal_layers) signal_bottom signal_top
expect {$setting(threads) == 8} "settings: 8 threads ($setting(threads))"
expect {abs($setting(core_utilization) - 0.54) < 1e-9} "settings: core utilization 0.54 ($setting(core_utilization))"
expect {abs($setting(core_aspect) - 1.3) < 1e-9} "settings: core aspect 1.3 ($setting(core_aspect))"
expect {[layer_number $signal_bottom] >= 1 && [layer_number $signal_top] <= 7} \
    "settings: signals on M1 to M7 ($signal_bottom to $signal_top)"
expect {[layer_number [lindex $setting(clock_layers) 1]] <= 7} "settings: clocks below M8 ($setting(clock_layers))"
expect {$setting(supply_top_layer) eq "M9"} "settings: supply up to M9 ($setting(supply_top_layer))"
expect {$setting(pins_east) eq ""} "settings: no pins on the east edge"
expect {$setting(scan_chains) == 16 && $setting(scan_chain_apb) == 15} \
    "settings: 16 chains, chain 15 on apb_pclk"
expect {$setting(macro_halo) > 0} "settings: macro halo $setting(macro_halo) um"

# ------------------------------------------------------------------------------
# Start of the floorplan
# ------------------------------------------------------------------------------

set start_db [odb::dbDatabase_create]
if {[catch {odb::read_db $start_db $floorplan_file} message]} { abort "cannot read $floorplan_file: $message" }
set start_block [[$start_db getChip] getBlock]
set units [$start_block getDbUnitsPerMicron]

proc area_of {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / $::units / $::units}]
}

set start_area 0.0
foreach inst [$start_block getInsts] {
    set start_area [expr {$start_area + [area_of [$inst getMaster]]}]
}
set start_core [$start_block getCoreArea]
set core_width  [expr {double([$start_core dx]) / $units}]
set core_height [expr {double([$start_core dy]) / $units}]
set utilization [expr {$start_area / ($core_width * $core_height)}]
set aspect      [expr {$core_width / $core_height}]

expect {abs($core_width - $setting(frozen_core_width)) < 0.0005
        && abs($core_height - $setting(frozen_core_height)) < 0.0005} \
    [format "core %.3f x %.3f um, the frozen outline %.3f x %.3f um" $core_width $core_height \
         $setting(frozen_core_width) $setting(frozen_core_height)]
expect {abs($utilization - 0.54) <= 0.01} [format "start utilization %.2f%% (54 +- 1)" [expr {100 * $utilization}]]
expect {abs($aspect - 1.3) <= 0.02} [format "aspect %.3f (1.3 +- 0.02), core %.3f x %.3f um" $aspect $core_width $core_height]

# ------------------------------------------------------------------------------
# Placed database
# ------------------------------------------------------------------------------

if {[catch {read_db $placed_file} message]} { abort "cannot read $placed_file: $message" }
set block [ord::get_db_block]
set core [$block getCoreArea]
set die  [$block getDieArea]
expect {[$core xMin] == [$start_core xMin] && [$core yMin] == [$start_core yMin] \
        && [$core xMax] == [$start_core xMax] && [$core yMax] == [$start_core yMax]} \
    "placed core equals the floorplan's"

set signal_range "[$block getMinRoutingLayer] to [$block getMaxRoutingLayer]"
set clock_range  "[$block getMinLayerForClock] to [$block getMaxLayerForClock]"
expect {[$block getMinRoutingLayer] >= 1 && [$block getMaxRoutingLayer] <= 7 \
        && [$block getMaxRoutingLayer] >= [$block getMinRoutingLayer]} \
    "database: signals routed on layers $signal_range (M1 to M7)"
expect {[$block getMaxLayerForClock] <= 7} "database: clocks routed on layers $clock_range"

set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { incr unplaced }
}
expect {$unplaced == 0} "every instance placed ($unplaced unplaced)"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc pin_edge {bterm} {
    set pins [$bterm getBPins]
    if {![llength $pins]} { return none }
    set box [[lindex $pins 0] getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    return inside
}

proc pin_layer {bterm} {
    set boxes [[lindex [$bterm getBPins] 0] getBoxes]
    return [[[lindex $boxes 0] getTechLayer] getName]
}

set pin_misses {}
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    incr pin_count
    set name [bare_name $bterm]
    set wanted west
    if {[string match prim_* $name]} { set wanted north }
    if {[string match axi_* $name]} { set wanted south }
    set edge [pin_edge $bterm]
    if {$edge ne $wanted} {
        lappend pin_misses "$name on $edge, wanted $wanted"
        continue
    }
    set layer [pin_layer $bterm]
    set wanted_layer [expr {$edge in {west east} ? "M4" : "M5"}]
    if {$layer ne $wanted_layer} { lappend pin_misses "$name on $layer, wanted $wanted_layer" }
}
foreach item [lrange $pin_misses 0 9] { puts "      $item" }
expect {![llength $pin_misses]} "pins: $pin_count by edge and layer, none east ([llength $pin_misses] wrong)"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set wcb  [lmap inst $macros {expr {[[$inst getMaster] getName] eq $setting(macro_wcb) ? $inst : [continue]}}]
set bank [lmap inst $macros {expr {[[$inst getMaster] getName] eq $setting(macro_summary) ? $inst : [continue]}}]
expect {[llength $wcb] == 4 && [llength $bank] == 8} \
    "macros: [llength $wcb] $setting(macro_wcb), [llength $bank] $setting(macro_summary)"

# Side of the die that a macro's signal pins face, from the LEF and the orientation
proc pin_side {inst} {
    set master [$inst getMaster]
    set xs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} { continue }
        set box [$mterm getBBox]
        lappend xs [$box xMin] [$box xMax]
    }
    set low  [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    if {$low == 0 && $high < [$master getWidth] / 2} { set side west } \
    elseif {$high == [$master getWidth] && $low > [$master getWidth] / 2} { set side east } \
    else { return mixed }
    switch -- [$inst getOrient] {
        R0 { return $side }
        MY { return [expr {$side eq "west" ? "east" : "west"}] }
        default { return other }
    }
}

set before $misses
set halo_limit [expr {round($setting(macro_halo) * $units)}]
set m4 [[ord::get_db_tech] findLayer M4]
set m4_grid [$block findTrackGrid $m4]
lassign [$m4_grid getGridPatternY 0] track_origin track_count track_step

foreach inst $macros {
    set name [bare_name $inst]
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [$halo xMin] < $halo_limit || [$halo yMin] < $halo_limit \
            || [$halo xMax] < $halo_limit || [$halo yMax] < $halo_limit} {
        miss "$name has no halo of $setting(macro_halo) um"
    }
    if {[$inst getOrient] ni {R0 MY}} { miss "$name in orientation [$inst getOrient]" }
    if {[$box yMin] + [$box yMax] > [$core yMin] + [$core yMax]} { miss "$name not in the south half" }

    # Lowest signal pin on an M4 track
    set pin_centres {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} { continue }
        set pin_box [$mterm getBBox]
        lappend pin_centres [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    }
    set first_pin [expr {[$box yMin] + [tcl::mathfunc::min {*}$pin_centres]}]
    if {($first_pin - $track_origin) % $track_step != 0} { miss "$name pins off the M4 tracks" }

    # Flush with the core's bottom edge, on the write-combining band, or
    # stacked on another macro
    set resting [expr {[$box yMin] == [$core yMin]}]
    if {[[$inst getMaster] getName] eq $setting(macro_wcb)} {
        set band [expr {round($setting(wcb_band) * [$block getDbUnitsPerMicron])}]
        set resting [expr {[$box yMin] == [$core yMin] + $band}]
    }
    foreach other $macros {
        set gap [expr {[$box yMin] - [[$other getBBox] yMax]}]
        if {$gap >= 0 && $gap <= 2 * $halo_limit + 48} { set resting 1 }
    }
    if {!$resting} { miss "$name neither on its row band nor stacked" }

    # The macro across the pin edge is of the same kind and faces back
    set side [pin_side $inst]
    set partner ""
    set best ""
    foreach other $macros {
        if {$other eq $inst} { continue }
        set other_box [$other getBBox]
        if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} { continue }
        set distance [expr {$side eq "east" ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]
        if {$distance < 0} { continue }
        if {$best eq "" || $distance < $best} { set best $distance; set partner $other }
    }
    if {$partner eq "" || [[$partner getMaster] getName] ne [[$inst getMaster] getName] \
            || [pin_side $partner] ne [expr {$side eq "east" ? "west" : "east"}]} {
        miss "$name (pins $side) has no facing partner"
    } elseif {$best <= 2 * $halo_limit} {
        miss "$name channel of [expr {double($best) / $units}] um leaves no room inside the halos"
    }
}
expect {$misses == $before} "macros: halo, orientation, south side, M4 tracks and facing pairs"

# Groups: write-combining block in the centre, summary banks four to each corner
set centre [expr {([$core xMin] + [$core xMax]) / 2.0}]
set width [$core dx]
set wcb_left  [tcl::mathfunc::min {*}[lmap inst $wcb {[$inst getBBox] xMin}]]
set wcb_right [tcl::mathfunc::max {*}[lmap inst $wcb {[$inst getBBox] xMax}]]
expect {abs(($wcb_left + $wcb_right) / 2.0 - $centre) < 0.05 * $width} "write-combining macros in the south centre"
set west_banks [llength [lmap inst $bank {expr {[[$inst getBBox] xMax] < [$core xMin] + 0.25 * $width ? $inst : [continue]}}]]
set east_banks [llength [lmap inst $bank {expr {[[$inst getBBox] xMin] > [$core xMax] - 0.25 * $width ? $inst : [continue]}}]]
expect {$west_banks == 4 && $east_banks == 4} "summary banks at the corners ($west_banks west, $east_banks east)"

# Keep-out: no standard cell inside a macro's halo
set intruders 0
foreach inst $macros {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} { continue }
    set left   [expr {[$box xMin] - [$halo xMin]}]
    set bottom [expr {[$box yMin] - [$halo yMin]}]
    set right  [expr {[$box xMax] + [$halo xMax]}]
    set top    [expr {[$box yMax] + [$halo yMax]}]
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} { continue }
        set cell_box [$cell getBBox]
        if {[$cell_box xMax] > $left && [$cell_box xMin] < $right \
                && [$cell_box yMax] > $bottom && [$cell_box yMin] < $top} {
            incr intruders
        }
    }
}
expect {$intruders == 0} "keep-outs: $intruders cells inside macro halos"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# First-stage registers of the synchronizers, by instance name from the RTL
set sync_names {}
foreach file [glob -nocomplain -directory $rtl_dir *.sv] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach module $setting(sync_modules) {
        foreach {match name} [regexp -all -inline "\\m${module}\\s*(?:#\\s*\\(\[^;\]*?\\)\\s*)?(\\w+)\\s*\\(" $text] {
            lappend sync_names $name
        }
    }
}
if {![llength $sync_names]} { abort "no synchronizer instance found in $rtl_dir" }
set first_stage_pattern "(^|\\.)([join $sync_names |])(\\\[\\d+\\\])?\\.$setting(sync_first_register)\\M"

proc clock_port {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [bare_name $bterm] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { return "" }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$driver findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

proc is_scan_flop {inst} {
    return [string match SDF* [[$inst getMaster] getName]]
}

# Follows a net through buffers to the next SI pin or the port. Chains that
# run from the west-edge ports to flops far inside the core get repeaters.
proc next_link {net port_name} {
    set scan_inputs {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach bterm [$current getBTerms] {
            if {[bare_name $bterm] eq $port_name} { return [list port {}] }
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [is_scan_flop $inst]} {
                lappend scan_inputs $inst
            } elseif {$pin eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend pending $output }
            }
        }
    }
    if {[llength $scan_inputs] == 1} { return [list flop [lindex $scan_inputs 0]] }
    return [list broken [llength $scan_inputs]]
}

set all_scan 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} { incr all_scan }
}

set traced {}
set on_chains 0
set core_lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
        miss "chain $chain: scan_in\[$chain\] drives nothing"
        continue
    }
    set net [$in_port getNet]
    set order {}
    set state ""
    while {1} {
        lassign [next_link $net "scan_out\[$chain\]"] state inst
        if {$state ne "flop"} { break }
        if {[llength $order] > $all_scan} { set state loop; break }
        lappend order $inst
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} { set state open; break }
    }
    if {$state ne "port"} {
        miss "chain $chain: broken after [llength $order] flops ($state)"
        continue
    }
    set clocks [lsort -unique [lmap inst $order {clock_port $inst}]]
    set wanted [expr {$chain == 15 ? "apb_pclk" : "core_clk"}]
    if {$clocks ne $wanted} { miss "chain $chain: clocks {$clocks}, wanted $wanted" }
    set last [bare_name [lindex $order end]]
    if {[regexp $first_stage_pattern $last]} { miss "chain $chain ends on synchronizer first stage $last" }
    if {$chain != 15} { lappend core_lengths [llength $order] }
    incr on_chains [llength $order]
    dict set traced $chain [lmap inst $order {bare_name $inst}]
}
expect {[dict size $traced] == 16} "scan: [dict size $traced] of 16 chains traced from scan_in to scan_out"
expect {$on_chains == $all_scan} "scan: $on_chains of $all_scan scan flops on a chain"
if {[llength $core_lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
    expect {$spread <= 1} "scan: core chains balanced ([tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops)"
}

# The written chain order must be the one traced in the database
set channel [open $chains_file]
set listed {}
set current ""
while {[gets $channel line] >= 0} {
    if {[regexp {^#} $line] || [string trim $line] eq ""} { continue }
    if {[regexp {^chain (\d+) (\S+) (\d+) } $line match current]} {
        dict set listed $current {}
    } elseif {[regexp {^\s+(\S+)$} $line match name] && $current ne ""} {
        dict lappend listed $current $name
    } else {
        close $channel
        abort "$chains_file: unparsed line: $line"
    }
}
close $channel
set same 1
dict for {chain order} $traced {
    if {![dict exists $listed $chain] || [dict get $listed $chain] ne $order} { set same 0 }
}
expect {$same && [dict size $listed] == 16} "scan: $chains_file matches the database"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$misses} {
    puts "check_floorplan: FAIL ($misses misses)"
    exit 1
}
puts "check_floorplan: PASS"
exit 0
