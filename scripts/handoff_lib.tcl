# ==========================================================================
# handoff_lib.tcl : raw timing model of viq at one corner
# ==========================================================================

# Reads HANDOFF_DB with HANDOFF_SPEF at HANDOFF_CORNER and the constraints
# VIEW_SDC, and writes the raw model viq_CORNER.raw.lib into HANDOFF_WORK
# with viq_CORNER.notes.tsv, which lists the ports whose worst paths pass
# through a register file and the outputs that share a gate with another.

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $thread_count

set corner $::env(HANDOFF_CORNER)
if {![info exists corner_tag($corner)]} {
    error "unknown corner $corner, expected one of [array names corner_tag]"
}
set work $::env(HANDOFF_WORK)
file mkdir $work

# Functional mode: scan_en is held low by the constraints, so the flow's
# free scan enable is taken back.
unset -nocomplain ::viq_scan_free
set ::clock_tree_built 1

# --------------------------------------------------------------------------
# Routed layout and parasitics
# --------------------------------------------------------------------------

foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# --------------------------------------------------------------------------
# Constraints without port drivers
# --------------------------------------------------------------------------

read_constraints $::env(VIEW_SDC)

# --------------------------------------------------------------------------
# Model
# --------------------------------------------------------------------------

write_timing_model -library_name ${design}_$corner -cell_name $design \
    [file join $work ${design}_$corner.raw.lib]

# --------------------------------------------------------------------------
# Ports with estimated or bounded figures
# --------------------------------------------------------------------------

source [file join [file dirname [info script]] handoff_ports.tcl]

set notes [open [file join $work ${design}_$corner.notes.tsv] w]
puts $notes "port\tnote\tdetail"
set estimates 0
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    if {$port eq $clock_pin} {
        continue
    }
    if {[get_property [get_ports $port] direction] eq "input"} {
        set side   -from
        set checks {setup hold}
    } else {
        set side   -to
        set checks {late early}
    }
    foreach delay {max min} check $checks {
        set path [lindex [find_timing_paths $side [get_ports $port] -path_delay $delay] 0]
        if {$path eq ""} {
            continue
        }
        set found [register_file_on $path]
        if {$found ne ""} {
            puts $notes "$port\t$check\t[lindex $found 0] ([lindex $found 1])"
            incr estimates
        }
    }
}

set shared [shared_outputs]
dict for {port others} $shared {
    puts $notes "$port\tshares\t[join $others { }]"
}
close $notes
puts "port figures through a register file: $estimates"
puts "outputs sharing a gate with another output: [dict size $shared]"
