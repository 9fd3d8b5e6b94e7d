# ==========================================================================
# timing_classes.tcl : setup slack by path class, slow corner
# ==========================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $thread_count

# Sign-off's functional mode holds scan_en low. CLASS_SCAN_FREE leaves it
# free, as the layout flow does, so that its tree to the SE pins is timed.
unset -nocomplain ::viq_scan_free
if {[info exists ::env(CLASS_SCAN_FREE)]} {
    set ::viq_scan_free 1
}
set stage_def $::env(STAGE_IN)
set out_file  $::env(CLASS_OUT)

read_views slow
read_def $stage_def
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if {[info exists ::env(CLASS_SPEF)]} {
    read_spef $::env(CLASS_SPEF)
} else {
    estimate_parasitics -placement
}
set ::clock_tree_built [info exists ::env(CLASS_PROPAGATED)]
read_constraints $::env(SDC_FILE)

# --------------------------------------------------------------------------
# Classes
# --------------------------------------------------------------------------

# Each path falls in the first class whose start point (or, for the clock
# gates, end point) matches. The names are those of the synthesized netlist.
set classes {
    commit_queue   start {^u_commit_queue\.(head_q|first_q|free_q|tail_q|pair_ready_q|count_q)}
    override       start {^u_dispatch\.(disp_ready|accepted_q)}
    writeback_pins start {^u_scalar_table\.wb_q_(tag|valid)}
    slot_tags      start {^u_scalar_table\.g_slot\[[0-9]+\]\.tag_r}
    completion     start {^vc_q_vd}
    replay_tag     start {^u_cancel\.replay_tag}
    capture        start {^u_scalar_table\.used_q}
    scan_en        start {^scan_en$}
    gate_enables   end   {u_icg/ENA$}
    dispatch_pins  start {^u_dispatch\.(scalar_q|payload_q)}
    other          start {.}
}

proc class_of {start end} {
    global classes
    foreach {name side pattern} $classes {
        set subject [expr {$side eq "start" ? $start : $end}]
        if {[regexp $pattern $subject]} {
            return $name
        }
    }
    return other
}

# --------------------------------------------------------------------------
# Worst path of every endpoint up to the margin
# --------------------------------------------------------------------------

# The margin is wide enough that every class shows its worst path

set margin [expr {[info exists ::env(CLASS_MARGIN)] ? $::env(CLASS_MARGIN) : 400.0}]
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
               -slack_max $margin -sort_by_slack]

foreach {name side pattern} $classes {
    set count($name) 0
    set within($name) 0
    set total($name) 0.0
}
foreach path $paths {
    set start_pin [get_property $path startpoint]
    set end_pin   [get_property $path endpoint]
    set start [get_full_name $start_pin]
    if {![get_property $start_pin is_port]} {
        set start [get_full_name [get_property $start_pin instance]]
    }
    set end   [get_full_name $end_pin]
    set slack [get_property $path slack]
    set class [class_of $start $end]
    incr within($class)
    if {$slack < 0} {
        incr count($class)
        set total($class) [expr {$total($class) + $slack}]
    }
    if {![info exists worst($class)] || $slack < $worst($class)} {
        set worst($class) $slack
        set worst_path($class) [list $start_pin $end_pin]
    }
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

set report [open $out_file w]
puts $report "Setup by class at the slow corner, [file tail $stage_def], period [get_property [get_clocks core_clk] period] ps"
puts $report "paths within $margin ps of failing: [llength $paths]"
puts $report ""
puts $report [format "%-16s %10s %8s %10s %8s" class worst failing tns within]
foreach {name side pattern} $classes {
    set shown [expr {[info exists worst($name)] ? [format %.1f $worst($name)] : "-"}]
    puts $report [format "%-16s %10s %8d %10.1f %8d" $name $shown $count($name) $total($name) $within($name)]
}
close $report

# The dispatch override's own worst path, since its registers also drive
# the disp_ready port and the class counts an endpoint only by its worst
set override_cells [get_cells -quiet {u_dispatch.disp_ready$* u_dispatch.accepted_q$*}]
set override_path [lindex [find_timing_paths -path_delay max -from $override_cells -to [all_registers -data_pins]] 0]
set report [open $out_file a]
if {$override_path eq ""} {
    puts $report "\noverride path to registers: none found"
} else {
    puts $report [format "\noverride path to registers: %.1f ps, %s to %s" [get_property $override_path slack] \
                      [get_full_name [get_property $override_path startpoint]] \
                      [get_full_name [get_property $override_path endpoint]]]
}
close $report

foreach {name side pattern} $classes {
    if {![info exists worst_path($name)]} {
        continue
    }
    lassign $worst_path($name) start_pin end_pin
    set file [open $out_file a]
    puts $file "\n========== class $name =========="
    close $file
    report_checks -path_delay max -from $start_pin -to $end_pin -fields {slew cap fanout} -digits 1 >> $out_file
}

# --------------------------------------------------------------------------
# Depth with LVT cells
# --------------------------------------------------------------------------

# With CLASS_LVT set, each class's worst path is timed again with its
# cells in LVT, and put back after. A data arrival above the period means
# that the depth of the logic alone misses the clock.
if {[info exists ::env(CLASS_LVT)]} {
    set file [open $out_file a]
    puts $file "\nWorst path of each class with its cells in LVT"
    puts $file [format "%-16s %8s %10s %10s %10s" class cells arrival lvt_arrival lvt_slack]
    foreach {name side pattern} $classes {
        if {![info exists worst_path($name)]} {
            continue
        }
        lassign $worst_path($name) start_pin end_pin
        set path [lindex [find_timing_paths -path_delay max -from $start_pin -to $end_pin] 0]
        set arrival [get_property $path arrival]
        set swapped {}
        set cells 0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
                continue
            }
            incr cells
            set inst [get_property $pin instance]
            set master [get_property [get_property $inst liberty_cell] name]
            if {[regsub {_ASAP7_75t_(SL|R)$} $master {_ASAP7_75t_L} lvt_master] && $lvt_master ne $master} {
                replace_cell $inst $lvt_master
                lappend swapped $inst $master
            }
        }
        set path [lindex [find_timing_paths -path_delay max -from $start_pin -to $end_pin] 0]
        puts $file [format "%-16s %8d %10.1f %10.1f %10.1f" $name $cells $arrival [get_property $path arrival] \
                        [get_property $path slack]]
        foreach {inst master} $swapped {
            replace_cell $inst $master
        }
    }
    close $file
}
