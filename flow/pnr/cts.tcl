# ==============================================================================
# cts.tcl: clock tree, post-tree repair and legalization
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 8_scan_stitch

set block [ord::get_db_block]
set db [ord::get_db]

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# Repair and reports work on the functional mode at both corners. With the
# shift mode loaded beside it as a second mode, the port delays lose their
# reference pin and inputs launch at the ideal clock edge.
define_corners slow fast
foreach {corner kit_corner} {slow SS fast FF} {
    foreach lib $kit_libs($kit_corner) { read_liberty -corner $corner $lib }
    foreach macro [list $macro_wcb $macro_summary] {
        read_liberty -corner $corner [file join $views_dir $macro.lib]
    }
}
read_sdc $sdc_func

source [file join $kit_platform setRC.tcl]

# The platform models clock wires at 51 ohm/um. The tree is routed on M5 and
# M6, so the M5 figure (19 ohm/um) is used instead.
set_wire_rc -clock -layer [lindex $clock_layers 0]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $kit_dont_use

# ------------------------------------------------------------------------------
# Macro clock pins off the tree
# ------------------------------------------------------------------------------

# The tree builder would put the twelve macros on a macro tree of their own,
# clocked well ahead of the registers. Their clock pins are taken off before
# the tree is built and hung on the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} { continue }
        set lib_pin [get_lib_pins -quiet [[$inst getMaster] getName]/[[$iterm getMTerm] getName]]
        # Every clock pin of a macro, the summary banks' read clocks as well
        if {$lib_pin eq "" || ![get_property [lindex $lib_pin 0] is_clock]} { continue }
        set flops {}
        foreach sink [$net getITerms] {
            set sink_master [[$sink getInst] getMaster]
            if {[$sink_master isBlock] || [[$sink getMTerm] getName] ne "CLK"} { continue }
            if {[string match ICG* [$sink_master getName]]} { continue }
            lappend flops [$sink getInst]
        }
        if {![llength $flops]} {
            puts stderr "Error: [bare_name $inst]/[[$iterm getMTerm] getName] shares its clock with no register"
            exit 1
        }
        dict lappend macro_clocks [$inst getName] [list $iterm $flops]
        $iterm disconnect
    }
}
puts "Macro clock pins taken off: [llength [concat {*}[dict values $macro_clocks]]]"

# ------------------------------------------------------------------------------
# Merge clock gate split by side
# ------------------------------------------------------------------------------

# The summary banks and their read-modify-write registers stand at both south
# corners, 190 um apart, under one gate. The gate is cloned and the east half
# of its sinks moved to the clone, so that each side gets a compact tree.
set merge_gate ""
foreach inst [$block getInsts] {
    if {[bare_name $inst] eq "u_merge_gate.u_icg"} { set merge_gate $inst }
}
if {$merge_gate eq ""} {
    puts stderr "Error: merge clock gate u_merge_gate.u_icg not found"
    exit 1
}

set west_net [[$merge_gate findITerm GCLK] getNet]
set east_gate [odb::dbInst_create $block [$merge_gate getMaster] "[$merge_gate getName]_east"]
foreach pin {CLK ENA SE} {
    [$east_gate findITerm $pin] connect [[$merge_gate findITerm $pin] getNet]
}
set east_net [odb::dbNet_create $block "[$west_net getName]_east"]
$east_net setSigType CLOCK
[$east_gate findITerm GCLK] connect $east_net

set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set moved 0
foreach iterm [$west_net getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getBBox] xMin] <= $middle} { continue }
    $iterm disconnect
    $iterm connect $east_net
    incr moved
}
$east_gate setLocation {*}[$merge_gate getLocation]
$east_gate setPlacementStatus PLACED
puts "Merge clock gate cloned, $moved sinks moved east"

proc place_at {inst x y} {
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
}

proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# ------------------------------------------------------------------------------
# Register-level gates split by place
# ------------------------------------------------------------------------------

# Synthesis gives each enable one gate, and some of them serve 64 to 256
# registers spread over 100 um, such as the packer's half-line slots and the
# input buffer's entries. A tree below such a gate takes three levels on top
# of the unit tree above it. Each of these gates is split here into clones,
# one for each compact group of its registers, placed at the group's centre
# and driving it directly, so the unit tree reaches the clones instead.
set split_max_sinks [env_or CTS_SPLIT_SINKS 24]
set split_max_span  [env_or CTS_SPLIT_SPAN 30.0]
set split_master    ICGx4_ASAP7_75t_L

# Groups of sinks, each a list of {iterm x y}, by halving along the longer side
proc sink_groups {sinks} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $::split_max_sinks && $width + $height <= $::split_max_span} {
        return [list $sinks]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $index $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]]] \
                   [sink_groups [lrange $sorted $half end]]]
}

set split_gates 0
set split_clones 0
foreach gate [$block getInsts] {
    set master_name [[$gate getMaster] getName]
    if {![string match ICG* $master_name] || $master_name eq "ICGx8DC_ASAP7_75t_L"} { continue }
    set gclk_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gclk_net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm [microns $x] [microns $y]]
    }
    $gate swapMaster [$db findMaster $split_master]
    set groups [sink_groups $sinks]
    set base_name [regsub -all {[^A-Za-z0-9_.]+} [bare_name $gclk_net] _]
    set index 0
    foreach group $groups {
        if {$index == 0} {
            set clone $gate
        } else {
            set clone [odb::dbInst_create $block [$db findMaster $split_master] "[$gate getName]_split_$index"]
            foreach pin {CLK ENA SE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [new_clock_net "${base_name}_split_$index"]
            [$clone findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr split_clones
        }
        set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
        place_at $clone $x $y
        incr index
    }
    if {[llength $groups] > 1} { incr split_gates }
}
puts "Register-level gates: $split_gates split into $split_clones more clones, all $split_master"

# ------------------------------------------------------------------------------
# Clock root and unit gates
# ------------------------------------------------------------------------------

# The plan budgets about 80 ps from the core_clk pin to the unit gates and
# 270 ps below them. The tree builder, left to itself, pads every branch to
# the deepest one through both gate levels and reached 467 ps. The root is
# therefore built here: an input buffer at the west pin drives two root
# buffers at the centre of the logic, just north of the write-combining
# macros, with the unit gates beside them. The registers that no unit gate
# serves get a branch buffer of their own at the root. A repeater half way
# along the 100 um trunk made it 7 ps slower.
set root_buffer BUFx16f_ASAP7_75t_L

set port_net [[$block findBTerm core_clk] getNet]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [microns [$pin_box xMax]]
set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]

set wcb_top 0.0
set wcb_x {}
foreach macro [macros_of $macro_wcb] {
    set box [$macro getBBox]
    set wcb_top [expr {max($wcb_top, [microns [$box yMax]])}]
    lappend wcb_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set root_x [expr {([tcl::mathfunc::min {*}$wcb_x] + [tcl::mathfunc::max {*}$wcb_x]) / 2}]
set root_y [expr {$wcb_top + 2 * $macro_halo}]

set unit_gates {}
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "ICGx8DC_ASAP7_75t_L"} { lappend unit_gates $inst }
}
if {[llength $unit_gates] != 5} {
    puts stderr "Error: expected five unit clock gates on core_clk, found [llength $unit_gates]"
    exit 1
}

# Each unit gate's clock pin loads 5.7 fF, so the five gates and the free
# branch are shared between two root buffers: on one net their slow edge
# added 50 ps to the gates' own delay.
set master [$db findMaster $root_buffer]
set clock_in     [odb::dbInst_create $block $master clock_in]
set clock_root_0 [odb::dbInst_create $block $master clock_root_0]
set clock_root_1 [odb::dbInst_create $block $master clock_root_1]
set clock_free   [odb::dbInst_create $block $master clock_free]
set trunk_net  [new_clock_net core_clk_trunk]
set root_net_0 [new_clock_net core_clk_root_0]
set root_net_1 [new_clock_net core_clk_root_1]
set free_net   [new_clock_net core_clk_free]

foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    $iterm disconnect
    if {$inst ni $unit_gates} {
        $iterm connect $free_net
    } elseif {[lsearch $unit_gates $inst] < 3} {
        $iterm connect $root_net_0
    } else {
        $iterm connect $root_net_1
    }
}
[$clock_in     findITerm A] connect $port_net
[$clock_in     findITerm Y] connect $trunk_net
[$clock_root_0 findITerm A] connect $trunk_net
[$clock_root_0 findITerm Y] connect $root_net_0
[$clock_root_1 findITerm A] connect $trunk_net
[$clock_root_1 findITerm Y] connect $root_net_1
[$clock_free   findITerm A] connect $root_net_1
[$clock_free   findITerm Y] connect $free_net

place_at $clock_in  [expr {$pin_x + 1.0}] $pin_y
place_at $clock_root_0 [expr {$root_x - 4.5}] [expr {$root_y + 1.08}]
place_at $clock_root_1 [expr {$root_x + 4.5}] [expr {$root_y + 1.08}]
place_at $clock_free   [expr {$root_x + 9.0}] [expr {$root_y + 1.08}]
set offset -9.0
foreach gate $unit_gates {
    place_at $gate [expr {$root_x + $offset}] $root_y
    set offset [expr {$offset + 4.5}]
}

# The free branch's registers in the band under the write-combining macros
# (the W register and the flush's line registers) get a branch of their own.
# It runs down the channel of the west macro pair, with a repeater half way,
# to a branch buffer in the middle of the band.
set wcb_macros [macros_of $macro_wcb]
set wcb_bottom [microns [[[lindex $wcb_macros 0] getBBox] yMin]]
set channel_x [expr {([microns [[[lindex $wcb_macros 0] getBBox] xMax]] + [microns [[[lindex $wcb_macros 1] getBBox] xMin]]) / 2}]
set band_y [expr {([microns [[$block getCoreArea] yMin]] + $wcb_bottom) / 2}]

set clock_south_feed [odb::dbInst_create $block $master clock_south_feed]
set clock_south      [odb::dbInst_create $block $master clock_south]
set south_feed_net [new_clock_net core_clk_south_feed]
set south_net      [new_clock_net core_clk_south]
foreach iterm [$free_net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    lassign [[$iterm getInst] getLocation] x y
    if {[microns $y] < $wcb_bottom} {
        $iterm disconnect
        $iterm connect $south_net
    }
}
[$clock_south_feed findITerm A] connect $root_net_0
[$clock_south_feed findITerm Y] connect $south_feed_net
[$clock_south      findITerm A] connect $south_feed_net
[$clock_south      findITerm Y] connect $south_net
place_at $clock_south_feed $channel_x [expr {($root_y + $wcb_bottom) / 2}]
place_at $clock_south      $root_x $band_y
puts [format "South branch: %d registers and gates below %.1f um, fed down the channel at x %.1f um" \
    [expr {[llength [$south_net getITerms]] - 1}] $wcb_bottom $channel_x]
puts [format "Clock root at %.1f %.1f um, fed from the pin at %.1f %.1f um; %d unit gates beside it, %d registers and gates on the free branch" \
    $root_x $root_y $pin_x $pin_y [llength $unit_gates] [expr {[llength [$free_net getITerms]] - 1}]]

detailed_placement

# The tree builder moves the driver of each net that it builds to the centre
# of the net's sinks, which took the gates up to 130 um from the root. The
# root's cells are fixed in place before it runs.
foreach inst [list $clock_in $clock_root_0 $clock_root_1 $clock_free $clock_south_feed $clock_south {*}$unit_gates] {
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    puts [format "  %-40s %-22s at %6.1f %6.1f" [bare_name $inst] [[$inst getMaster] getName] [microns $x] [microns $y]]
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# A tree is built for each unit gate's net, for the free branch and for
# apb_pclk. The trunk above the unit gates is the one built here, and the
# register-level clones drive their groups directly. The builder gives a net
# behind a gate no tree unless it is named.
set tree_nets [list [$free_net getName] [$south_net getName]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ICGx8DC_ASAP7_75t_L"} { continue }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} { continue }
    # The builder finds -clk_nets by plain name, so escaped names are renamed
    if {![regexp {^[A-Za-z0-9_.]+$} [$net getName]]} {
        $net rename [regsub -all {[^A-Za-z0-9_.]+} [bare_name $net] _]
    }
    lappend tree_nets [$net getName]
}
lappend tree_nets [[[$block findBTerm apb_pclk] getNet] getName]
puts "Clock nets given a tree: [llength $tree_nets]"

set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Larger sink clusters, and branch-point buffers only on branches over 80 um,
# keep each tree shallow. Dummy loads are left out: with both corners loaded
# the builder picks an RVT inverter for them and stops with CTS-0118.
clock_tree_synthesis \
    -clk_nets $tree_nets \
    -buf_list $tree_buffers \
    -root_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_enable \
    -sink_clustering_size 30 \
    -sink_clustering_max_diameter 25 \
    -branching_point_buffers_distance [env_or CTS_BRANCH 80] \
    -repair_clock_nets \
    -dont_use_dummy_load

# ------------------------------------------------------------------------------
# Upper tree rebuilt by bisection
# ------------------------------------------------------------------------------

# Above its leaf clusters the builder's trees ran long branch nets: in the
# free branch one buffer drove eight leaf buffers spread over 130 um, with a
# leaf at each end of the die, 279 um of wire and 124 ps to its far leaf at
# SS on the extracted database; the packer's branches took 83 to 88 ps in one
# stage each. The path to the flush also doubled back, from the root at the
# centre north to the builder's root buffer and branch buffer in the west and
# then east again (runs/full_pass_3.rst). Above the leaf level each core_clk
# tree is therefore built again here. Its loads are the leaf-level buffers
# that drive registers or macros, the gate clones (whose leaf buffers are
# taken out, one level fewer) and any other load of the upper nets. They are
# grouped by place, two to four groups at a time, until a group holds at most
# CTS_GROUP loads within CTS_GROUP_SPAN um (half-perimeter). Each group gets a
# buffer at its centre, driven from its parent's buffer, so that every upper
# net is short and has few loads, and no path runs away from its sinks. The
# first level's buffers stand CTS_ROOT_PULL of the way from their group's
# centre towards the tree's driver, a unit gate (ICGx8DC) or a root buffer,
# so that the x16 buffers drive more of the wire. On the stitched database of
# the third full pass this took the tree stage's worst insertion at SS from
# 363 to 307 ps (320 ps with the first level at the centres), its skew from
# 114 to 99 ps, and the tree stage's hold buffers from 6,201 to 4,169.
set group_max_loads [env_or CTS_GROUP 16]
set group_max_span  [env_or CTS_GROUP_SPAN 60.0]
set leaf_max_span   [env_or CTS_LEAF_SPAN 50.0]
set upper_master    [$db findMaster BUFx16f_ASAP7_75t_L]
set root_pull       [env_or CTS_ROOT_PULL 0.4]

proc is_builder_buffer {inst} {
    return [expr {[string match clkbuf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}]
}

# A builder buffer is an upper one when it drives another builder buffer,
# when it drives only gate clones, whose clock pins the upper buffers drive
# directly, one level fewer, or when its loads spread over more than
# CTS_LEAF_SPAN um: one leaf buffer of the free branch drove five gate clones
# over 172 um
proc is_upper_buffer {inst} {
    if {![is_builder_buffer $inst]} { return 0 }
    set gates_only 1
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        if {[is_builder_buffer [$iterm getInst]]} { return 1 }
        if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} { set gates_only 0 }
        lassign [[$iterm getInst] getLocation] x y
        lappend xs [microns $x]
        lappend ys [microns $y]
    }
    if {[llength $xs] < 2} { return 0 }
    if {$gates_only} { return 1 }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [expr {$span > $::leaf_max_span}]
}

# Upper buffers and the loads below them, from one net down
proc upper_tree {net} {
    set uppers {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        if {[is_upper_buffer $inst]} {
            lassign [upper_tree [[$inst findITerm Y] getNet]] below_uppers below_loads
            lappend uppers $inst {*}$below_uppers
            lappend loads {*}$below_loads
        } else {
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} { lassign [$inst getLocation] x y }
            lappend loads [list $iterm [microns $x] [microns $y]]
        }
    }
    return [list $uppers $loads]
}

proc load_span {loads} {
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc small_group {loads} {
    return [expr {[llength $loads] <= $::group_max_loads && [load_span $loads] <= $::group_max_span}]
}

# Two to four groups by place, by k-means from the loads farthest apart, so
# that a load far from the rest gets a group of its own. The fewest groups
# that are all small enough are taken, else four.
proc parts {loads} {
    set least [expr {min(4, max(2, int(ceil([llength $loads] / double($::group_max_loads)))))}]
    for {set count $least} {$count <= 4} {incr count} {
        set groups [kmeans $loads $count]
        set small 1
        foreach group $groups {
            if {[llength $group] > 1 && ![small_group $group]} { set small 0 }
        }
        if {$small} { break }
    }
    return $groups
}

proc kmeans {loads count} {
    set count [expr {min($count, [llength $loads])}]
    set centres [list [lrange [lindex $loads 0] 1 2]]
    while {[llength $centres] < $count} {
        set best ""
        set best_distance -1
        foreach load $loads {
            lassign $load iterm x y
            set nearest 1e9
            foreach centre $centres {
                lassign $centre cx cy
                set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
            }
            if {$nearest > $best_distance} { set best_distance $nearest; set best [list $x $y] }
        }
        lappend centres $best
    }
    for {set iteration 0} {$iteration < 20} {incr iteration} {
        set groups [lrepeat $count {}]
        foreach load $loads {
            lassign $load iterm x y
            set best 0
            set best_distance 1e9
            set index 0
            foreach centre $centres {
                lassign $centre cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $best_distance} { set best_distance $distance; set best $index }
                incr index
            }
            lset groups $best [concat [lindex $groups $best] [list $load]]
        }
        set centres [lmap group $groups centre $centres {
            if {![llength $group]} { set centre } else {
                list [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}] \
                     [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
            }
        }]
    }
    return [lmap group $groups {if {![llength $group]} continue; set group}]
}

proc build_upper {net loads name level} {
    if {[small_group $loads] || [llength $loads] == 1} {
        foreach load $loads {
            [lindex $load 0] connect $net
        }
        return
    }
    set index 0
    foreach part [parts $loads] {
        if {![llength $part]} { continue }
        if {[llength $part] == 1} {
            [lindex $part 0 0] connect $net
            continue
        }
        set part_name "${name}_${level}_$index"
        set buffer [odb::dbInst_create [ord::get_db_block] $::upper_master "clktree_$part_name"]
        set part_net [new_clock_net "clktree_net_$part_name"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $part_net
        set x [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 1}]] / [llength $part]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 2}]] / [llength $part]}]
        if {$level == 1} {
            lassign $::tree_origin ox oy
            set x [expr {$x + $::root_pull * ($ox - $x)}]
            set y [expr {$y + $::root_pull * ($oy - $y)}]
        }
        place_at $buffer $x $y
        incr ::upper_buffers_added
        build_upper $part_net $part $part_name [expr {$level + 1}]
        incr index
    }
}

set upper_buffers_removed 0
set upper_buffers_added 0
set apb_net_name [[[$block findBTerm apb_pclk] getNet] getName]
foreach name $tree_nets {
    if {$name eq $apb_net_name} { continue }
    set net [$block findNet $name]
    lassign [upper_tree $net] uppers loads
    if {![llength $uppers]} { continue }
    foreach load $loads { [lindex $load 0] disconnect }
    foreach inst $uppers {
        set out_net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out_net
        incr upper_buffers_removed
    }
    set tree_origin {0 0}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lassign [[$iterm getInst] getLocation] ox oy; set tree_origin [list [microns $ox] [microns $oy]] }
    }
    set short_name [regsub -all {[^A-Za-z0-9_]+} $name _]
    build_upper $net $loads $short_name 1
    puts [format "Upper tree of %-40s %4d loads" $name [llength $loads]]
}
puts "Upper tree buffers: $upper_buffers_removed of the builder's taken out, $upper_buffers_added placed"
detailed_placement

# ------------------------------------------------------------------------------
# Macro clock pins on the register tree
# ------------------------------------------------------------------------------

proc distance {inst x y} {
    lassign [$inst getLocation] inst_x inst_y
    return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

# Each macro clock pin is fed on its own, so that a summary bank's write clock
# can move without its read clock. A read or write-combining clock pin gets a
# tap buffer beside it, driven from the net that feeds the leaf buffer of the
# nearest register on the same gated clock, or from a net some levels above
# it, which clocks the pin earlier: the write pins want 50 ps of hold against
# data launched from registers that the tree clocks before the macros. The
# banks' write clocks hang on a clone of their unit gate ("gate"), beside it at
# the root: hung on the gate's own net, the taps' wires to a bank corner
# slowed the gate's edge, and the whole merge tree came 38 ps later at SS at
# global route. A macro clock pin loads 25 fF, as much as fifty flops, so it is
# never hung on a register's leaf net.
#
# Each pin group names its level and its tap master: "leaf" copies the leaf
# driver, a cell name sizes the tap to its one pin, and "none" hangs the pins
# on the gate clone's own net, which carries nothing else. On the sixth full
# pass every tap copied its leaf driver, a BUFx16f: the twenty took 0.38 mW at
# TT, about 9 uW each inside the cell for one 25 fF pin. Looks at the tree
# stage on that pass's scan-stitched database (8 threads, placement
# estimates, workload activity at TT):
#
#   write, read, write-combining taps    hold buffers  setup SS  taps, clones  merge max SS
#   x16f gate, x16f 0, x16f 1 (6th pass)        1,696   +3.1 ps      0.430 mW      298.6 ps
#   none gate, x16f 0, x16f 1                  13,089       -          -             -
#   x8 gate, x8 0, x8 1                         1,636  +19.2 ps      0.325 mW          -
#   x4f gate, x4f 1, x4f 2                      1,340  +32.9 ps      0.297 mW      326.5 ps
#   x4f gate, x4f 0, x4f 1                      1,671  +19.7 ps      0.294 mW      308.7 ps
#   x4f gate, x8 0, x4f 2 (kept)                1,409  +19.2 ps      0.308 mW      306.6 ps
#
# Without taps the gate clone drives four bank corners through long wires and
# the write clocks came so late that the write pins missed hold by 166 ps. The
# read taps one level up hang on the merge gate's own net, whose wires to the
# bank corners made the whole merge tree 29 ps later at SS. The
# write-combining taps two levels up clock those macros 12 ps earlier at FF,
# which their write data's hold wants, and the read taps stay on the leaf
# feed with a BUFx8, 9 ps later than the BUFx16f at SS.
set macro_tap_levels [env_or CTS_MACRO_LEVELS {
    fakeram_256x128/clk     {2 BUFx4f_ASAP7_75t_L}
    fakeregfile_128x64/rclk {0 BUFx8_ASAP7_75t_L}
    fakeregfile_128x64/wclk {gate BUFx4f_ASAP7_75t_L}
}]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

set hung 0
set channel [open [file join $reports_dir cts_macro_taps.rpt] w]
puts $channel [format "%-52s %-34s %6s  %s" "macro clock pin" "feed net" levels "tap buffer"]
dict for {name pins} $macro_clocks {
    foreach pin $pins {
        lassign $pin iterm flops
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set nearest [lindex [lsort -integer -index 1 [lmap flop $flops {list $flop [distance $flop $x $y]}]] 0 0]
        set feed_net [[$nearest findITerm CLK] getNet]
        set master [$db findMaster [lindex $tree_buffers end]]
        set leaf_driver [driver_of $feed_net]
        if {$leaf_driver ne "" && [string match BUF* [[$leaf_driver getMaster] getName]]} {
            set feed_net [[$leaf_driver findITerm A] getNet]
            set master [$leaf_driver getMaster]
        }

        set pin_group "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
        if {![dict exists $macro_tap_levels $pin_group]} {
            puts stderr "Error: no tap level for macro clock pin group $pin_group"
            exit 1
        }
        lassign [dict get $macro_tap_levels $pin_group] limit tap_master
        if {$tap_master eq "none" && $limit ne "gate"} {
            puts stderr "Error: pin group $pin_group has no tap but does not hang on a gate clone"
            exit 1
        }
        if {$tap_master ni {leaf none}} {
            set master [$db findMaster $tap_master]
            if {$master eq "NULL"} {
                puts stderr "Error: no tap master $tap_master for pin group $pin_group"
                exit 1
            }
        }
        set levels 0
        while {$limit eq "gate" || $levels < $limit} {
            set driver [driver_of $feed_net]
            if {$driver eq "" || ![regexp {^(clktree|clkbuf)_} [$driver getName]]} { break }
            set feed_net [[$driver findITerm A] getNet]
            incr levels
        }
        if {$limit eq "gate"} {
            set gate [driver_of $feed_net]
            if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
                puts stderr "Error: no clock gate heads the tree of [bare_name [$iterm getInst]]"
                exit 1
            }
            set clone_name "[$gate getName]_macro"
            set clone [$block findInst $clone_name]
            if {$clone eq "NULL"} {
                set clone [odb::dbInst_create $block [$gate getMaster] $clone_name]
                foreach gate_pin {CLK ENA SE} {
                    [$clone findITerm $gate_pin] connect [[$gate findITerm $gate_pin] getNet]
                }
                [$clone findITerm GCLK] connect [new_clock_net "[$feed_net getName]_macro"]
                $clone setLocation {*}[$gate getLocation]
                $clone setPlacementStatus PLACED
            }
            set feed_net [[$clone findITerm GCLK] getNet]
        }

        set pin_name "[string map {\\ ""} $name]/[[$iterm getMTerm] getName]"
        if {$tap_master eq "none"} {
            $iterm connect $feed_net
            puts $channel [format "%-52s %-34s %6d  %s" $pin_name [$feed_net getName] $levels "(none)"]
            continue
        }
        set buffer [odb::dbInst_create $block $master "macro_clock_buffer_$hung"]
        set macro_net [odb::dbNet_create $block "macro_clock_$hung"]
        $macro_net setSigType CLOCK
        [$buffer findITerm A] connect $feed_net
        [$buffer findITerm Y] connect $macro_net
        $iterm connect $macro_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts $channel [format "%-52s %-34s %6d  %s %s" $pin_name \
            [$feed_net getName] $levels [$buffer getName] [$master getName]]
        incr hung
    }
}
close $channel
puts [exec cat [file join $reports_dir cts_macro_taps.rpt]]

# ------------------------------------------------------------------------------
# Registers off the branch nets
# ------------------------------------------------------------------------------

# The builder leaves a few registers on a branch net beside its leaf buffers,
# where the branch's long wire gives them a slow edge (196 ps at TT on the
# second full pass against 60 ps). Each goes to the nearest leaf buffer on
# the same branch.
proc is_register_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"
                  && ![string match ICG* [$master getName]]}]
}

set registers_moved 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    set registers {}
    set leaf_buffers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        if {[is_register_clock $iterm]} {
            lappend registers $iterm
            continue
        }
        set inst [$iterm getInst]
        if {![string match clkbuf_leaf* [$inst getName]]} { continue }
        lappend leaf_buffers $inst
    }
    if {![llength $registers] || ![llength $leaf_buffers]} { continue }
    foreach iterm $registers {
        lassign [[$iterm getInst] getLocation] x y
        set nearest [lindex [lsort -integer -index 1 [lmap buffer $leaf_buffers {list $buffer [distance $buffer $x $y]}]] 0 0]
        $iterm disconnect
        $iterm connect [[$nearest findITerm Y] getNet]
        incr registers_moved
    }
}
puts "Registers moved from branch nets to leaf buffers: $registers_moved"

# ------------------------------------------------------------------------------
# Chain order by clock arrival
# ------------------------------------------------------------------------------

# Unit gate or root branch buffer above a register
proc clock_root {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver ""
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst]; break }
        }
        if {$driver eq ""} { return port }
        if {[[$driver getMaster] getName] eq "ICGx8DC_ASAP7_75t_L"
                || [regexp {^clock_(free|south)$} [$driver getName]]} {
            return [$driver getName]
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$driver findITerm A] }
    }
    return unknown
}

# Within one root the leaf groups differ by 20 to 50 ps at FF, and a chain
# that visits them in order of place took about 700 hold buffers on its links
# at global route. Now that the tree exists, each run of a chain under one
# root visits its leaf groups from the latest clock to the earliest, keeping
# the order of place within a group, so that no link's capture clock is
# later than its launch clock by more than a group's own spread. The last flop
# of a chain stays last, so no chain ends on a synchronizer's first stage.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

# SI pins and scan_out buffers reached from a net through buffers
proc scan_successors {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} { continue }
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[string match scan_out_buffer_* [$inst getName]]} {
                lappend found $inst
            } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

proc leaf_arrival {inst} {
    set driver [driver_of [[$inst findITerm CLK] getNet]]
    set output [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]
    set pin [get_pins -quiet "[$driver getName]/$output"]
    if {$pin eq ""} {
        puts stderr "Error: no clock pin [$driver getName]/$output"
        exit 1
    }
    return [list [$driver getName] [get_property $pin arrival_max_rise]]
}

set reordered_chains 0
set listing [open [file join $pnr_dir scan_chains_ordered.txt] w]
puts $listing "# chain clock length scan_in scan_out, then one flop a line from scan_in"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set in_net [[[$block findInst scan_in_buffer_$chain] findITerm Y] getNet]
    set out_buffer [$block findInst scan_out_buffer_$chain]
    set order {}
    set next [scan_successors $in_net]
    while {[llength $next] == 1 && [lindex $next 0] ne $out_buffer} {
        lappend order [lindex $next 0]
        set next [scan_successors [[[lindex $next 0] findITerm QN] getNet]]
    }
    if {[llength $next] != 1} {
        puts stderr "Error: chain $chain forks or ends after [llength $order] flops"
        exit 1
    }

    if {$chain != $scan_chain_apb} {
        set new_order {}
        set run {}
        foreach inst [concat [lrange $order 0 end-1] [list ""]] {
            if {[llength $run] && ($inst eq "" || [clock_root $inst] ne [clock_root [lindex $run 0]])} {
                set groups {}
                foreach member $run {
                    lassign [leaf_arrival $member] leaf arrival
                    dict lappend groups $leaf $member
                    dict set arrivals $leaf $arrival
                }
                set keys [lsort -real -decreasing -index 1 [lmap leaf [dict keys $groups] {
                    list $leaf [dict get $arrivals $leaf]
                }]]
                foreach key $keys { lappend new_order {*}[dict get $groups [lindex $key 0]] }
                set run {}
            }
            if {$inst ne ""} { lappend run $inst }
        }
        lappend new_order [lindex $order end]

        if {$new_order ne $order} {
            set previous $in_net
            foreach inst $new_order {
                [$inst findITerm SI] disconnect
                [$inst findITerm SI] connect $previous
                set previous [[$inst findITerm QN] getNet]
            }
            [$out_buffer findITerm A] disconnect
            [$out_buffer findITerm A] connect $previous
            set order $new_order
            incr reordered_chains
        }
    }

    set clock [expr {$chain == $scan_chain_apb ? "apb_pclk" : "core_clk"}]
    puts $listing "chain $chain $clock [llength $order] scan_in\[$chain\] scan_out\[$chain\]"
    foreach inst $order { puts $listing "  [bare_name $inst]" }
}
close $listing

# Buffers that drove only scan links before the new order are left without
# loads
set removed_buffers 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} { continue }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} { continue }
        if {[llength [$net getITerms]] > 1} { continue }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed_buffers
        set found 1
    }
}
puts "Chains reordered by clock arrival: $reordered_chains; buffers left without loads removed: $removed_buffers"

# ------------------------------------------------------------------------------
# Lockup latches
# ------------------------------------------------------------------------------

# The chains are stitched branch by branch, and a link that still joins two
# roots can see up to 80 ps of skew in shift. It gets a latch that is open
# while the clock is low, clocked from the launch flop's own leaf net and
# placed beside it, so that the data launched at a rising edge holds at the
# capture flop until the falling edge. A latch on the capture side would not
# help when the capture clock is the earlier one. The latches are added after
# the tree, so no regrouping moves them to another leaf.
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set lockups {}
foreach capture [$block getInsts] {
    if {![string match SDFH* [[$capture getMaster] getName]]} { continue }
    set link [[$capture findITerm SI] getNet]
    set launch ""
    foreach iterm [$link getITerms] {
        if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            set launch [$iterm getInst]
        }
    }
    if {$launch eq ""} { continue }
    set launch_root [clock_root $launch]
    set capture_root [clock_root $capture]
    if {$launch_root eq $capture_root} { continue }

    set index [llength $lockups]
    set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$index"]
    set latch_net [odb::dbNet_create $block "scan_lockup_net_$index"]
    [$latch findITerm D] connect $link
    [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
    [$capture findITerm SI] disconnect
    [$capture findITerm SI] connect $latch_net
    [$latch findITerm Q] connect $latch_net
    $latch setLocation {*}[$launch getLocation]
    $latch setPlacementStatus PLACED
    lappend lockups [list scan_lockup_$index [bare_name $launch] $launch_root [bare_name $capture] $capture_root]
}
set channel [open [file join $pnr_dir scan_lockups.txt] w]
puts $channel "# latch launch launch_root capture capture_root"
foreach lockup $lockups { puts $channel [join $lockup \t] }
close $channel
puts "Lockup latches on chain links between clock roots: [llength $lockups]"

# ------------------------------------------------------------------------------
# Wide clock wires above the leaves
# ------------------------------------------------------------------------------

# Extraction made the flush and packer branches 25 to 46 ps slower than this
# stage's M5 estimate: their branch nets run 220 to 280 um to seven or eight
# leaf buffers, with 74 to 78 ps of wire delay and 250 ps slews at the far
# end. Every clock net above the leaves, the hand-built root included, gets
# twice the width and spacing on M5 and M6, which halves its resistance.
# The leaf nets keep the default rule.
set clock_ndr clock_wide
create_ndr -name $clock_ndr \
    -width   {M5:0.048 M6:0.064} \
    -spacing {M5:0.048 M6:0.064}
set wide_rule [$block findNonDefaultRule $clock_ndr]
set wide_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    set leaf 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && ([is_register_clock $iterm] || [[[$iterm getInst] getMaster] isBlock])} {
            set leaf 1
            break
        }
    }
    if {$leaf || [llength [$net getITerms]] < 2} { continue }
    $net setNonDefaultRule $wide_rule
    incr wide_nets
}
puts "Clock nets given the wide rule: $wide_nets"

detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing with the tree
# ------------------------------------------------------------------------------

# Port delays count from the mean clock arrival, which exists only now
set ::clock_tree_built 1
read_sdc $sdc_func
time_scan_hold

estimate_parasitics -placement
report_clock_latency > [file join $reports_dir cts_latency_before_repair.rpt]

# The SRAM data pins want 50 ps of hold and every scan chain link is a hold
# path, so the repair needs more buffers than the stock limit of a fifth of
# the instances allows (hold_buffer_percent).
# The scan enable is held at 0 in func, and the resizer passes over a constant
# net, so it is freed for the electrical repair (as at placement). Its buffer
# tree was built at placement, before the gate clones, which all hang on their
# original gate's enable net and left its SE pins at up to 384 ps after
# routing. The tree is taken down here and built again with the clones.
unset_case_analysis [get_ports scan_en]
set scan_en_buffers {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} { continue }
        lappend scan_en_buffers [$inst getName]
        lappend pending [[$inst findITerm Y] getNet]
    }
}
puts "Scan enable buffers taken down: [llength $scan_en_buffers]"
# remove_buffers with no name that it finds strips every buffer, so the count
# is checked
if {[llength $scan_en_buffers]} {
    set count [llength [$block getInsts]]
    remove_buffers {*}$scan_en_buffers
    if {$count - [llength [$block getInsts]] != [llength $scan_en_buffers]} {
        puts stderr "Error: remove_buffers took [expr {$count - [llength [$block getInsts]]}] cells for [llength $scan_en_buffers] scan enable buffers"
        exit 1
    }
}

# Routed slews came out over the limit on nets that met it at this stage, so
# the repair keeps a margin below the limits
set slew_margin 20
set cap_margin  20
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
    -max_buffer_percent $hold_buffer_percent

detailed_placement
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_cts -out_file [file join $reports_dir cts_tree.rpt]
report_clock_latency > [file join $reports_dir cts_latency.rpt]

set channel [open [file join $reports_dir cts.rpt] w]
puts $channel [format "%-8s %10s %12s %10s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach corner {slow fast} {
    puts $channel [format "%-8s %10.4f %12.3f %10.4f %12.3f" $corner \
        [expr {[sta::worst_slack_scene $corner max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e9}] \
        [expr {[sta::worst_slack_scene $corner min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $corner min] * 1e9}]]
}
puts $channel [format "%-26s %12.1f" "instance area (um2)" [expr {[rsz::design_area] * 1e12}]]
close $channel
puts [exec cat [file join $reports_dir cts.rpt]]

save_stage 9_cts
