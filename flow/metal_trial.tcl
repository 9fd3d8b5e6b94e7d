# ==========================================================================
# metal_trial.tcl : metal-only trial on the final layout
# ==========================================================================

# Release 1.5's metal-only trial, kept outside the build and CI: the
# Makefile does not include it. It runs at commit 16f74ee, on release
# 1.5's layout.

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set out     $::env(PNR_DIR)
set reports [file join $out reports]
file mkdir $reports

# TRIAL_STOP=plan writes the plan and the figures before any change
set stop_at [expr {[info exists ::env(TRIAL_STOP)] ? $::env(TRIAL_STOP) : ""}]

# --------------------------------------------------------------------------
# Final layout and parasitics
# --------------------------------------------------------------------------

read_views {slow fast}
read_db $::env(STAGE_IN)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc extract_and_read {name} {
    global extraction_rules reports design
    extract_parasitics -ext_model_file $extraction_rules
    set spef [file join $reports $design.$name.spef]
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

extract_and_read trial_in

# The trial is timed in functional mode as sign-off times it, with
# scan_en held low, not with the flow's free scan enable.
set ::viq_scan_free    0
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# --------------------------------------------------------------------------
# Timing figures
# --------------------------------------------------------------------------

proc path_slack {side corner args} {
    set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 \
                   -endpoint_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

proc corner_slacks {} {
    set figures {}
    foreach corner {slow fast} {
        foreach side {max min} {
            dict set figures $corner $side [path_slack $side $corner]
        }
    }
    return $figures
}

# Slow setup and fast hold at a register's D
proc register_slacks {inst} {
    set pin [get_pins -quiet "[$inst getName]/D"]
    if {[llength $pin] == 0} {
        error "no timing pin [$inst getName]/D"
    }
    return [list [path_slack max slow -to $pin] [path_slack min fast -to $pin]]
}

set before [corner_slacks]

# --------------------------------------------------------------------------
# Revision bit 9
# --------------------------------------------------------------------------

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "instance $name is not in the layout"
    }
    return $inst
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set revision_bit 9
set revision_hi [find_inst u_dispatch.u_metal_id.u_rev${revision_bit}_hi]
set revision_lo [find_inst u_dispatch.u_metal_id.u_rev${revision_bit}_lo]
set hi_pin [$revision_hi findITerm H]
set lo_pin [$revision_lo findITerm L]
set bit_net  [$lo_pin getNet]
set open_net [$hi_pin getNet]
if {$bit_net eq "NULL"} {
    error "[pin_name $lo_pin] drives no net, so bit $revision_bit is not on its low cell"
}
set bit_loads 0
foreach iterm [$bit_net getITerms] {
    if {![$iterm isOutputSignal]} {
        incr bit_loads
    }
}
if {$bit_loads == 0} {
    error "bit $revision_bit net [$bit_net getName] has no load"
}
if {$open_net ne "NULL" && [llength [$open_net getITerms]] > 1} {
    error "[pin_name $hi_pin] is not open: [$open_net getName] has other pins"
}

# --------------------------------------------------------------------------
# Spare group and register
# --------------------------------------------------------------------------

# Least setup slack at the slow corner that the register must have before
# the change (ps). Two inverters and their wire take about 20 to 30 ps, so
# the margin keeps any register picked far from failing.
set least_setup_slack 150

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# Groups with both inverters on their tie-low net
set groups {}
for {set column 0} {$column < $spare_west_columns + 1} {incr column} {
    for {set row 0} {$row < $spare_rows} {incr row} {
        set group c${column}r${row}
        set low [$block findNet ${spare_prefix}${group}_low]
        set inverters {}
        foreach kind {inv0 inv1} {
            lappend inverters [find_inst ${spare_prefix}${group}_$kind]
        }
        set free 1
        foreach inst $inverters {
            set input [[$inst findITerm A] getNet]
            if {$low eq "NULL" || $input eq "NULL" || [$input getName] ne [$low getName]} {
                set free 0
            }
            if {[[$inst findITerm Y] getNet] ne "NULL"} {
                set free 0
            }
        }
        if {!$free} {
            continue
        }
        lassign [centre [lindex $inverters 0]] x0 y0
        lassign [centre [lindex $inverters 1]] x1 y1
        dict set groups $group [dict create low $low inverters $inverters \
            x [expr {($x0 + $x1) / 2}] y [expr {($y0 + $y1) / 2}]]
    }
}
if {[dict size $groups] == 0} {
    error "no spare group has both inverters on its tie-low net"
}

# Functional registers, D driven by logic
proc d_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]
            || [string match ${spare_prefix}* [$inst getName]]
            || [string match $metal_id_pattern [$inst getName]]} {
        continue
    }
    set d [$inst findITerm D]
    if {$d eq "NULL" || [$d getNet] eq "NULL"} {
        continue
    }
    set net [$d getNet]
    set driver [d_driver $net]
    if {$driver eq "" || [llength [$net getBTerms]] > 0
            || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    lappend registers $inst
}

# Pairs by distance, then by name, so that the choice does not hang on
# the database's order
set pairs {}
dict for {group entry} $groups {
    set x [dict get $entry x]
    set y [dict get $entry y]
    foreach inst $registers {
        lassign [centre $inst] rx ry
        lappend pairs [list [expr {abs($rx - $x) + abs($ry - $y)}] $group [$inst getName] $inst]
    }
}
set pairs [lsort -integer -index 0 [lsort -index 2 [lsort -index 1 $pairs]]]

# Nearest register with the setup margin. The added delay only lifts its
# hold slack.
set choice {}
set passed_by {}
foreach pair $pairs {
    lassign $pair distance group name inst
    lassign [register_slacks $inst] setup hold
    if {$setup ne "" && $hold ne "" && $setup >= $least_setup_slack && $hold >= 0} {
        set choice [list $group $inst $distance $setup $hold]
        break
    }
    lappend passed_by [list $group $name $distance $setup $hold]
    if {[llength $passed_by] >= 200} {
        break
    }
}
if {$choice eq ""} {
    error "none of the [llength $passed_by] nearest registers has $least_setup_slack ps of setup slack"
}
lassign $choice group register distance setup_before hold_before
set entry     [dict get $groups $group]
set low       [dict get $entry low]
lassign [dict get $entry inverters] first_inverter second_inverter
set d_pin     [$register findITerm D]
set d_net     [$d_pin getNet]
set d_source  [d_driver $d_net]

# --------------------------------------------------------------------------
# Plan report
# --------------------------------------------------------------------------

proc location {inst} {
    lassign [centre $inst] x y
    return [format "(%.3f, %.3f)" [um $x] [um $y]]
}

set channel [open [file join $reports metal_trial_plan.rpt] w]
puts $channel "Metal-only trial plan on the final layout"
puts $channel ""
puts $channel "revision bit $revision_bit"
puts $channel [format "  %-32s %s" "bit net" [$bit_net getName]]
puts $channel [format "  %-32s %s" "from" [pin_name $lo_pin]]
puts $channel [format "  %-32s %s" "to" [pin_name $hi_pin]]
puts $channel [format "  %-32s %s" "open net of the high cell" [expr {$open_net eq "NULL" ? "none" : [$open_net getName]}]]
puts $channel ""
puts $channel [format "%-32s %d of %d" "groups with both inverters free" [dict size $groups] \
    [expr {($spare_west_columns + 1) * $spare_rows}]]
puts $channel [format "%-32s %d" "functional registers" [llength $registers]]
puts $channel [format "%-32s %d ps" "least setup slack" $least_setup_slack]
puts $channel ""
puts $channel [format "%-32s %s" "group" $group]
puts $channel [format "%-32s %s %s" "inverters" [$first_inverter getName] [location $first_inverter]]
puts $channel [format "%-32s %s %s" "" [$second_inverter getName] [location $second_inverter]]
puts $channel [format "%-32s %s (%s) %s" "register" [$register getName] [[$register getMaster] getName] \
    [location $register]]
puts $channel [format "%-32s %.3f um" "distance to the pair's midpoint" [um $distance]]
puts $channel [format "%-32s %s" "D net" [$d_net getName]]
puts $channel [format "%-32s %s (%s)" "D net driver" [pin_name $d_source] [[[$d_source getInst] getMaster] getName]]
puts $channel [format "%-32s %.1f ps" "setup slack, slow" $setup_before]
puts $channel [format "%-32s %.1f ps" "hold slack, fast" $hold_before]
puts $channel ""
puts $channel "nearer pairs passed by"
foreach entry $passed_by {
    lassign $entry pair_group pair_name pair_distance pair_setup pair_hold
    puts $channel [format "  %-8s %-44s %8.3f um  setup %8s  hold %8s" $pair_group $pair_name [um $pair_distance] \
        [expr {$pair_setup eq "" ? "none" : [format %.1f $pair_setup]}] \
        [expr {$pair_hold eq "" ? "none" : [format %.1f $pair_hold]}]]
}
close $channel

if {$stop_at eq "plan"} {
    exit
}

# --------------------------------------------------------------------------
# Connections
# --------------------------------------------------------------------------

# Cells and nets before the change
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $places
}

set places_before [cell_places]
set nets_before   [llength [$block getNets]]

# The spare and metal ID cells and the tie-low nets carry dont-touch from
# the flow, which refuses any change of their pins. It is lifted for the
# change and put back after.
set held_insts [list $revision_hi $revision_lo $first_inverter $second_inverter $register]
set held_nets  [list $bit_net $low $d_net]
if {$open_net ne "NULL"} {
    lappend held_nets $open_net
}
set was_held {}
foreach object [concat $held_insts $held_nets] {
    dict set was_held $object [$object isDoNotTouch]
    $object setDoNotTouch 0
}

set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer $route_adjustment
global_route -start_incremental

# The two cells of the pair trade nets, so that the low cell is left on
# the one-pin net that the high cell had, as the other open cells are.
$lo_pin disconnect
$hi_pin disconnect
$hi_pin connect $bit_net
if {$open_net ne "NULL"} {
    $lo_pin connect $open_net
}

# D net driver -> first inverter -> second inverter -> register D
set middle_net [odb::dbNet_create $block trial_${group}_middle]
set d_new_net  [odb::dbNet_create $block trial_${group}_d]
foreach net [list $middle_net $d_new_net] {
    $net setSigType SIGNAL
}
[$first_inverter findITerm A] disconnect
[$second_inverter findITerm A] disconnect
$d_pin disconnect
[$first_inverter findITerm A] connect $d_net
[$first_inverter findITerm Y] connect $middle_net
[$second_inverter findITerm A] connect $middle_net
[$second_inverter findITerm Y] connect $d_new_net
$d_pin connect $d_new_net

dict for {object held} $was_held {
    $object setDoNotTouch $held
}

# --------------------------------------------------------------------------
# Incremental routing
# --------------------------------------------------------------------------

set touched_nets [list $bit_net $low $d_net $middle_net $d_new_net]
if {$open_net ne "NULL"} {
    lappend touched_nets $open_net
}
foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

global_route -end_incremental -congestion_report_file [file join $reports congestion_trial.rpt]

set route_drc [file join $reports route_drc_trial.rpt]
detailed_route -output_drc $route_drc \
    -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -verbose 1

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

# Saved before any extraction, which drops the router's patches
write_db [file join $out trial.odb]
write_def [file join $out trial.def]
write_verilog [file join $out trial.v]

# --------------------------------------------------------------------------
# Checks on the patched layout
# --------------------------------------------------------------------------

proc count_violations {file} {
    if {![file exists $file]} {
        error "no violation report $file"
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

set router_violations [count_violations $route_drc]
set drc_file [file join $reports drc_trial.rpt]
drt::check_drc -output_file $drc_file
set check_violations [count_violations $drc_file]

set places_after [cell_places]
set cell_changes [dict create added 0 removed 0 moved 0 resized 0]
dict for {name place} $places_after {
    if {![dict exists $places_before $name]} {
        dict incr cell_changes added
        continue
    }
    set old_place [dict get $places_before $name]
    if {[lindex $place 0] ne [lindex $old_place 0]} {
        dict incr cell_changes resized
    }
    if {[lrange $place 1 2] ne [lrange $old_place 1 2]} {
        dict incr cell_changes moved
    }
}
dict for {name place} $places_before {
    if {![dict exists $places_after $name]} {
        dict incr cell_changes removed
    }
}
set nets_created [expr {[llength [$block getNets]] - $nets_before}]

set unrouted {}
foreach net $touched_nets {
    if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}

extract_and_read trial_out
set after [corner_slacks]
lassign [register_slacks $register] setup_after hold_after

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

proc slack_text {value} {
    return [expr {$value eq "" ? "none" : [format %.1f $value]}]
}

set channel [open [file join $reports metal_trial.rpt] w]
puts $channel "Metal-only trial on the final layout (ps)"
puts $channel ""
puts $channel [format "%-44s %s" "revision bit $revision_bit net" [$bit_net getName]]
puts $channel [format "%-44s %s" "  now driven by" [pin_name $hi_pin]]
puts $channel [format "%-44s %s" "spare group" $group]
puts $channel [format "%-44s %s" "register" [$register getName]]
puts $channel [format "%-44s %.3f um" "register to the inverters' midpoint" [um $distance]]
puts $channel [format "%-44s %s -> %s -> %s -> %s" "D path" [pin_name $d_source] \
    [$first_inverter getName] [$second_inverter getName] [pin_name $d_pin]]
puts $channel ""
dict for {change count} $cell_changes {
    puts $channel [format "%-44s %8d" "cells $change" $count]
}
puts $channel [format "%-44s %8d" "nets created" $nets_created]
puts $channel [format "%-44s %8d" "nets with changed pins" [llength $touched_nets]]
puts $channel [format "%-44s %8d" "router violations" $router_violations]
puts $channel [format "%-44s %8d" "rule check violations" $check_violations]
puts $channel [format "%-44s %8d" "changed nets left without wire" [llength $unrouted]]
puts $channel ""
puts $channel [format "%-10s %-8s %-6s %10s %10s" path corner check before after]
foreach corner {slow fast} {
    foreach side {max min} check {setup hold} {
        puts $channel [format "%-10s %-8s %-6s %10s %10s" worst $corner $check \
            [slack_text [dict get $before $corner $side]] [slack_text [dict get $after $corner $side]]]
    }
}
puts $channel [format "%-10s %-8s %-6s %10s %10s" register slow setup [slack_text $setup_before] \
    [slack_text $setup_after]]
puts $channel [format "%-10s %-8s %-6s %10s %10s" register fast hold [slack_text $hold_before] \
    [slack_text $hold_after]]
puts $channel ""
puts $channel [format "%-32s %5s" "net with changed pins" pins]
foreach net $touched_nets {
    puts $channel [format "%-32s %5d" [$net getName] [llength [$net getITerms]]]
}
close $channel

# A trial that breaks a rule, leaves a net open or misses setup stops
set failures {}
dict for {change count} $cell_changes {
    if {$count > 0} {
        lappend failures "$count cells $change"
    }
}
if {$router_violations > 0} {
    lappend failures "$router_violations router violations, see $route_drc"
}
if {$check_violations > 0} {
    lappend failures "$check_violations rule check violations, see $drc_file"
}
if {[llength $unrouted] > 0} {
    lappend failures "nets without wire: [join $unrouted {, }]"
}
if {$setup_after eq "" || $setup_after < 0} {
    lappend failures "register [$register getName] setup slack [slack_text $setup_after] ps at the slow corner"
}
if {[llength $failures] > 0} {
    error "metal-only trial failed:\n  [join $failures "\n  "]"
}
