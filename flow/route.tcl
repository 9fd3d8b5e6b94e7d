# ==========================================================================
# route.tcl : global and detailed routing, fill and final views
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set ::clock_tree_built 1
read_stage {slow fast} $::env(STAGE_IN)
set out     $::env(PNR_DIR)
set reports [file join $out reports]
file mkdir $reports
protect_cells

proc timing_summary {file} {
    report_worst_slack -max -digits 1 > $file
    report_tns -max -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    report_tns -min -digits 1 >> $file
    report_design_area >> $file
}

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

# Without -allow_congestion the router stops with an error where edges are
# left with no free track. Edges over the adjusted capacity alone pass, and
# are counted in the summary.
set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer $route_adjustment
global_route -congestion_report_file [file join $reports congestion.rpt] -verbose

estimate_parasitics -global_routing
timing_summary [file join $reports global_route_before_repair.rpt]

# --------------------------------------------------------------------------
# Repair on global routes
# --------------------------------------------------------------------------

repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin -hold_missed_only

global_route -start_incremental

# --------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------

# Every port that switches must meet a buffer or inverter before any other
# cell. The pin registers and repairs give most ports one, and the few
# that still meet logic or a register get a buffer of their own at the pin.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] eq $clock_pin || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    # An output meets its driver, an input every load
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set bare 0
    set tied 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] != $output} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match *TIE* [$master getType]]} {
            set tied 1
        } elseif {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
            set bare 1
        }
    }
    if {!$bare || $tied} {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
    incr port_buffers
}

detailed_placement -max_displacement $max_displacement
global_route -end_incremental -congestion_report_file [file join $reports congestion_repair.rpt]
connect_supplies

estimate_parasitics -global_routing
timing_summary [file join $reports global_route.rpt]
check_antennas -report_file [file join $reports antenna_global.rpt]
save_stage 8_global_route

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------

detailed_route -output_drc [file join $reports route_drc.rpt] \
    -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -verbose 1

# The kit's LEF has no antenna rules, so the check is expected to be empty
set antenna_count [check_antennas -report_file [file join $reports antenna.rpt]]
if {$antenna_count > 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc [file join $reports route_drc.rpt] \
        -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer
    set antenna_count [check_antennas -report_file [file join $reports antenna.rpt]]
}

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------

filler_placement $fill_cells
connect_supplies
check_placement -verbose

foreach net {VDD VSS} {
    check_power_grid -net $net -dont_require_terminals \
        -error_file [file join $reports grid_routed_$net.rpt]
}

# --------------------------------------------------------------------------
# Final views
# --------------------------------------------------------------------------

# Parasitic extraction drops the router's patches, so the layout is saved
# before any timing on extracted wires.
save_stage 8_route
save_stage final
write_verilog [file join $out final.v]

# The router writes its report even when it is clean
if {![file exists [file join $reports route_drc.rpt]]} {
    error "the router wrote no violation report"
}

proc count_markers {file} {
    if {![file exists $file]} {
        return 0
    }
    set count 0
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr count
        }
    }
    close $channel
    return $count
}

set summary [file join $reports route.rpt]
set channel [open $summary w]
puts $channel [format "%-40s %8d" "port buffers added at routing" $port_buffers]
puts $channel [format "%-40s %8d" "gcell edges over adjusted capacity" [count_markers [file join $reports congestion_repair.rpt]]]
puts $channel [format "%-40s %8d" "router violations" [count_markers [file join $reports route_drc.rpt]]]
puts $channel [format "%-40s %8d" "antenna violations" $antenna_count]
close $channel
report_design_area >> $summary
