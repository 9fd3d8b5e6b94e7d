# ==========================================================================
# check_views_sdc.tcl : resolved constraints against the original
# ==========================================================================

# Reads HANDOFF_DB with the SPEF of every corner and the resolved copy
# VIEW_SDC in a fresh session, and compares the timer's view of it with
# VIEW_TIMER_SDC, which handoff_sdc.tcl wrote from the original.

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $thread_count

# The copy must stand alone: neither the flow's variables nor the helper
unset -nocomplain ::viq_scan_free ::clock_tree_built

proc lines_of {file} {
    set channel [open $file]
    set lines [lsearch -all -inline -not -regexp [split [read -nonewline $channel] "\n"] {^\s*(#.*)?$}]
    close $channel
    return $lines
}

if {[catch {
    set corners {slow typical fast}
    read_views $corners
    read_db $::env(HANDOFF_DB)
    foreach corner $corners {
        read_spef -corner $corner [file join $::env(HANDOFF_SPEF_DIR) $design.$corner.spef]
    }
    set channel [open $::env(VIEW_SDC)]
    set text [read $channel]
    close $channel
    if {[regexp -line {^\s*source\s.*} $text line]} {
        error "the resolved constraints source a file: $line"
    }
    read_constraints $::env(VIEW_SDC)

    set written [file join $::env(HANDOFF_WORK) [file rootname [file tail $::env(VIEW_SDC)]].resolved.sdc]
    write_sdc -no_timestamp -digits 6 $written
    set original [lines_of $::env(VIEW_TIMER_SDC)]
    set resolved [lines_of $written]
} message]} {
    puts "VIEW CHECK FAIL: $message"
    exit 1
}

# --------------------------------------------------------------------------
# Comparison
# --------------------------------------------------------------------------

set delays [llength [lsearch -all -regexp $original {^set_(input|output)_delay }]]
set differ {}
foreach left $original right $resolved {
    if {$left ne $right} {
        lappend differ "original: $left" "resolved: $right"
    }
}

if {$delays == 0} {
    puts "VIEW CHECK FAIL: the timer wrote no port delay from [file tail $::env(VIEW_TIMER_SDC)]"
    exit 1
}
if {[llength $differ] > 0} {
    foreach line [lrange $differ 0 9] {
        puts "  $line"
    }
    puts "VIEW CHECK FAIL: [file tail $::env(VIEW_SDC)] differs from the original in [expr {[llength $differ] / 2}] constraints"
    exit 1
}
puts "VIEW CHECK PASS: [file tail $::env(VIEW_SDC)] gives the original's $delays port delays and every other constraint"
