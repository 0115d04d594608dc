# ==============================================================================
# netlist.tcl: final netlists for LVS and simulation
# ==============================================================================

source [file join [file dirname [info script]] handoff.tcl]

load_stage final

set netlist_dir [file join $handoff_dir netlist]
file mkdir $netlist_dir

# ------------------------------------------------------------------------------
# LVS, every cell with its supplies
# ------------------------------------------------------------------------------

write_verilog -include_pwr_gnd [file join $netlist_dir vanikoro_bin_lvs.v]
puts "Saved [file join $netlist_dir vanikoro_bin_lvs.v]"

# ------------------------------------------------------------------------------
# Simulation, without taps, fill and decaps
# ------------------------------------------------------------------------------

set physical_only {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical_only [$master getName]
    }
}
set physical_only [lsort -unique $physical_only]
puts "Left out of the simulation netlist: [join $physical_only {, }]"

write_verilog -remove_cells $physical_only [file join $netlist_dir vanikoro_bin.v]
puts "Saved [file join $netlist_dir vanikoro_bin.v]"
