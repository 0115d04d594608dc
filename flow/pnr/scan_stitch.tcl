# ==============================================================================
# scan_stitch.tcl: scan chains stitched by location
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 7_place

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster $port_buffer]

# ------------------------------------------------------------------------------
# Scan flops by clock
# ------------------------------------------------------------------------------

# Source port of a clock pin's net, through clock gates and buffers
proc clock_source {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [bare_name $bterm] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate; break }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next ""
        foreach name {CLK A} {
            set input [$inst findITerm $name]
            if {$input ne "NULL"} { set next $input; break }
        }
        if {$next eq ""} { return "" }
        set iterm $next
    }
    return ""
}

set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    set source [clock_source [$inst findITerm CLK]]
    switch -- $source {
        core_clk { lappend core_flops $inst }
        apb_pclk { lappend apb_flops $inst }
        default {
            puts stderr "Error: clock of [bare_name $inst] traces to '$source'"
            exit 1
        }
    }
}
if {![llength $core_flops] || ![llength $apb_flops]} {
    puts stderr "Error: [llength $core_flops] core_clk and [llength $apb_flops] apb_pclk scan flops"
    exit 1
}

# Synchronizer first stages, by instance name
set alternatives [join [rtl_instances $sync_modules] |]
set pattern "(^|\\.)($alternatives)(\\\[\\d+\\\])?\\.$sync_first_register\\M"
set first_stages {}
foreach inst [concat $core_flops $apb_flops] {
    if {[regexp $pattern [bare_name $inst]]} { lappend first_stages $inst }
}
puts "Synchronizer first stages: [llength $first_stages]"

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A band is walked east along its lower half and back west along its upper
# half, so that a chain starts and ends near the west edge, where its ports are.
proc loop_order {flops} {
    set points [lmap inst $flops {list $inst {*}[centre $inst]}]
    set points [lsort -integer -index 2 $points]
    set half [expr {[llength $points] / 2}]
    set lower [lsort -integer -index 1 [lrange $points 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 1 [lrange $points $half end]]
    return [lmap point [concat $lower $upper] {lindex $point 0}]
}

# A chain must not end on a synchronizer's first stage, so the last flop that
# is not one is moved to the end.
proc safe_end {order first_stages} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {[lindex $order $index] ni $first_stages} { break }
    }
    if {$index < 0} {
        puts stderr "Error: a chain holds only synchronizer first stages"
        exit 1
    }
    set last [lindex $order $index]
    return [concat [lreplace $order $index $index] [list $last]]
}

# Clock branch of a flop as the tree stage will build it: the unit gate or
# root branch above it, and the register-level gate that drives it, if any.
# The tree stage clones the merge gate for the registers east of the core's
# middle, and hangs the free branch's registers under the write-combining
# macros on a south branch of their own.
set core [$block getCoreArea]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set wcb_bottom [[[lindex [macros_of $macro_wcb] 0] getBBox] yMin]

proc clock_branch {inst} {
    set iterm [$inst findITerm CLK]
    set register_gate none
    set sink $inst
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} {
            lassign [$sink getLocation] x y
            return [list [expr {$y < $::wcb_bottom ? "free_south" : "free"}] $register_gate]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst]; break }
        }
        set master [[$driver getMaster] getName]
        if {$master eq "ICGx8DC_ASAP7_75t_L"} {
            set root [bare_name $driver]
            if {$root eq "u_merge_gate.u_icg" && [[$sink getBBox] xMin] > $::core_middle} {
                append root _east
            }
            return [list $root $register_gate]
        }
        if {[string match ICG* $master] && $register_gate eq "none"} {
            set register_gate [bare_name $driver]
            set sink $driver
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$driver findITerm A] }
    }
    puts stderr "Error: no clock root found above [bare_name $inst]"
    exit 1
}

# Nearest-neighbour walk through some flops from a point
proc walk {flops x y} {
    set points [lmap inst $flops {list $inst {*}[centre $inst]}]
    set order {}
    while {[llength $points]} {
        set best 0
        set best_distance 1e30
        set index 0
        foreach point $points {
            set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
            if {$distance < $best_distance} { set best_distance $distance; set best $index }
            incr index
        }
        lassign [lindex $points $best] inst x y
        lappend order $inst
        set points [lreplace $points $best $best]
    }
    return $order
}

proc group_centre {flops} {
    set xs [lmap inst $flops {lindex [centre $inst] 0}]
    set ys [lmap inst $flops {lindex [centre $inst] 1}]
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Chains 0 to 14 run through the core flops branch by branch: roots from west
# to east, within a root its register-level gate groups in a walk from group
# to nearest group, and within a group flop to nearest flop. A link then
# crosses roots only where one root's run meets the next one's, and gets a
# lockup latch at the tree stage.
set branches {}
foreach inst $core_flops {
    lassign [clock_branch $inst] root register_gate
    dict lappend branches $root $register_gate $inst
}
set roots {}
dict for {root members} $branches {
    set groups {}
    foreach {register_gate inst} $members { dict lappend groups $register_gate $inst }
    dict set branches $root $groups
    lappend roots [list $root [lindex [group_centre [concat {*}[dict values $groups]]] 0]]
}

set sequence {}
set x [$core xMin]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
set group_count 0
foreach entry [lsort -real -index 1 $roots] {
    set groups [dict get $branches [lindex $entry 0]]
    set pending [dict keys $groups]
    while {[llength $pending]} {
        set best ""
        set best_distance 1e30
        foreach register_gate $pending {
            lassign [group_centre [dict get $groups $register_gate]] gx gy
            set distance [expr {abs($gx - $x) + abs($gy - $y)}]
            if {$distance < $best_distance} { set best_distance $distance; set best $register_gate }
        }
        set order [walk [dict get $groups $best] $x $y]
        lappend sequence {*}$order
        lassign [centre [lindex $order end]] x y
        set pending [lsearch -all -inline -exact -not $pending $best]
        incr group_count
    }
}
puts "Core flops: [llength $sequence] on [llength $roots] clock roots in $group_count gate groups"

set core_chains [expr {$scan_chains - 1}]
set total [llength $sequence]
set runs {}
set start 0
for {set run 0} {$run < $core_chains} {incr run} {
    set length [expr {$total / $core_chains + ($run < $total % $core_chains ? 1 : 0)}]
    lappend runs [safe_end [lrange $sequence $start [expr {$start + $length - 1}]] $first_stages]
    incr start $length
}

# Chains 0 to 14 take the runs by the height of their first flop, in the
# order of their scan_in pins
set by_pin {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set pin_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    lappend by_pin [list $chain [$pin_box yMin]]
}
set runs [lmap run [lsort -integer -index 1 [lmap run $runs {list $run [lindex [centre [lindex $run 0]] 1]}]] {lindex $run 0}]
set chain_order {}
foreach entry [lsort -integer -index 1 $by_pin] run $runs {
    dict set chain_order [lindex $entry 0] $run
}
dict set chain_order $scan_chain_apb [safe_end [loop_order $apb_flops] $first_stages]

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Both buffers of a chain drive its long wire to the west edge: the input
# buffer stands at the scan_in pin and the output buffer beside the last flop.
proc add_buffer {name input_net output_net x y} {
    set core [[ord::get_db_block] getCoreArea]
    set inst [odb::dbInst_create [ord::get_db_block] $::buffer_master $name]
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output_net
    $inst setLocation [expr {max([$core xMin], min([$core xMax] - 2000, $x))}] \
        [expr {max([$core yMin], min([$core yMax] - 2000, $y))}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc output_net {inst name} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

set listing [open [file join $pnr_dir scan_chains.txt] w]
puts $listing "# chain clock length scan_in scan_out, then one flop a line from scan_in"

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [dict get $chain_order $chain]
    set clock [expr {$chain == $scan_chain_apb ? "apb_pclk" : "core_clk"}]

    # scan_in port to the first SI through an input buffer
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in_port_$chain"]
        $in_port connect $in_net
    }
    set chain_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    set pin_box [[lindex [$in_port getBPins] 0] getBBox]
    add_buffer "scan_in_buffer_$chain" $in_net $chain_net [$pin_box xMin] [$pin_box yMin]

    foreach inst $order {
        [$inst findITerm SI] connect $chain_net
        set chain_net [output_net $inst "scan_link_${chain}_[bare_name $inst]"]
    }

    # Last QN to the scan_out port through an output buffer
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$out_port getNet]
    if {$out_net eq "NULL" || [llength [$out_net getITerms]]} {
        puts stderr "Error: scan_out\[$chain\] is not free for stitching"
        exit 1
    }
    set last_box [[lindex $order end] getBBox]
    add_buffer "scan_out_buffer_$chain" $chain_net $out_net [$last_box xMin] [$last_box yMin]

    puts $listing "chain $chain $clock [llength $order] scan_in\[$chain\] scan_out\[$chain\]"
    foreach inst $order { puts $listing "  [bare_name $inst]" }
}
close $listing

# ------------------------------------------------------------------------------
# Repair and legalize
# ------------------------------------------------------------------------------

# The chains add a wire to each flop output, so slew and load are repaired
# again at the slow corner.
read_corner_liberty SS
read_sdc $sdc_func
source [file join $kit_platform setRC.tcl]
set_dont_use $kit_dont_use

detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

set channel [open [file join $reports_dir scan_stitch.rpt] w]
dict for {chain order} [lsort -stride 2 -integer -index 0 $chain_order] {
    set length 0.0
    set previous ""
    foreach inst $order {
        if {$previous ne ""} {
            lassign [centre $previous] x0 y0
            lassign [centre $inst] x1 y1
            set length [expr {$length + [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]}]
        }
        set previous $inst
    }
    puts $channel [format "chain %2d  %-8s  %5d flops  %9.1f um" $chain \
        [expr {$chain == $scan_chain_apb ? "apb_pclk" : "core_clk"}] [llength $order] $length]
}
close $channel
puts [exec cat [file join $reports_dir scan_stitch.rpt]]

save_stage 8_scan_stitch
