# ==========================================================================
# eco.tcl : hold ECO on the routed layout
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set out     $::env(PNR_DIR)
set reports [file join $out reports]
file mkdir $reports

# --------------------------------------------------------------------------
# Routed layout and extracted parasitics
# --------------------------------------------------------------------------

read_views {slow fast}
read_db $::env(STAGE_IN)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Both corners take one extraction, as the kit has one set of rules
set spef [file join $reports $design.eco_in.spef]
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

# Port delays are taken from the clock arrivals, so the constraints
# follow the parasitics
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
protect_cells

proc corner_slacks {} {
    set figures {}
    foreach corner {slow fast} {
        foreach side {max min} {
            set path [find_timing_paths -path_delay $side -scenes $corner \
                          -group_path_count 1 -endpoint_path_count 1]
            dict set figures $corner $side [get_property [lindex $path 0] slack]
        }
    }
    return $figures
}

# Endpoints under the hold margin at the fast corner, with their slack
proc hold_endpoints {margin} {
    set found {}
    foreach path [find_timing_paths -path_delay min -scenes fast -slack_max $margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
        dict set found [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $found
}

# Fast-corner hold slack that every endpoint is padded to (ps). Sign-off
# read its one failing endpoint (cancel_resolve_mask[4]) 6.5 ps below this
# extraction (-0.7 against +5.8), so 8 ps covers it with 1.5 ps to spare.
set eco_hold_margin 8
set eco_delay_cell  BUFx2_ASAP7_75t_L

# The passes pad to 1 ps more, because the new cells' wires are estimated
# until the patched layout is extracted. Padded to the margin alone, one
# endpoint stayed under 8 ps after extraction (8.0 to one decimal).
set eco_pad_margin  9

set summary [file join $reports eco.rpt]
set channel [open $summary w]
puts $channel "Hold ECO of $design on extracted parasitics (ps)"
puts $channel ""

set before [corner_slacks]
set targets [hold_endpoints $eco_pad_margin]
puts $channel [format "%-44s %8d" "fast hold endpoints under $eco_pad_margin ps" [dict size $targets]]
dict for {pin slack} $targets {
    puts $channel [format "  %-42s %8.1f" $pin $slack]
}

# --------------------------------------------------------------------------
# Delay cells
# --------------------------------------------------------------------------

set block [ord::get_db_block]
set old_masters {}
foreach inst [$block getInsts] {
    dict set old_masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer $route_adjustment
global_route -start_incremental

# Each endpoint gets a delay cell just ahead of its flop. Hold repair is
# not used, since on this layout it added 830 buffers and resized 283
# cells for seven endpoints.
# A second pass takes the endpoints that one cell does not lift enough.
set delay_cells 0
set short $targets
foreach pass {1 2} {
    dict for {pin slack} $short {
        insert_buffer -load_pins [get_pins $pin] -buffer_cell $eco_delay_cell \
            -buffer_name eco_hold_$delay_cells -net_name eco_hold_net_$delay_cells
        incr delay_cells
    }
    set short [hold_endpoints $eco_pad_margin]
}

# --------------------------------------------------------------------------
# Legalize the new cells only
# --------------------------------------------------------------------------

set new_cells {}
set resized_cells {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old_masters $name]} {
        lappend new_cells $inst
    } elseif {[dict get $old_masters $name] ne [[$inst getMaster] getName]} {
        lappend resized_cells $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

detailed_placement -max_displacement $max_displacement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# --------------------------------------------------------------------------
# Incremental routing
# --------------------------------------------------------------------------

set touched_nets {}
foreach inst [concat $new_cells $resized_cells] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched_nets [$net getName] $net
        }
    }
}
dict for {name net} $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

global_route -end_incremental -congestion_report_file [file join $reports congestion_eco.rpt]
connect_supplies

set route_drc [file join $reports route_drc_eco.rpt]
detailed_route -output_drc $route_drc \
    -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -verbose 1

# --------------------------------------------------------------------------
# Fill and final views
# --------------------------------------------------------------------------

filler_placement $fill_cells
connect_supplies
check_placement -verbose

save_stage 9_eco
save_stage final
write_verilog [file join $out final.v]

# --------------------------------------------------------------------------
# Checks on the patched layout
# --------------------------------------------------------------------------

set drc_file [file join $reports drc_eco.rpt]
drt::check_drc -output_file $drc_file
if {![file exists $drc_file]} {
    error "the rule check wrote no report"
}
set violations 0
set drc_channel [open $drc_file]
foreach line [split [read $drc_channel] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr violations
    }
}
close $drc_channel

extract_parasitics -ext_model_file $extraction_rules
set spef [file join $reports $design.eco_out.spef]
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
set after [corner_slacks]
set left [hold_endpoints $eco_hold_margin]

puts $channel ""
puts $channel [format "%-44s %8d" "delay cells added" $delay_cells]
puts $channel [format "%-44s %8d" "cells resized" [llength $resized_cells]]
puts $channel [format "%-44s %8d" "nets rerouted" [dict size $touched_nets]]
puts $channel [format "%-44s %8d" "design rule violations" $violations]
puts $channel [format "%-44s %8d" "fast hold endpoints still under margin" [dict size $left]]
puts $channel ""
puts $channel [format "%-8s %-6s %10s %10s" corner check before after]
foreach corner {slow fast} {
    foreach side {max min} check {setup hold} {
        puts $channel [format "%-8s %-6s %10.1f %10.1f" $corner $check \
            [dict get $before $corner $side] [dict get $after $corner $side]]
    }
}
puts $channel ""
foreach inst $new_cells {
    puts $channel [format "added %-40s %s" [$inst getName] [[$inst getMaster] getName]]
}
close $channel

# A patch that breaks a rule, or leaves setup or hold short, stops the build
set failures {}
if {$violations > 0} {
    lappend failures "$violations design rule violations, see $drc_file"
}
if {[dict get $after slow max] < 0} {
    lappend failures "setup slack [dict get $after slow max] ps at the slow corner"
}
if {[dict size $left] > 0} {
    lappend failures "[dict size $left] fast hold endpoints under $eco_hold_margin ps"
}
if {[llength $failures] > 0} {
    error "hold ECO failed:\n  [join $failures "\n  "]"
}
