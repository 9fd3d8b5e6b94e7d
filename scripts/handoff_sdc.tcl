# ==========================================================================
# handoff_sdc.tcl : stand-alone constraints of one mode of viq
# ==========================================================================

# Reads HANDOFF_DB with the SPEF of every corner (HANDOFF_SPEF_DIR) and the
# constraints SDC_FILE, and writes them to HANDOFF_OUT with the helper's
# values resolved. The timer's own view of the original goes to
# HANDOFF_WORK for check_views_sdc.tcl.

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $thread_count

set work $::env(HANDOFF_WORK)
file mkdir $work
set sdc  $::env(SDC_FILE)
set name [file rootname [file tail $::env(HANDOFF_OUT)]]

# The hand-off copy is for sign-off's view of the layout: the clock tree is
# built and scan_en is held by the mode.
unset -nocomplain ::viq_scan_free
set ::clock_tree_built 1

# --------------------------------------------------------------------------
# Routed layout, parasitics and constraints
# --------------------------------------------------------------------------

# All corners are loaded, so that the reference register is the one nearest
# the mean arrival at every corner, as sign-off chooses it.
set corners {slow typical fast}
read_views $corners
read_db $::env(HANDOFF_DB)
foreach corner $corners {
    read_spef -corner $corner [file join $::env(HANDOFF_SPEF_DIR) $design.$corner.spef]
}
read_constraints $sdc
write_sdc -no_timestamp -digits 6 [file join $work $name.timer.sdc]

# --------------------------------------------------------------------------
# Resolution
# --------------------------------------------------------------------------

# Top-level commands of a script, each with the comments and blank lines
# that stand before it
proc commands_of {text} {
    set found {}
    set command ""
    foreach line [split $text "\n"] {
        if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} {
            lappend found [list comment $line]
            continue
        }
        append command $line "\n"
        if {[info complete $command]} {
            lappend found [list command [string trimright $command "\n"]]
            set command ""
        }
    }
    if {$command ne ""} {
        error "unfinished command at the end: $command"
    }
    return $found
}

proc indent_of {text} {
    regexp {^\s*} $text lead
    return [string length $lead]
}

# Lines of the resolved copy for one script body
proc resolve {text} {
    set lines {}
    foreach item [commands_of $text] {
        lassign $item kind body
        if {$kind eq "comment"} {
            lappend lines $body
            continue
        }
        set words [string trim $body]
        if {[regexp {^source\s} $words]} {
            continue
        }
        if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $words -> variable clock]} {
            set options [at_mean_arrival $clock]
            if {![dict exists $options -reference_pin]} {
                error "at_mean_arrival $clock gave no reference pin: $options"
            }
            set pin [get_full_name [dict get $options -reference_pin]]
            lappend lines "set $variable \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
            continue
        }
        if {[regexp {^if\s+\{(.*)\}\s+\{\n(.*)\n\s*\}$} $words -> condition inner]} {
            # The paragraph above a resolved condition explains the condition
            while {[llength $lines] > 0 && [regexp {^\s*#\s*[^-=\s]} [lindex $lines end]]} {
                set lines [lrange $lines 0 end-1]
            }
            if {[uplevel #0 [list expr $condition]]} {
                set depth [indent_of $inner]
                foreach line [resolve $inner] {
                    lappend lines [string range $line [expr {min($depth, [indent_of $line])}] end]
                }
            }
            continue
        }
        if {[regexp {^set\s+(\w+)\s+\$::env\((\w+)\)$} $words -> variable name]} {
            lappend lines "[string range $body 0 [expr {[indent_of $body] - 1}]]set $variable $::env($name)"
            continue
        }
        if {[regexp {mean_arrival|clock_arrival|::} $words]} {
            error "cannot resolve: $words"
        }
        lappend lines $body
    }
    return $lines
}

set channel [open $sdc]
set text [read -nonewline $channel]
close $channel

set lines [resolve $text]
set banner [lrange $lines 0 2]
if {![string match "# =*" [lindex $banner 0]] || ![string match "# =*" [lindex $banner 2]]} {
    error "$sdc does not begin with its banner"
}
set note [list \
    "" \
    "# Hand-off copy of [file tail $sdc][expr {[string match {*core_period*} $lines] ? " at a core clock period of $::env(CORE_PERIOD_PS) ps" : ""}]" \
    "# for the routed layout (commit $::env(HANDOFF_COMMIT))," \
    "# written by scripts/handoff_sdc.tcl. The reference register of the port" \
    "# budgets, the propagated clock and the mode are resolved, so the file" \
    "# needs no helper."]
set resolved [join [concat $banner $note [lrange $lines 3 end]] "\n"]
foreach line [split $resolved "\n"] {
    if {[regexp {^\s*#} $line]} {
        continue
    }
    foreach word {source /opt/signoff mean_arrival ::} {
        if {[string first $word $line] >= 0} {
            error "the resolved copy still holds $word: $line"
        }
    }
}

file mkdir [file dirname $::env(HANDOFF_OUT)]
set channel [open $::env(HANDOFF_OUT) w]
puts $channel $resolved
close $channel
puts "wrote $::env(HANDOFF_OUT)"
