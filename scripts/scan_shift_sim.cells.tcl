# ==============================================================================
# scan_shift_sim.cells.tcl: zero-delay kit cell models from Liberty
# ==============================================================================

# Only the TT libraries of the kit list are read. They hold no SLVT cell,
# so a netlist with one does not elaborate.

if {[llength $argv] != 2} {
    puts stderr "usage: scan_shift_sim.cells.tcl KIT_TCL OUTPUT"
    exit 1
}
lassign $argv kit_file output_file

if {![file readable $kit_file]} {
    puts stderr "Error: kit list $kit_file is missing"
    exit 1
}
source $kit_file

proc read_text {path} {
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $path]} { set data [zlib gunzip $data] }
    return [encoding convertfrom utf-8 $data]
}

# ------------------------------------------------------------------------------
# Liberty expressions
# ------------------------------------------------------------------------------

# Liberty writes AND as '*', '&' or a space and OR as '+' or '|'. The kit uses
# the explicit forms only, so a space between two operands is refused rather
# than guessed.
proc verilog_expression {text cell} {
    set text [string trim $text]
    if {$text eq "0" || $text eq "1"} { return "1'b$text" }
    if {[regexp {[\w)]\s+[\w(!]} $text]} {
        error "$cell: implicit AND in '$text'"
    }
    if {[regexp {'} $text]} {
        error "$cell: postfix complement in '$text'"
    }
    return "([string map {! ~ * & + |} $text])"
}

proc signal_expression {text cell} {
    set expression [verilog_expression $text $cell]
    if {![regexp {^\(~?\w+\)$} $expression]} {
        error "$cell: '$text' is not a single pin or its complement"
    }
    return $expression
}

# ------------------------------------------------------------------------------
# Liberty reader
# ------------------------------------------------------------------------------

# Each cell becomes a dict: pins (name -> {direction function role}), and at
# most one ff, latch or clock-gate description.
proc read_liberty_cells {path} {
    set cells {}
    set stack {}
    set cell ""
    set pin ""
    set state ""
    foreach line [split [read_text $path] \n] {
        set opens  [regexp -all {\{} $line]
        set closes [regexp -all {\}} $line]

        if {[regexp {^\s*(\w+)\s*\(([^)]*)\)\s*\{} $line match group argument]} {
            set argument [string trim [string map {\" ""} $argument]]
            set depth [llength $stack]
            if {$group eq "cell" && $depth == 1} {
                set cell $argument
                dict set cells $cell pins {}
            } elseif {$cell ne "" && $depth == 2 && $group eq "pin"} {
                set pin $argument
                dict set cells $cell pins $pin {direction {} function {} role {}}
            } elseif {$cell ne "" && $depth == 2 && $group in {ff latch}} {
                set state $group
                dict set cells $cell $group [dict create variables [split [string map {" " ""} $argument] ,]]
            } elseif {$cell ne "" && $depth == 2 && $group eq "bundle"} {
                dict set cells $cell unsupported bundle
            }
            lappend stack $group
            incr opens -1
        } elseif {[regexp {^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;} $line match key value]} {
            set depth [llength $stack]
            if {$cell ne "" && $depth == 2 && $key eq "clock_gating_integrated_cell"} {
                dict set cells $cell clock_gate $value
            } elseif {$pin ne "" && $depth == 3} {
                switch -glob -- $key {
                    direction { dict set cells $cell pins $pin direction $value }
                    function  { dict set cells $cell pins $pin function $value }
                    clock_gate_*_pin {
                        if {$value eq "true"} {
                            dict set cells $cell pins $pin role [string range $key 11 end-4]
                        }
                    }
                }
            } elseif {$state ne "" && $depth == 3} {
                dict set cells $cell $state $key $value
            }
        }

        for {set count 0} {$count < $opens} {incr count} { lappend stack {} }
        for {set count 0} {$count < $closes} {incr count} {
            set closed [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            switch -- $closed {
                cell    { set cell "" }
                pin     { if {[llength $stack] == 2} { set pin "" } }
                ff - latch { if {[llength $stack] == 2} { set state "" } }
            }
        }
    }
    if {[llength $stack]} { error "$path: unbalanced braces" }
    return $cells
}

# ------------------------------------------------------------------------------
# Module writers
# ------------------------------------------------------------------------------

proc port_list {pins} {
    set ports {}
    dict for {name pin} $pins {
        switch -- [dict get $pin direction] {
            input  { lappend ports "input  wire $name" }
            output { lappend ports "output wire $name" }
        }
    }
    return [join $ports ",\n  "]
}

proc output_assigns {name pins} {
    set lines {}
    dict for {pin_name pin} $pins {
        if {[dict get $pin direction] ne "output"} { continue }
        if {[dict get $pin function] eq ""} { error "$name: output $pin_name has no function" }
        lappend lines "  assign $pin_name = [verilog_expression [dict get $pin function] $name];"
    }
    return $lines
}

# Clear and preset both active leave the first variable at clear_preset_var1.
proc flop_module {name cell} {
    set pins [dict get $cell pins]
    set ff [dict get $cell ff]
    lassign [dict get $ff variables] state complement
    set clock [signal_expression [dict get $ff clocked_on] $name]
    set edge [expr {[string match (~* $clock] ? "negedge" : "posedge"}]
    set clock_pin [string trim $clock (~)]
    set next [verilog_expression [dict get $ff next_state] $name]

    set lines [list "  reg $state;" "  wire $complement = ~$state;"]
    set events [list "$edge $clock_pin"]
    set branches {}
    if {[dict exists $ff clear] && [dict exists $ff preset]} {
        set both [dict get [dict create L 1'b0 H 1'b1] [dict get $ff clear_preset_var1]]
        lappend lines "  wire clear_on = [verilog_expression [dict get $ff clear] $name];"
        lappend lines "  wire preset_on = [verilog_expression [dict get $ff preset] $name];"
        lappend events "posedge clear_on" "posedge preset_on"
        lappend branches "if (clear_on && preset_on) $state <= $both;" \
            "else if (clear_on) $state <= 1'b0;" "else if (preset_on) $state <= 1'b1;"
    } elseif {[dict exists $ff clear] || [dict exists $ff preset]} {
        error "$name: clear or preset alone is not modelled"
    }
    lappend branches [expr {[llength $branches] ? "else $state <= $next;" : "$state <= $next;"}]
    lappend lines "  always @([join $events { or }])"
    foreach branch $branches { lappend lines "    $branch" }
    return [concat $lines [output_assigns $name $pins]]
}

proc latch_module {name cell} {
    set pins [dict get $cell pins]
    set latch [dict get $cell latch]
    lassign [dict get $latch variables] state complement
    set enable [signal_expression [dict get $latch enable] $name]
    set data [verilog_expression [dict get $latch data_in] $name]
    set lines [list "  reg $state;" "  wire $complement = ~$state;" \
        "  always @*" "    if $enable $state = $data;"]
    return [concat $lines [output_assigns $name $pins]]
}

# Only the latch before the AND is modelled: the enable is caught while the
# clock is low and holds through the high phase.
proc clock_gate_module {name cell} {
    if {[dict get $cell clock_gate] ne "latch_posedge_precontrol"} {
        error "$name: clock gate [dict get $cell clock_gate] is not modelled"
    }
    set roles {}
    dict for {pin_name pin} [dict get $cell pins] {
        if {[dict get $pin role] ne ""} { dict set roles [dict get $pin role] $pin_name }
    }
    foreach role {clock enable test out} {
        if {![dict exists $roles $role]} { error "$name: no clock_gate_${role}_pin" }
    }
    set clock [dict get $roles clock]
    return [list \
        "  reg enable_latched;" \
        "  always @*" \
        "    if (!$clock) enable_latched = [dict get $roles enable] | [dict get $roles test];" \
        "  assign [dict get $roles out] = $clock & enable_latched;"]
}

proc cell_module {name cell} {
    if {[dict exists $cell unsupported]} { return "" }
    if {[dict exists $cell clock_gate]} {
        set body [clock_gate_module $name $cell]
    } elseif {[dict exists $cell ff]} {
        set body [flop_module $name $cell]
    } elseif {[dict exists $cell latch]} {
        set body [latch_module $name $cell]
    } else {
        set body [output_assigns $name [dict get $cell pins]]
    }
    return "module $name (\n  [port_list [dict get $cell pins]]\n);\n[join $body \n]\nendmodule\n"
}

# ------------------------------------------------------------------------------
# Physical-only cells
# ------------------------------------------------------------------------------

# Taps, fillers and decaps have no Liberty view. The netlist still lists
# them, with supply pins only, so they get empty modules.
proc physical_cells {lef_files} {
    set names {}
    foreach path $lef_files {
        set macro ""
        set signal 0
        foreach line [split [read_text $path] \n] {
            if {[regexp {^\s*MACRO\s+(\S+)} $line match macro]} {
                set signal 0
            } elseif {$macro ne "" && [regexp {^\s*USE\s+SIGNAL|^\s*DIRECTION\s+(INPUT|OUTPUT)} $line]} {
                set signal 1
            } elseif {$macro ne "" && [regexp "^\\s*END\\s+$macro\\s*\$" $line]} {
                if {!$signal} { lappend names $macro }
                set macro ""
            }
        }
    }
    return $names
}

# ------------------------------------------------------------------------------
# Write
# ------------------------------------------------------------------------------

set modules {}
foreach library $kit_libs(TT) {
    dict for {name cell} [read_liberty_cells $library] {
        if {[dict exists $modules $name]} { continue }
        set text [cell_module $name $cell]
        if {$text ne ""} { dict set modules $name $text }
    }
}
foreach name [physical_cells $kit_cell_lefs] {
    if {![dict exists $modules $name]} { dict set modules $name "module $name ();\nendmodule\n" }
}

set channel [open $output_file w]
puts $channel "// Generated by scan_shift_sim.cells.tcl from [file tail $kit_file]\n"
puts $channel "`timescale 1ns/1ps\n"
dict for {name text} $modules { puts $channel $text }
close $channel
puts "scan_shift_sim.cells: [dict size $modules] cell models in $output_file"
