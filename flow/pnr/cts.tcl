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
# reference pin and inputs launch at the ideal clock edge. The scan links
# are hold paths in this mode too.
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
        if {$lib_pin eq "" || ![get_property [lindex $lib_pin 0] is_register_clock]} { continue }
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

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Larger sink clusters, and branch-point buffers only on branches over 80 um,
# keep the tree shallow. Levels are balanced across the unit and register
# clock gates: without it the gated branches differed by up to 335 ps and hold
# repair ran out of buffers (RSZ-0060). Dummy loads are left out: with both corners loaded
# the builder picks an RVT inverter for them and stops with CTS-0118.
clock_tree_synthesis \
    -buf_list $tree_buffers \
    -root_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_enable \
    -sink_clustering_size 30 \
    -sink_clustering_max_diameter 40 \
    -branching_point_buffers_distance 80 \
    -repair_clock_nets \
    -dont_use_dummy_load \
    -balance_levels

# ------------------------------------------------------------------------------
# Macro clock pins on the register tree
# ------------------------------------------------------------------------------

proc distance {inst x y} {
    lassign [$inst getLocation] inst_x inst_y
    return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

# Each macro gets a leaf buffer of its own at its clock pin, driven from the
# net that feeds the leaf buffer of the nearest register on the same gated
# clock. A macro clock pin loads 25 fF, as much as fifty flops, so it is never
# hung on a register's leaf net directly.
set hung 0
dict for {name pins} $macro_clocks {
    lassign [lindex $pins 0] first_iterm flops
    set pin_box [$first_iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest [lindex [lsort -integer -index 1 [lmap flop $flops {list $flop [distance $flop $x $y]}]] 0 0]
    set leaf_net [[$nearest findITerm CLK] getNet]

    set leaf_driver ""
    foreach candidate [$leaf_net getITerms] {
        if {[$candidate isOutputSignal]} { set leaf_driver [$candidate getInst] }
    }
    set feed_net $leaf_net
    set master [$db findMaster [lindex $tree_buffers end]]
    if {$leaf_driver ne "" && [string match BUF* [[$leaf_driver getMaster] getName]]} {
        set feed_net [[$leaf_driver findITerm A] getNet]
        set master [$leaf_driver getMaster]
    }

    set buffer [odb::dbInst_create $block $master "macro_clock_buffer_$hung"]
    set macro_net [odb::dbNet_create $block "macro_clock_$hung"]
    $macro_net setSigType CLOCK
    [$buffer findITerm A] connect $feed_net
    [$buffer findITerm Y] connect $macro_net
    foreach pin $pins {
        [lindex $pin 0] connect $macro_net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "%-48s on %-30s via %s" [string map {\\ ""} $name] [$feed_net getName] [$master getName]]
    incr hung
}

detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing with the tree
# ------------------------------------------------------------------------------

# Port delays count from the mean clock arrival, which exists only now
set ::clock_tree_built 1
read_sdc $sdc_func

estimate_parasitics -placement
report_clock_latency > [file join $reports_dir cts_latency_before_repair.rpt]

# Hold is repaired with a few ps to spare, because flat sign-off timing reads
# hold a few ps worse than the flow does. The SRAM data pins want 50 ps of
# hold and every scan chain link is a hold path, so the repair needs more
# buffers than the stock limit of a fifth of the instances allows.
set hold_margin 5
set hold_buffer_percent 40

repair_design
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
