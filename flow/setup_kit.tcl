#!/usr/bin/env tclsh
# ==============================================================================
# setup_kit.tcl: ASAP7 cell lists without SLVT cells
# ==============================================================================

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform  [file join $flow_home platforms asap7]
set out_dir   [expr {$argc > 0 ? [lindex $argv 0] : "build/kit"}]
set vt_list   [expr {[info exists ::env(KIT_VT)] ? $::env(KIT_VT) : "LVT RVT"}]

proc fail {message} {
    puts stderr "setup_kit: $message"
    exit 1
}

# ------------------------------------------------------------------------------
# Kit files
# ------------------------------------------------------------------------------

# Release of each Liberty family, as the platform configuration names them.
# SIMPLE also ships a later FF view, which the platform does not use.
set families {
    AO      211120 .lib.gz
    INVBUF  220122 .lib.gz
    OA      211120 .lib.gz
    SIMPLE  211120 .lib.gz
    SEQ     220123 .lib
}
set corners {SS TT FF}

set suffix_of {RVT R LVT L SLVT SL}

foreach vt $vt_list {
    if {![dict exists $suffix_of $vt]} { fail "unknown threshold flavour $vt" }
}

set tech_lef [file join $platform lef asap7_tech_1x_201209.lef]
set cell_lefs {}
set gds_files {}
foreach vt $vt_list {
    set tag [dict get $suffix_of $vt]
    lappend cell_lefs [file join $platform lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
    lappend gds_files [file join $platform gds asap7sc7p5t_28_${tag}_220121a.gds]
}

foreach corner $corners {
    set libs($corner) {}
    foreach vt $vt_list {
        foreach {family release extension} $families {
            lappend libs($corner) [file join $platform lib NLDM \
                asap7sc7p5t_${family}_${vt}_${corner}_nldm_${release}${extension}]
        }
    }
}

set macros {fakeram_256x128 fakeregfile_128x64}
set macro_lefs {}
foreach macro $macros {
    lappend macro_lefs [file join $platform lef $macro.lef]
}

foreach path [list $tech_lef {*}$cell_lefs {*}$gds_files {*}$macro_lefs \
                  {*}$libs(SS) {*}$libs(TT) {*}$libs(FF)] {
    if {![file readable $path]} { fail "missing kit file $path" }
}

# ------------------------------------------------------------------------------
# Cell names
# ------------------------------------------------------------------------------

proc read_text {path} {
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $path]} { set data [zlib gunzip $data] }
    return $data
}

proc liberty_cells {path} {
    set names [regexp -all -inline -line {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} [read_text $path]]
    set cells {}
    foreach {match name} $names { lappend cells $name }
    if {![llength $cells]} { fail "no cell found in $path" }
    return $cells
}

proc lef_macros {path} {
    set names [regexp -all -inline -line {^\s*MACRO\s+(\S+)} [read_text $path]]
    set macros {}
    foreach {match name} $names { lappend macros $name }
    return $macros
}

# Every cell must be RVT or LVT, and of a flavour that was asked for.
set allowed {}
foreach vt $vt_list {
    if {$vt in {RVT LVT}} { lappend allowed [dict get $suffix_of $vt] }
}

foreach corner $corners {
    set cells($corner) {}
    foreach lib $libs($corner) {
        foreach cell [liberty_cells $lib] {
            if {![regexp {_ASAP7_75t_([A-Z]+)$} $cell match tag] || $tag ni $allowed} {
                fail "cell $cell in [file tail $lib] is neither RVT nor LVT of $vt_list"
            }
            lappend cells($corner) $cell
        }
    }
    set cells($corner) [lsort -unique $cells($corner)]
}

foreach corner {TT FF} {
    if {$cells($corner) ne $cells(SS)} { fail "corner $corner has other cells than SS" }
}

set lef_cells {}
foreach lef $cell_lefs { lappend lef_cells {*}[lef_macros $lef] }
foreach cell $cells(SS) {
    if {$cell ni $lef_cells} { fail "cell $cell has no LEF macro" }
}

# ------------------------------------------------------------------------------
# Dont-use list
# ------------------------------------------------------------------------------

# The first line repeats the platform's own list, which it applies with '='.
# DFFHQx4 has no scan twin, so plain flops must map to DFFHQN, which does.
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
    DFFHQx4_ASAP7_75t_*
    *_ASAP7_75t_SL *_ASAP7_75t_SRAM
}
set dont_use [concat {*}$dont_use]

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

file mkdir $out_dir

set channel [open [file join $out_dir kit.mk] w]
puts $channel "KIT_PLATFORM   := $platform"
puts $channel "KIT_VT         := $vt_list"
puts $channel "KIT_TECH_LEF   := $tech_lef"
puts $channel "KIT_CELL_LEFS  := $cell_lefs"
puts $channel "KIT_MACRO_LEFS := $macro_lefs"
puts $channel "KIT_GDS        := $gds_files"
foreach corner $corners {
    puts $channel [format "%-14s := %s" KIT_LIBS_$corner $libs($corner)]
}
puts $channel "KIT_DONT_USE   := $dont_use"
close $channel

set channel [open [file join $out_dir kit.tcl] w]
puts $channel [list set kit_platform   $platform]
puts $channel [list set kit_vt         $vt_list]
puts $channel [list set kit_tech_lef   $tech_lef]
puts $channel [list set kit_cell_lefs  $cell_lefs]
puts $channel [list set kit_macro_lefs $macro_lefs]
puts $channel [list set kit_gds        $gds_files]
foreach corner $corners {
    puts $channel [list set kit_libs($corner) $libs($corner)]
}
puts $channel [list set kit_dont_use   $dont_use]
close $channel

set channel [open [file join $out_dir cells.txt] w]
puts $channel [join $cells(SS) \n]
close $channel

set channel [open [file join $out_dir dont_use.txt] w]
puts $channel [join $dont_use \n]
close $channel

puts "setup_kit: [llength $cells(SS)] cells of $vt_list in $out_dir"
