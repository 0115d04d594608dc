# ==============================================================================
# pg_pins.tcl: supply pins and voltages of a timing model
# ==============================================================================

if {[llength $argv] != 3} {
    puts stderr "usage: pg_pins.tcl KIT_TCL CORNER LIBERTY"
    exit 1
}
lassign $argv kit_file corner liberty

proc fail {message} {
    puts stderr "pg_pins: $message"
    exit 1
}

proc read_text {path} {
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $path]} { set data [zlib gunzip $data] }
    return $data
}

if {![file readable $kit_file]} { fail "kit list $kit_file is missing" }
source $kit_file
if {![info exists kit_libs($corner)] || ![llength $kit_libs($corner)]} {
    fail "the kit list has no corner $corner"
}
if {![file readable $liberty]} { fail "$liberty is missing" }

# ------------------------------------------------------------------------------
# Corner voltage
# ------------------------------------------------------------------------------

set voltage ""
foreach path $kit_libs($corner) {
    if {![file readable $path]} { fail "kit Liberty $path is missing" }
    if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+)\s*;} [read_text $path] match value]} {
        fail "[file tail $path] has no nom_voltage"
    }
    if {$voltage eq ""} {
        set voltage $value
    } elseif {$value != $voltage} {
        fail "[file tail $path] has nom_voltage $value, other $corner libraries $voltage"
    }
}

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

set channel [open $liberty]
set lines [split [read $channel] \n]
close $channel

# Supply pin names of the abstract
set power  VDD
set ground VSS

set output    {}
set libraries 0
set maps      0
set cells     0
set pins      0
set replaced  0
set skip_to   ""

foreach line $lines {
    if {$skip_to ne ""} {
        if {$line eq $skip_to} { set skip_to "" }
        continue
    }

    if {[regexp {^\s*(pg_pin|voltage_map)\s*\(} $line match group]} {
        fail "$liberty already has a $group"
    }

    if {[regexp {^library\s*\(.*\)\s*\{\s*$} $line]} {
        incr libraries
        lappend output $line
        continue
    }

    # The voltage of the model and of the kit must agree, so a model of one
    # corner cannot get another corner's supply.
    if {[regexp {^(\s*)nom_voltage\s*:\s*([0-9.]+)\s*;} $line match indent model_voltage]
            && $libraries && !$cells} {
        if {$model_voltage != $voltage} {
            fail "$liberty has nom_voltage $model_voltage, the kit's $corner libraries $voltage"
        }
        lappend output $line \
            "${indent}voltage_map ($power, $voltage);" \
            "${indent}voltage_map ($ground, 0);"
        incr maps
        continue
    }

    if {[regexp {^(\s*)cell\s*\(.*\)\s*\{\s*$} $line match indent]} {
        incr cells
        lappend output $line
        foreach {name type} [list $power primary_power $ground primary_ground] {
            lappend output \
                "$indent  pg_pin ($name) \{" \
                "$indent    voltage_name : $name;" \
                "$indent    pg_type : $type;" \
                "$indent  \}"
        }
        continue
    }

    # write_timing_model writes the supply ports as signal inputs; the pg_pin
    # groups replace them.
    if {[regexp {^(\s*)pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*$} $line match indent name]} {
        if {$name in [list $power $ground]} {
            incr replaced
            set skip_to "$indent\}"
            continue
        }
        incr pins
        lappend output $line \
            "$indent  related_power_pin : $power;" \
            "$indent  related_ground_pin : $ground;"
        continue
    }

    lappend output $line
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set result [join $output \n]

if {$skip_to ne ""} { fail "$liberty ends inside a supply pin group" }
if {!$libraries} { fail "$liberty has no library header" }
if {$libraries > 1} { fail "$liberty has $libraries library headers, not one" }
if {!$maps} { fail "$liberty has no nom_voltage in its library header" }
if {!$cells} { fail "$liberty has no cell group" }
if {$cells > 1} { fail "$liberty has $cells cell groups, not one" }
if {[regexp -all -line {^\s*pg_pin\s*\(} $result] != 2} { fail "$liberty would not get two pg_pin groups" }
if {!$pins} { fail "$liberty has no signal pin" }

set channel [open $liberty w]
puts -nonewline $channel $result
close $channel

puts "pg_pins: $liberty: $power $voltage V, $ground 0 V, $pins signal pins,\
      $replaced supply pins replaced"
