# ==========================================================================
# detail_place.tcl : legal placement and setup repair at SS
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_stage slow $::env(STAGE_IN)
set out $::env(PNR_DIR)

# --------------------------------------------------------------------------
# Repair and legalize
# --------------------------------------------------------------------------

protect_spares
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $max_displacement

estimate_parasitics -placement
repair_timing -setup
detailed_placement -max_displacement $max_displacement
connect_supplies

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net -dont_require_terminals \
        -error_file [file join $out grid_placed_$net.rpt]
}
check_constraints

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 1 > [file join $out setup_slow.rpt]
report_tns -digits 1 >> [file join $out setup_slow.rpt]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 >> [file join $out setup_slow.rpt]
report_design_area > [file join $out area.rpt]

# Worst setup slack and failing endpoints by unit. The unit is the first
# part of a hierarchical register name, else the port group of a pin
# register, else the output port.
set ends [find_timing_paths -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 1e6]
foreach end $ends {
    set pin [get_full_name [$end pin]]
    if {![regsub {/[^/]*$} $pin {} inst]} {
        set unit ports
    } elseif {[string match ${spare_prefix}* $inst]} {
        set unit spares
    } elseif {![regexp {^([^.]+)\.} $inst -> unit] && ![regexp {^([a-z]+_[a-z0-9]+)} $inst -> unit]} {
        set unit top
    }
    set slack [expr {[$end slack] * 1e12}]
    if {![info exists worst($unit)] || $slack < $worst($unit)} {
        set worst($unit) $slack
        set worst_pin($unit) $pin
        set failing($unit) 0
    }
    if {$slack < 0} {
        incr failing($unit)
    }
}
set report [open [file join $out setup_units.rpt] w]
puts $report [format "%-28s %10s %8s  %s" unit "WNS (ps)" failing "worst endpoint"]
foreach unit [lsort [array names worst]] {
    puts $report [format "%-28s %10.1f %8d  %s" $unit $worst($unit) $failing($unit) $worst_pin($unit)]
}
close $report

save_stage 6_detail_place
write_verilog [file join $out 6_detail_place.v]
