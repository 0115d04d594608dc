# ==============================================================================
# common.tcl: paths, kit loading and shared procedures
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

set pnr_dir     [env_or PNR_DIR     build/pnr]
set kit_file    [env_or PNR_KIT     build/kit/kit.tcl]
set netlist     [env_or PNR_NETLIST build/synth/vanikoro_bin.v]
set views_dir   [env_or PNR_VIEWS   build/views]
set rtl_dir     [env_or PNR_RTL     rtl]
set sdc_func    [env_or PNR_SDC_FUNC  constraints/vanikoro_bin_func.sdc]
set sdc_shift   [env_or PNR_SDC_SHIFT constraints/vanikoro_bin_shift.sdc]
set reports_dir [file join $pnr_dir reports]
set top         vanikoro_bin

file mkdir $reports_dir

if {![file readable $kit_file]} {
    puts stderr "Error: kit list $kit_file is missing, run the kit set-up first"
    exit 1
}
source $kit_file

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

proc stage_db {name} {
    return [file join $::pnr_dir $name.odb]
}

proc load_stage {name} {
    set path [stage_db $name]
    if {![file readable $path]} {
        puts stderr "Error: $path is missing, run the stage before"
        exit 1
    }
    read_db $path
}

proc save_stage {name} {
    write_db [stage_db $name]
    puts "Saved [stage_db $name]"
}

proc bare_name {object} {
    return [string map {\\ ""} [$object getName]]
}

proc read_corner_liberty {corner} {
    foreach lib $::kit_libs($corner) { read_liberty $lib }
    foreach macro [list $::macro_wcb $::macro_summary] {
        set view [file join $::views_dir $macro.lib]
        if {![file readable $view]} {
            puts stderr "Error: derived macro view $view is missing"
            exit 1
        }
        read_liberty $view
    }
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Instances of one master, ordered by the indices of their generate blocks
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            set key ""
            foreach {match index} [regexp -all -inline {\[(\d+)\]} [bare_name $inst]] {
                append key [format %04d $index]
            }
            lappend found [list $key $inst]
        }
    }
    return [lmap entry [lsort -index 0 $found] {lindex $entry 1}]
}

# Macro columns along the south edge, in microns from the die origin. The
# summary groups stand at the two corners and the write-combining block in
# the centre. Each entry is {x orientation}, west to east.
proc macro_columns {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_left  [microns [$core xMin]]
    set core_right [microns [$core xMax]]
    set wcb_width  [microns [[[ord::get_db] findMaster $::macro_wcb] getWidth]]
    set bank_width [microns [[[ord::get_db] findMaster $::macro_summary] getWidth]]
    set grid $::macro_grid_x

    set west_left  [snap_up $core_left $grid]
    set west_right [snap_up [expr {$west_left + $bank_width + $::channel_summary}] $grid]

    set east_right [snap_down [expr {$core_right - $bank_width}] $grid]
    set east_left  [snap_down [expr {$east_right - $::channel_summary - $bank_width}] $grid]

    set pair_width  [expr {2 * $wcb_width + $::channel_wcb}]
    set block_width [expr {2 * $pair_width + 2 * $::macro_halo}]
    set wcb_0 [snap_down [expr {($core_left + $core_right - $block_width) / 2}] $grid]
    set wcb_1 [snap_up [expr {$wcb_0 + $wcb_width + $::channel_wcb}] $grid]
    set wcb_2 [snap_up [expr {$wcb_1 + $wcb_width + 2 * $::macro_halo}] $grid]
    set wcb_3 [snap_up [expr {$wcb_2 + $wcb_width + $::channel_wcb}] $grid]

    dict set columns summary_west [list [list $west_left MY] [list $west_right R0]]
    dict set columns summary_east [list [list $east_left MY] [list $east_right R0]]
    dict set columns wcb [list [list $wcb_0 MY] [list $wcb_1 R0] [list $wcb_2 MY] [list $wcb_3 R0]]
    dict set columns summary_top [expr {[microns [$core yMin]] + [summary_pair_pitch] \
        + [microns [[[ord::get_db] findMaster $::macro_summary] getHeight]]}]
    dict set columns west_span [list $west_left [expr {$west_right + $bank_width}]]
    dict set columns east_span [list $east_left [expr {$east_right + $bank_width}]]
    return $columns
}

proc summary_pair_pitch {} {
    set height [microns [[[ord::get_db] findMaster $::macro_summary] getHeight]]
    return [snap_up [expr {$height + 2 * $::macro_halo}] $::macro_grid_y]
}

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [bare_name $bterm]
        if {[$bterm getSigType] in {POWER GROUND}} { continue }
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend names $name; break }
        }
    }
    return $names
}

# Chain links are hold paths in shift and reach every flop through the same
# tree as in func, so the func constraints, which take the SI pins out of
# timing, get them back for hold. One repair then mends the hold of both
# modes.
proc time_scan_hold {} {
    set si_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SI"]
    unset_path_exceptions -to $si_pins
    set_false_path -setup -to $si_pins

    set core_scan_in {}
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
        if {$chain != $::scan_chain_apb} { lappend core_scan_in [get_ports scan_in\[$chain\]] }
    }
    set_input_delay {*}[at_mean_arrival core_clk] -min -$::scan_in_hold_margin $core_scan_in
    set_input_delay {*}[at_mean_arrival apb_pclk] -min -$::scan_in_hold_margin \
        [get_ports scan_in\[$::scan_chain_apb\]]
}

# Instance names of some modules, read from the RTL
proc rtl_instances {modules} {
    set names {}
    foreach file [glob -nocomplain -directory $::rtl_dir *.sv] {
        set channel [open $file]
        set text [read $channel]
        close $channel
        foreach module $modules {
            set pattern "\\m${module}\\s*(?:#\\s*\\(\[^;\]*?\\)\\s*)?(\\w+)\\s*\\("
            foreach {match name} [regexp -all -inline $pattern $text] {
                lappend names $name
            }
        }
    }
    if {![llength $names]} {
        puts stderr "Error: no instance of $modules found in $::rtl_dir"
        exit 1
    }
    return [lsort -unique $names]
}
