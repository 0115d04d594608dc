# ==============================================================================
# scan_swap.tcl: scan flip-flops and clock-gate test enables
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 5_pdn

set block [ord::get_db_block]
set db [ord::get_db]

set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL" || [$scan_en getNet] eq "NULL"} {
    puts stderr "Error: port scan_en is missing or drives nothing"
    exit 1
}
set scan_en_net [$scan_en getNet]

# ------------------------------------------------------------------------------
# Flip-flops
# ------------------------------------------------------------------------------

# OpenROAD's scan_replace crashes on this kit and dbInst::swapMaster refuses
# masters with more pins, so each flop is rebuilt under its own name.
set swapped 0
set kept 0
set unexpected {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_([RL])$} $master_name match drive vt]} {
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$scan_master eq "NULL"} {
            puts stderr "Error: no scan twin for $master_name"
            exit 1
        }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        foreach pin {D CLK QN} {
            set net [dict get $nets $pin]
            if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
        }
        [$scan_inst findITerm SE] connect $scan_en_net
        incr swapped
    } elseif {[string match DFFASRHQN* $master_name]} {
        incr kept
    } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
        lappend unexpected "[bare_name $inst] ($master_name)"
    }
}
if {[llength $unexpected]} {
    puts stderr "Error: sequential cells without a scan twin: [join $unexpected {, }]"
    exit 1
}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# Synthesis ties the test enable of its own gates low. The unit gates are
# already on scan_en.
set retied 0
set old_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} { continue }
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net eq $scan_en_net} { continue }
    if {$net ne "NULL"} {
        $enable disconnect
        lappend old_nets $net
    }
    $enable connect $scan_en_net
    incr retied
}

# ------------------------------------------------------------------------------
# Scan outputs
# ------------------------------------------------------------------------------

# The RTL ties scan_out low. Each port is cut from its tie here and driven by
# the end of its chain after placement.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$bterm eq "NULL"} {
        puts stderr "Error: port scan_out\[$chain\] is missing"
        exit 1
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} { continue }
    $bterm disconnect
    lappend old_nets $net
    set own_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    if {$own_net eq "NULL"} {
        set own_net [odb::dbNet_create $block "scan_out_port\[$chain\]"]
    }
    $bterm connect $own_net
}

# Tie cells left without a load
set removed_ties 0
foreach net [lsort -unique $old_nets] {
    if {[llength [$net getBTerms]]} { continue }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0} { continue }
    foreach inst $drivers {
        if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
            incr removed_ties
        }
    }
    odb::dbNet_destroy $net
}

puts "Scan flops: $swapped swapped, $kept asynchronous flops kept"
puts "Clock gates: $retied test enables moved to scan_en"
puts "Tie cells removed: $removed_ties"

global_connect

set channel [open [file join $reports_dir scan_swap.rpt] w]
puts $channel [format "%-24s %8d" "scan flops"         $swapped]
puts $channel [format "%-24s %8d" "asynchronous flops" $kept]
puts $channel [format "%-24s %8d" "clock gates retied" $retied]
puts $channel [format "%-24s %8d" "tie cells removed"  $removed_ties]
close $channel

save_stage 6_scan_swap
