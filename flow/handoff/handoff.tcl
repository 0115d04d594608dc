# ==============================================================================
# handoff.tcl: paths and headers of the hand-off views
# ==============================================================================

source [file join [file dirname [info script]] .. pnr common.tcl]

set handoff_dir [env_or HANDOFF_DIR build/handoff]

# Copies a tool's output under comment lines and removes the raw file. The
# header names no date and no path of the build machine, so that a rebuild
# from the same database gives the same bytes.
proc write_with_header {raw path lines {open "#"} {close ""}} {
    set channel [open $raw]
    set body [read $channel]
    close $channel

    set channel [open $path w]
    foreach line $lines {
        puts $channel [string trimright "$open $line $close"]
    }
    puts -nonewline $channel $body
    close $channel

    file delete $raw
    puts "Saved $path"
}
