# ==========================================================================
# check_views_block.tcl : port timing of the routed block, one corner
# ==========================================================================

# Reads HANDOFF_DB with HANDOFF_SPEF at HANDOFF_CORNER and the constraints
# that the views were written from (VIEW_SDC), and writes VIEW_FIGURES with
# each port's setup and hold against clk and its clock to output, in ps
# from the clock edge at clk, and the outputs that share a gate.

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $thread_count

unset -nocomplain ::viq_scan_free
set ::clock_tree_built 1

if {[catch {
    set corner $::env(HANDOFF_CORNER)
    if {![info exists corner_tag($corner)]} {
        error "unknown corner $corner"
    }
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
    read_db $::env(HANDOFF_DB)
    read_spef $::env(HANDOFF_SPEF)
    read_constraints $::env(VIEW_SDC)
} message]} {
    puts "VIEW CHECK FAIL: $message"
    exit 1
}

set period [get_property [get_clocks $clock_name] period]

# --------------------------------------------------------------------------
# Figures
# --------------------------------------------------------------------------

source [file join [file dirname [info script]] handoff_ports.tcl]
set shared [shared_outputs]

# An input's setup is the data delay from the port less the time that the
# capture edge leaves, with the port's own arrival taken out; hold is the
# same on the early path. An output's figure is its arrival. The last
# column names the outputs that share a gate with the port.
set figures [open $::env(VIEW_FIGURES) w]
puts $figures "port\tfigure\tps\tshares"
set count 0
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    if {$port eq $clock_pin} {
        continue
    }
    set input [expr {[get_property [get_ports $port] direction] eq "input"}]
    foreach delay {max min} figure [expr {$input ? {setup hold} : {late early}}] {
        set side [expr {$input ? "-from" : "-to"}]
        set path [lindex [find_timing_paths $side [get_ports $port] -path_delay $delay] 0]
        if {$path eq ""} {
            continue
        }
        set arrival  [get_property $path arrival]
        set required [get_property $path required]
        if {$input} {
            set start [get_property [lindex [get_property $path points] 0] arrival]
            set value [expr {$figure eq "setup" ? $period + $arrival - $start - $required
                                                : $required - ($arrival - $start)}]
        } else {
            set value $arrival
        }
        set others [expr {[dict exists $shared $port] ? [join [dict get $shared $port] " "] : "-"}]
        puts $figures [format "%s\t%s\t%.3f\t%s" $port $figure $value $others]
        incr count
    }
}
close $figures

if {$count == 0} {
    puts "VIEW CHECK FAIL: no port of the block is timed at $corner"
    exit 1
}
puts "block figures at $corner: $count"
