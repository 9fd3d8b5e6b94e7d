# ==========================================================================
# clock_report.tcl : clock tree figures of a built layout, one corner
# ==========================================================================

# Reads CLOCK_LAYOUT (a DEF, or a database where it ends in .odb) at the
# corner CLOCK_CORNER (slow, typical or fast), sources CLOCK_EDIT where it
# is given, and writes CLOCK_DIR/clock_CORNER.rpt. Each corner is run in
# a session of its own.

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $thread_count

set corner $::env(CLOCK_CORNER)
set out    $::env(CLOCK_DIR)
file mkdir $out

# Sign-off reads the functional constraints with scan_en held low
unset -nocomplain ::viq_scan_free
set ::clock_tree_built 1

# --------------------------------------------------------------------------
# Layout, constraints and parasitics
# --------------------------------------------------------------------------

if {[catch {
    if {![info exists corner_tag($corner)]} {
        error "unknown corner $corner"
    }
    set layout $::env(CLOCK_LAYOUT)
    if {[file extension $layout] eq ".odb"} {
        foreach lib [corner_libs $corner] {
            read_liberty $lib
        }
        read_db $layout
    } else {
        read_views $corner
        read_def $layout
    }
    if {[info exists ::env(CLOCK_EDIT)] && $::env(CLOCK_EDIT) ne ""} {
        source $::env(CLOCK_EDIT)
    }
    read_constraints $::env(SDC_FILE)
    source $platform_dir/setRC.tcl

    # A routed layout is extracted; a layout without wires gets estimates
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $extraction_rules
        write_spef [file join $out $corner.spef]
        read_spef [file join $out $corner.spef]
        set parasitics extracted
    } else {
        set_wire_rc -clock -layer $clock_wire_layer
        estimate_parasitics -placement
        set parasitics "estimated from placement, clock wires on $clock_wire_layer"
    }

    set report [file join $out clock_$corner.rpt]
    set figures [report_clock_pins $corner $report]
} message]} {
    puts "CLOCK REPORT FAIL ($corner): $message"
    exit 1
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

# Clock-pin slew is judged at the typical corner only
set failures 0
set stream [open $report]
set text [read $stream]
close $stream
puts -nonewline $text
puts "parasitics: $parasitics"

if {![regexp -line {^pins the clock does not reach\s+(\d+)} $text -> unclocked]} {
    puts "CLOCK REPORT FAIL ($corner): no count of unclocked pins in $report"
    exit 1
}
if {$unclocked > 0} {
    puts "FAIL $corner unclocked: $unclocked register or macro clock pins"
    incr failures
}

foreach {figure value limit pin} $figures {
    if {$figure eq "slew" && $corner ne "typical"} {
        continue
    }
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    puts [format "%s %s %s: %.1f ps, limit %d ps, at %s" $verdict $corner $figure $value $limit $pin]
    if {$verdict eq "FAIL"} {
        incr failures
    }
}

if {$failures > 0} {
    puts "CLOCK REPORT FAIL ($corner)"
    exit 1
}
puts "CLOCK REPORT PASS ($corner)"
