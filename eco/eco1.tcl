# ==========================================================================
# eco1.tcl : ECO 1 gates on the release 1.2 layout
# ==========================================================================

# ECO 1 of release 1.3, kept outside the build and CI: the Makefile does
# not include eco/. It runs at commit 556559b, on release 1.2's layout,
# where rtl/ and tb/ are release 1.2's and the patches apply.

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $thread_count

set out     $::env(ECO_OUT)
set reports [file join $out reports]
file mkdir $reports

# ECO_STOP=plan writes the plan and the figures before any change
set stop_at [expr {[info exists ::env(ECO_STOP)] ? $::env(ECO_STOP) : ""}]

# --------------------------------------------------------------------------
# Release 1.2 layout and parasitics
# --------------------------------------------------------------------------

read_views {slow fast}
read_db $::env(ECO_START)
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

extract_and_read eco1_in
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# --------------------------------------------------------------------------
# Timing figures
# --------------------------------------------------------------------------

proc path_slack {side corner args} {
    set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 \
                   -endpoint_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        error "no $side path at $corner for $args"
    }
    return [get_property [lindex $paths 0] slack]
}

# Worst setup and hold at each corner, and through the port disp_ready
proc timing_figures {} {
    set figures {}
    foreach corner {slow fast} {
        foreach side {max min} {
            dict set figures all $corner $side [path_slack $side $corner]
            dict set figures disp_ready $corner $side \
                [path_slack $side $corner -to [get_ports disp_ready]]
        }
    }
    return $figures
}

# Endpoints under the hold margin at the fast corner
proc hold_endpoints {margin} {
    set found {}
    foreach path [find_timing_paths -path_delay min -scenes fast -slack_max $margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
        dict set found [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $found
}

# Endpoints under zero setup slack at the slow corner
proc setup_endpoints {} {
    set found {}
    foreach path [find_timing_paths -path_delay max -scenes slow -slack_max 0 \
                      -group_path_count 100000 -endpoint_path_count 1] {
        dict set found [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $found
}

set before [timing_figures]

# --------------------------------------------------------------------------
# Nets and pins of the change
# --------------------------------------------------------------------------

proc register {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "register $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "[$inst getName] drives no net"
}

proc is_sequential {master} {
    set name [$master getName]
    return [expr {[$master isBlock] || [string match *DFF* $name] || [string match SDF* $name]
                  || [string match ICG* $name] || [string match DHL* $name]}]
}

proc is_repeater {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match BUF* $name] || [string match INV* $name]}]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Registers that a pin's logic reaches, as the module names of their
# instances (u_bank2, u_dispatch), through every combinational cell
proc reached_units {iterm} {
    set seen {}
    set units {}
    set front [list [$iterm getInst]]
    while {[llength $front] > 0} {
        set next {}
        foreach inst $front {
            foreach out [$inst getITerms] {
                if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$out getNet] getITerms] {
                    if {[$load isOutputSignal]} {
                        continue
                    }
                    set cell [$load getInst]
                    if {[is_sequential [$cell getMaster]]} {
                        dict set units [lindex [split [$cell getName] .] 0] 1
                    } elseif {![dict exists $seen [$cell getName]]} {
                        dict set seen [$cell getName] 1
                        lappend next $cell
                    }
                }
            }
        }
        set front $next
    }
    return [dict keys $units]
}

# Logic loads behind a net's buffers and inverters, with the polarity at
# each (0 where it carries the net's value). Scan inputs are left out.
proc leaf_loads {net polarity} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set term [[$iterm getMTerm] getName]
        if {$term in {SI SE}} {
            continue
        }
        if {[is_repeater $inst]} {
            set flip [string match INV* [[$inst getMaster] getName]]
            lappend leaves {*}[leaf_loads [output_net $inst] [expr {$polarity ^ $flip}]]
        } else {
            lappend leaves [list $iterm $polarity]
        }
    }
    return $leaves
}

# The issue enable of bank b reaches the bank's select logic through
# branches of the CTRL bit's buffer tree. A branch is a load pin on the
# register's QN net with bank b's logic behind it; the new enable drives
# those pins, so the existing buffers stay behind it. Leaves inside such a
# branch that belong to the dispatch unit (the CTRL read word and the
# register's own next state) move to the register's value again.
set enable_plan {}
for {set bank 0} {$bank < 4} {incr bank} {
    set ctrl [register [format {u_dispatch.ctrl_q\[%d\]*} $bank]]
    set qn   [[$ctrl findITerm QN] getNet]
    set branches {}
    set moved {}
    foreach iterm [$qn getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] in {SI SE}} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            set flip [string match INV* [[$inst getMaster] getName]]
            set leaves [leaf_loads [output_net $inst] $flip]
        } else {
            set leaves [list [list $iterm 0]]
        }
        set bank_leaves 0
        set other {}
        foreach leaf $leaves {
            if {"u_bank$bank" in [reached_units [lindex $leaf 0]]} {
                incr bank_leaves
            } else {
                lappend other $leaf
            }
        }
        if {$bank_leaves > 0} {
            lappend branches $iterm
            lappend moved {*}$other
        }
    }
    if {[llength $branches] == 0} {
        error "no branch of [$ctrl getName] reaches bank $bank"
    }
    dict set enable_plan $bank [dict create register $ctrl qn $qn branches $branches moved $moved]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "net [$net getName] has no driver"
}

proc distance_between {first second} {
    lassign [$first getLocation] x0 y0
    lassign [$second getLocation] x1 y1
    return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# Bit 8 of each commit-queue macro's write word takes the ID read, which
# every set bit of the ID's upper half carries (bit 32 here), since that
# bit of a micro-op's or a CTRL read's word is zero
set revision_plan {}
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $cq_master} {
        continue
    }
    set bit8  [[$macro findITerm "wdata_in\[8\]"] getNet]
    set bit32 [[$macro findITerm "wdata_in\[32\]"] getNet]

    # The ID read is taken from the copy of that net, ahead of or behind
    # its buffers, whose driver stands nearest the bit's own driver
    set copies [list $bit32]
    set source [driver_of $bit32]
    while {[string match BUF* [[$source getMaster] getName]]} {
        set copy [[$source findITerm A] getNet]
        lappend copies $copy
        set source [driver_of $copy]
    }
    set bit8_driver [driver_of $bit8]
    set best {}
    foreach copy $copies {
        set distance [distance_between [driver_of $copy] $bit8_driver]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $copy $distance]
        }
    }
    set bit32 [lindex $best 0]
    dict set revision_plan [$macro getName] [dict create bit8 $bit8 bit32 $bit32]
}
if {[dict size $revision_plan] != 2} {
    error "found [dict size $revision_plan] commit-queue macros, not 2"
}

set ready_register    [register "u_dispatch.disp_ready*"]
set accepted_register [register "u_dispatch.accepted_q*"]

# --------------------------------------------------------------------------
# Plan report
# --------------------------------------------------------------------------

proc location {inst} {
    global dbu
    lassign [$inst getLocation] x y
    return [format "%7.2f %7.2f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}


# Fill and decap cells by row, as {x0 x1 inst} sorted by x (dbu)
proc fill_rows {} {
    global fill_cells
    set rows {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $fill_cells} {
            continue
        }
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    dict for {y cells} $rows {
        dict set rows $y [lsort -integer -index 0 $cells]
    }
    return $rows
}

# Filled sites within a distance of a point (um)
proc fill_sites_near {rows inst reach} {
    global dbu site_width
    lassign [$inst getLocation] x y
    set limit [expr {round($reach * $dbu)}]
    set sites 0
    dict for {row cells} $rows {
        if {abs($row - $y) > $limit} {
            continue
        }
        foreach cell $cells {
            lassign $cell x0 x1
            set left  [expr {max($x0, $x - $limit)}]
            set right [expr {min($x1, $x + $limit)}]
            if {$right > $left} {
                incr sites [expr {round(($right - $left) / ($site_width * $dbu))}]
            }
        }
    }
    return $sites
}

set rows [fill_rows]
set channel [open [file join $reports eco1_plan.rpt] w]
puts $channel "ECO 1 plan on the release 1.2 layout"
puts $channel ""
puts $channel [format "%-36s %-22s %15s %12s" register cell "place (um)" "fill sites"]
set drivers [list $ready_register $accepted_register]
dict for {bank plan} $enable_plan {
    lappend drivers [dict get $plan register]
}
dict for {macro plan} $revision_plan {
    lappend drivers [driver_of [dict get $plan bit8]]
}
foreach inst $drivers {
    puts $channel [format "%-36s %-22s %15s %12d" [$inst getName] [[$inst getMaster] getName] \
        [location $inst] [fill_sites_near $rows $inst 5.0]]
}
puts $channel ""
puts $channel "Fill sites counted within 5 um of each cell's origin."
puts $channel ""
dict for {bank plan} $enable_plan {
    puts $channel "bank $bank enable, from [[dict get $plan register] getName]"
    foreach iterm [dict get $plan branches] {
        puts $channel "  branch  [pin_name $iterm] ([[[$iterm getInst] getMaster] getName])"
    }
    foreach leaf [dict get $plan moved] {
        lassign $leaf iterm polarity
        puts $channel "  moved   [pin_name $iterm] polarity $polarity"
    }
}
dict for {macro plan} $revision_plan {
    set bit8 [dict get $plan bit8]
    puts $channel "revision bit of $macro: word bit 8 on [$bit8 getName] from [[driver_of $bit8] getName],\
        ID read on [[dict get $plan bit32] getName]"
    foreach iterm [$bit8 getITerms] {
        if {![$iterm isOutputSignal]} {
            puts $channel "  load    [pin_name $iterm]"
        }
    }
}
puts $channel ""
puts $channel [format "%-8s %-6s %-12s %10s" corner check path slack]
foreach corner {slow fast} {
    foreach side {max min} check {setup hold} {
        puts $channel [format "%-8s %-6s %-12s %10.1f" $corner $check worst [dict get $before all $corner $side]]
        puts $channel [format "%-8s %-6s %-12s %10.1f" $corner $check disp_ready \
            [dict get $before disp_ready $corner $side]]
    }
}
close $channel

if {$stop_at eq "plan"} {
    exit
}

# --------------------------------------------------------------------------
# New gates
# --------------------------------------------------------------------------

# Every existing instance is locked and not to be touched. Their status is
# set back to PLACED before the layout is written, so that the DEF differs
# from release 1.2's only by the change.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
    $inst setDoNotTouch 1
}


# Sites are free where fill or decap cells stand. A gate goes to the
# nearest run of them in any row and replaces only the cells under it.
set removed_fill {}
set used_sites {}

proc place_in_fill {inst target} {
    global block dbu rows removed_fill used_sites
    lassign [$target getLocation] target_x target_y
    set width [[$inst getMaster] getWidth]
    set best {}
    dict for {row cells} $rows {
        set run_start {}
        set run_end {}
        foreach cell [concat $cells {{-1 -1 {}}}] {
            lassign $cell x0 x1
            if {$run_start ne "" && $x0 == $run_end} {
                set run_end $x1
                continue
            }
            if {$run_start ne "" && $run_end - $run_start >= $width} {
                set x [expr {min(max($target_x, $run_start), $run_end - $width)}]
                set site [[lindex [$block getRows] 0] getSite]
                set step [$site getWidth]
                set x [expr {$run_start + (($x - $run_start) / $step) * $step}]
                set distance [expr {abs($x - $target_x) + abs($row - $target_y)}]
                if {$best eq "" || $distance < [lindex $best 2]} {
                    set best [list $row $x $distance]
                }
            }
            set run_start $x0
            set run_end $x1
        }
    }
    if {$best eq ""} {
        error "no free sites for [$inst getName]"
    }
    lassign $best row x
    set kept {}
    foreach cell [dict get $rows $row] {
        lassign $cell x0 x1 fill
        if {$x0 < $x + $width && $x1 > $x} {
            lappend removed_fill [list [$fill getName] [[$fill getMaster] getName]]
            $fill setDoNotTouch 0
            odb::dbInst_destroy $fill
        } else {
            lappend kept $cell
        }
    }
    dict set rows $row $kept
    foreach site_row [$block getRows] {
        if {[lindex [$site_row getOrigin] 1] == $row} {
            $inst setOrient [$site_row getOrient]
            break
        }
    }
    $inst setLocation $x $row
    $inst setPlacementStatus PLACED
}

set new_gates {}
set new_nets {}

proc new_net {name} {
    global block new_nets
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    lappend new_nets $net
    return $net
}

# A gate named NAME of MASTER, inputs {pin net ..}, output net, placed by
# the instance TARGET
proc new_gate {name master inputs output target} {
    global block new_gates
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    dict for {pin net} $inputs {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm Y] connect $output
    place_in_fill $inst $target
    lappend new_gates $inst
    return $inst
}

# The load's cell keeps its size and place, and is not to be touched
# again once its pin has moved
proc move_load {iterm net} {
    set inst [$iterm getInst]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch 1
}

global_route -start_incremental

# Taps of disp_ready and accepted_q. Single inverters keep the load on the
# port path of disp_ready small, and each drives one input of every enable.
set ready_qn    [[$ready_register findITerm QN] getNet]
set accepted_qn [[$accepted_register findITerm QN] getNet]
set ready       [new_net eco1_ready]
set accepted    [new_net eco1_accepted]
new_gate eco1_ready_tap INVx2_ASAP7_75t_L [list A $ready_qn] $ready $ready_register
new_gate eco1_accepted_tap INVx2_ASAP7_75t_L [list A $accepted_qn] $accepted $accepted_register

# The branches carry the inverted enable, NOT CTRL[b] AND (disp_ready OR
# accepted_q), in one gate beside each CTRL register. An OR and an AND in
# series cost the bank 1 branch 6 ps of setup at the slow corner.
dict for {bank plan} $enable_plan {
    set ctrl   [dict get $plan register]
    set qn     [dict get $plan qn]
    set enable [new_net eco1_enable_n$bank]
    new_gate eco1_enable$bank OA21x2_ASAP7_75t_L [list A1 $ready A2 $accepted B $qn] $enable $ctrl
    foreach iterm [dict get $plan branches] {
        move_load $iterm $enable
    }
    set moved [dict get $plan moved]
    if {[llength $moved] == 0} {
        continue
    }
    set value [new_net eco1_ctrl$bank]
    new_gate eco1_ctrl_tap$bank INVx1_ASAP7_75t_L [list A $qn] $value $ctrl
    foreach leaf $moved {
        lassign $leaf iterm polarity
        move_load $iterm [expr {$polarity ? $value : $qn}]
    }
}

# Revision bit, beside the driver of each word's bit 8
dict for {macro plan} $revision_plan {
    set bit8  [dict get $plan bit8]
    set side  [lindex [split [lindex [split $macro .] 1] _] end]
    set word8 [new_net eco1_word8_$side]
    set loads {}
    foreach iterm [$bit8 getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    new_gate eco1_revision_$side OR2x2_ASAP7_75t_L [list A $bit8 B [dict get $plan bit32]] $word8 \
        [driver_of $bit8]
    foreach iterm $loads {
        move_load $iterm $word8
    }
}

connect_supplies
check_placement -verbose
write_db [file join $out 1_gates.odb]

# --------------------------------------------------------------------------
# Incremental routing
# --------------------------------------------------------------------------

# Nets with a new or moved pin lose their wires and are routed again
proc touched_nets {} {
    global new_gates
    set nets {}
    foreach inst $new_gates {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    return $nets
}

proc route_touched {name} {
    global reports route_bottom_layer route_top_layer route_adjustment
    set nets [touched_nets]
    dict for {net_name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file [file join $reports congestion_$name.rpt]
    detailed_route -output_drc [file join $reports route_drc_$name.rpt] \
        -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1
    return [dict size $nets]
}

set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer $route_adjustment
set rerouted [route_touched eco1]
write_db [file join $out 2_route.odb]

# --------------------------------------------------------------------------
# Timing on the patched layout
# --------------------------------------------------------------------------

extract_and_read eco1_route

# Hold is padded as the release 1.2 hold ECO pads it, and a failing
# endpoint gets a delay cell on its own path only
set eco_hold_margin 8
set eco_pad_margin  9
set eco_delay_cell  BUFx2_ASAP7_75t_L
set delay_cells 0
set short [hold_endpoints $eco_hold_margin]
if {[dict size $short] > 0} {
    global_route -start_incremental
    dict for {pin slack} [hold_endpoints $eco_pad_margin] {
        set load  [get_pins $pin]
        set inst  [$block findInst [get_full_name [get_cells -of_objects $load]]]
        set net   [[$inst findITerm [get_property $load lib_pin_name]] getNet]
        set delay [new_net eco1_hold_net$delay_cells]
        new_gate eco1_hold$delay_cells $eco_delay_cell [list A $net] $delay $inst
        move_load [$inst findITerm [get_property $load lib_pin_name]] $delay
        incr delay_cells
    }
    connect_supplies
    set rerouted [route_touched eco1_hold]
    extract_and_read eco1_hold
}
write_db [file join $out 3_timing.odb]

set after [timing_figures]
set hold_left  [hold_endpoints $eco_hold_margin]
set setup_left [setup_endpoints]

# --------------------------------------------------------------------------
# Fill and final views
# --------------------------------------------------------------------------

foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}

filler_placement $fill_cells
connect_supplies
check_placement -verbose

write_db [file join $out final.odb]
write_def [file join $out final.def]
write_verilog [file join $out final.v]

set drc_file [file join $reports drc_eco1.rpt]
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

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

set channel [open [file join $reports eco1.rpt] w]
puts $channel "ECO 1 on the release 1.2 layout (ps)"
puts $channel ""
puts $channel [format "%-44s %8d" "gates added" [expr {[llength $new_gates] - $delay_cells}]]
puts $channel [format "%-44s %8d" "delay cells added" $delay_cells]
puts $channel [format "%-44s %8d" "fill and decap cells replaced" [llength $removed_fill]]
puts $channel [format "%-44s %8d" "nets routed again" [dict size [touched_nets]]]
puts $channel [format "%-44s %8d" "design rule violations" $violations]
puts $channel [format "%-44s %8d" "fast hold endpoints under $eco_hold_margin ps" [dict size $hold_left]]
puts $channel [format "%-44s %8d" "slow setup endpoints under 0 ps" [dict size $setup_left]]
puts $channel ""
puts $channel [format "%-8s %-6s %-12s %10s %10s" corner check path before after]
foreach corner {slow fast} {
    foreach side {max min} check {setup hold} {
        foreach path {all disp_ready} {
            puts $channel [format "%-8s %-6s %-12s %10.1f %10.1f" $corner $check \
                [expr {$path eq "all" ? "worst" : $path}] \
                [dict get $before $path $corner $side] [dict get $after $path $corner $side]]
        }
    }
}
puts $channel ""
puts $channel [format "%-24s %-22s %15s %12s %12s" added cell "place (um)" "slow setup" "fast hold"]
foreach inst $new_gates {
    set output [get_pins [$inst getName]/Y]
    puts $channel [format "%-24s %-22s %15s %12.1f %12.1f" [$inst getName] [[$inst getMaster] getName] \
        [location $inst] [path_slack max slow -through $output] [path_slack min fast -through $output]]
}
puts $channel ""
foreach fill $removed_fill {
    puts $channel [format "replaced %-24s %s" {*}$fill]
}
close $channel

set channel [open [file join $reports eco1_fill.txt] w]
foreach fill $removed_fill {
    puts $channel [lindex $fill 0]
}
close $channel

# A patch that breaks a rule or leaves a timing miss stops the build
set failures {}
if {$violations > 0} {
    lappend failures "$violations design rule violations, see $drc_file"
}
if {[dict size $setup_left] > 0} {
    lappend failures "[dict size $setup_left] slow setup endpoints under 0 ps"
}
if {[dict size $hold_left] > 0} {
    lappend failures "[dict size $hold_left] fast hold endpoints under $eco_hold_margin ps"
}
if {[llength $failures] > 0} {
    error "ECO 1 failed:\n  [join $failures "\n  "]"
}
