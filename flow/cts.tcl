# ==========================================================================
# cts.tcl : clock trunk, taps, gates and leaf trees of viq
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_stage {slow fast} $::env(STAGE_IN)
set out   $::env(PNR_DIR)
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# --------------------------------------------------------------------------
# Clock sinks by query
# --------------------------------------------------------------------------

set clock_net [[$block findBTerm $clock_pin] getNet]
if {$clock_net eq "NULL"} {
    error "clock port $clock_pin drives no net"
}

# A bank gate clocks a whole bank and stands at the tap level. Every other
# gate clocks one slot, entry or group of flags and stands at the leaf
# level.
set free_pins   {}
set cq_pins     {}
set leaf_gates  {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
        if {![regexp $bank_gate_pattern [$inst getName] -> bank]} {
            lappend leaf_gates $inst
            continue
        }
        if {[info exists gate($bank)]} {
            error "bank $bank has two clock gates, [$gate($bank) getName] and [$inst getName]"
        }
        set gate($bank) $inst
    } elseif {[$master isBlock]} {
        lappend cq_pins $iterm
    } else {
        lappend free_pins $iterm
    }
}
if {[lsort [array names gate]] ne {0 1 2 3}} {
    error "clock gates found for banks [lsort [array names gate]], expected 0 to 3"
}
if {[llength $leaf_gates] == 0} {
    error "no leaf clock gate found"
}

# Each gate clocks its bank's entries, age matrix and payload macros
foreach bank {0 1 2 3} {
    set gated_net($bank) [[$gate($bank) findITerm GCLK] getNet]
    set gated_pins($bank) {}
    set payload_pins($bank) {}
    foreach iterm [$gated_net($bank) getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend payload_pins($bank) $iterm
        } else {
            lappend gated_pins($bank) $iterm
        }
    }
    if {[llength $payload_pins($bank)] == 0} {
        error "bank $bank gate clocks no payload macro"
    }
}
if {[llength $cq_pins] == 0} {
    error "the free-running clock reaches no commit-queue macro"
}

# A leaf gate drives its registers with no buffer below it
foreach inst $leaf_gates {
    set leaf_pins($inst) {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
            error "leaf gate [$inst getName] drives [pin_name $iterm], which is no register"
        }
        lappend leaf_pins($inst) $iterm
    }
    if {[llength $leaf_pins($inst)] == 0} {
        error "leaf gate [$inst getName] clocks no register"
    }
}

# --------------------------------------------------------------------------
# Tap regions from the floorplan
# --------------------------------------------------------------------------

# The west half has a north and a south tap. The east half has one tap
# per bank band, bank 0 in the south. Each free-running register joins
# the tap of its region, and each tap stands at the centre of its loads.
set core     [$block getCoreArea]
set core_x0  [$core xMin]
set core_y0  [$core yMin]
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2}]
set band_height [expr {([$core yMax] - [$core yMin]) / 4.0}]

set taps {west_south west_north bank0 bank1 bank2 bank3}
foreach tap $taps {
    set tap_pins($tap) {}
    set tap_points($tap) {}
}

proc band_of {y} {
    set band [expr {int(($y - $::core_y0) / $::band_height)}]
    return [expr {min(3, max(0, $band))}]
}

foreach iterm $free_pins {
    lassign [pin_xy $iterm] x y
    if {$x < $center_x} {
        set tap [expr {$y < $center_y ? "west_south" : "west_north"}]
    } else {
        set tap bank[band_of $y]
    }
    lappend tap_pins($tap) $iterm
    lappend tap_points($tap) [list $x $y]
}
foreach bank {0 1 2 3} {
    foreach iterm $gated_pins($bank) {
        lappend tap_points(bank$bank) [pin_xy $iterm]
    }
}

# --------------------------------------------------------------------------
# Leaf gates split by location
# --------------------------------------------------------------------------

# A slot's or entry's registers lie where their readers are, spread over
# up to 60 um, which no gate can drive as one leaf. Each gate's registers
# are halved along the longer side until every part is a leaf cluster,
# and each further part gets a gate of its own on the same enable.
proc split_cluster {pins} {
    set xs {}
    set ys {}
    foreach iterm $pins {
        lassign [pin_xy $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set span [expr {round($::leaf_gate_span * $::dbu)}]
    if {[llength $pins] <= $::leaf_gate_sinks && $dx <= $span && $dy <= $span} {
        return [list $pins]
    }
    set axis [expr {$dx >= $dy ? 0 : 1}]
    set keyed {}
    foreach iterm $pins {
        lappend keyed [list [lindex [pin_xy $iterm] $axis] $iterm]
    }
    set sorted {}
    foreach pair [lsort -integer -index 0 $keyed] {
        lappend sorted [lindex $pair 1]
    }
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_cluster [lrange $sorted 0 $half-1]] [split_cluster [lrange $sorted $half end]]]
}

set gate_master [$db findMaster $leaf_gate_cell]
if {$gate_master eq "NULL"} {
    error "no master $leaf_gate_cell"
}
set split_gates {}
set split_count 0
foreach inst $leaf_gates {
    $inst swapMaster $gate_master
    set parts [split_cluster $leaf_pins($inst)]
    set leaf_pins($inst) [lindex $parts 0]
    lappend split_gates $inst
    foreach part [lrange $parts 1 end] {
        set clone [odb::dbInst_create $block $gate_master clock_gate_split_$split_count]
        set net [odb::dbNet_create $block clock_gate_split_net_$split_count]
        foreach pin {ENA SE} {
            [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        [$clone findITerm GCLK] connect $net
        foreach iterm $part {
            $iterm disconnect
            $iterm connect $net
        }
        set leaf_pins($clone) $part
        lappend split_gates $clone
        incr split_count
    }
}
puts "leaf gates: [llength $leaf_gates] from the netlist, [llength $split_gates] after the split"
set leaf_gates $split_gates

# Each leaf gate belongs to the region that holds its registers' centre,
# and stands at that centre
foreach inst $leaf_gates {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $leaf_pins($inst) {
        lassign [pin_xy $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $leaf_pins($inst)]
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set leaf_xy($inst) [list $x $y]
    if {$x < $center_x} {
        set tap [expr {$y < $center_y ? "west_south" : "west_north"}]
    } else {
        set tap bank[band_of $y]
    }
    set leaf_tap($inst) $tap
}

foreach tap $taps {
    if {[llength $tap_pins($tap)] == 0} {
        error "tap $tap has no free-running registers"
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach point $tap_points($tap) {
        lassign $point x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $tap_points($tap)]
    set tap_xy($tap) [list [um [expr {$sum_x / $count}]] [um [expr {$sum_y / $count}]]]
}

# --------------------------------------------------------------------------
# Macro clock pins off the tree
# --------------------------------------------------------------------------

# The tree builder would give the macros a tree of their own, balanced
# apart from the registers. They are hung on the register trees after it.
foreach iterm [concat $cq_pins $payload_pins(0) $payload_pins(1) $payload_pins(2) $payload_pins(3)] {
    $iterm disconnect
}

# Leaf gates likewise, or the tree builder would put a leaf buffer above
# each of them
foreach inst $leaf_gates {
    [$inst findITerm CLK] disconnect
}

# --------------------------------------------------------------------------
# Trunk
# --------------------------------------------------------------------------

# Root buffer at the clock pin, and the buffer at the core centre, which
# drives every tap and gate
set port_box [[lindex [[$block findBTerm $clock_pin] getBPins] 0] getBBox]
set root_x   [expr {max([$port_box xMin], $core_x0)}]
set trunk_points [list \
    clock_root   clock_trunk $root_x   $core_y0 \
    clock_center clock_spine $center_x $center_y]
set trunk_buffers {}
set net $clock_net
foreach {name net_name x y} $trunk_points {
    set buffer [insert_buffer -net [$net getName] -buffer_cell $trunk_cell \
        -location [list [um $x] [um $y]] -buffer_name $name -net_name $net_name]
    lappend trunk_buffers $buffer
    set net [[$buffer findITerm Y] getNet]
}

# The new net may stand on either side of a buffer, so the output nets
# are found and named once the trunk is complete
set trunk_nets {}
foreach {name net_name x y} $trunk_points buffer $trunk_buffers {
    set net [[$buffer findITerm Y] getNet]
    $net rename $net_name
    lappend trunk_nets $net
}

# --------------------------------------------------------------------------
# Taps and gates
# --------------------------------------------------------------------------

foreach tap $taps {
    set buffer [insert_buffer -load_pins [lmap iterm $tap_pins($tap) {pin_name $iterm}] \
        -buffer_cell $tap_cell -location $tap_xy($tap) \
        -buffer_name clock_tap_$tap -net_name clock_$tap]
    set tap_net($tap) [[$buffer findITerm Y] getNet]
    set tap_inst($tap) $buffer
}

# The leaf gates of a region get a tap of their own, whose tree ends at the
# gates. A gate thus stands where a leaf buffer would, and its registers
# see one gate and no buffer below it.
set spine_net [lindex $trunk_nets end]
set gate_taps {}
foreach tap $taps {
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $leaf_gates {
        if {$leaf_tap($inst) ne $tap} {
            continue
        }
        set gate_clock [$inst findITerm CLK]
        $gate_clock connect $spine_net
        lappend pins [pin_name $gate_clock]
        lassign $leaf_xy($inst) x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    if {[llength $pins] == 0} {
        continue
    }
    set count [llength $pins]
    set buffer [insert_buffer -load_pins $pins -buffer_cell $tap_cell \
        -location [list [um [expr {$sum_x / $count}]] [um [expr {$sum_y / $count}]]] \
        -buffer_name clock_tap_gates_$tap -net_name clock_gates_$tap]
    set gate_tap_net($tap) [[$buffer findITerm Y] getNet]
    set gate_tap_inst($tap) $buffer
    lappend gate_taps $tap
}
puts "leaf gate taps: $gate_taps"

# Each gate stands beside its band's tap, in place of the tap buffer level
foreach bank {0 1 2 3} {
    lassign $tap_xy(bank$bank) x y
    set x [expr {$x - $gate_offset}]
    $gate($bank) setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $gate($bank) setPlacementStatus PLACED
}
foreach inst $leaf_gates {
    lassign $leaf_xy($inst) x y
    set box [$inst getBBox]
    $inst setLocation [expr {round($x - ([$box xMax] - [$box xMin]) / 2)}] [expr {round($y - ([$box yMax] - [$box yMin]) / 2)}]
    $inst setPlacementStatus PLACED
}
detailed_placement -max_displacement $max_displacement

# --------------------------------------------------------------------------
# Trunk rule
# --------------------------------------------------------------------------

create_ndr -name $trunk_rule -width [list $trunk_rule_layers *2] -spacing [list $trunk_rule_layers *2]
foreach net $trunk_nets {
    assign_ndr -ndr $trunk_rule -net [$net getName]
}

# --------------------------------------------------------------------------
# Leaf trees
# --------------------------------------------------------------------------

set_wire_rc -clock -layer $clock_wire_layer

set leaf_roots {}
foreach tap $taps {
    lappend leaf_roots [$tap_net($tap) getName]
}
foreach bank {0 1 2 3} {
    lappend leaf_roots [$gated_net($bank) getName]
}
foreach tap $gate_taps {
    lappend leaf_roots [$gate_tap_net($tap) getName]
}

clock_tree_synthesis -clk_nets $leaf_roots \
    -buf_list $clock_cells \
    -sink_clustering_size $leaf_cluster_size \
    -sink_clustering_max_diameter $leaf_cluster_span

# --------------------------------------------------------------------------
# Macros onto the register trees
# --------------------------------------------------------------------------

# Each macro clock pin gets its own buffer, fed from the net above the leaf
# buffer nearest to the macro, so that it sits at the depth of the
# registers. A macro pin loads a leaf as much as some 40 registers.
proc leaf_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
            continue
        }
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set below [leaf_buffers [$output getNet]]
        if {[llength $below] == 0} {
            lappend found [list $inst $net]
        } else {
            lappend found {*}$below
        }
    }
    return $found
}

proc hang_macros {pins root_net prefix} {
    set leaves [leaf_buffers $root_net]
    if {[llength $leaves] == 0} {
        error "tree on [$root_net getName] has no leaf buffer for $prefix"
    }
    set by_macro {}
    foreach iterm $pins {
        dict lappend by_macro [$iterm getInst] $iterm
    }
    set count 0
    dict for {macro macro_pins} $by_macro {
        lassign [pin_xy [lindex $macro_pins 0]] px py
        set best_distance ""
        foreach leaf $leaves {
            lassign $leaf inst net
            set box [$inst getBBox]
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        set parent_net [lindex $best 1]
        foreach iterm $macro_pins {
            $iterm connect $parent_net
            lassign [pin_xy $iterm] px py
            insert_buffer -load_pins [list [pin_name $iterm]] -buffer_cell $::macro_clock_cell \
                -location [list [expr {[um $px] - 1.5}] [um $py]] \
                -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
            incr count
        }
    }
}

foreach bank {0 1 2 3} {
    hang_macros $payload_pins($bank) $gated_net($bank) clock_payload$bank
}
hang_macros $cq_pins $tap_net(west_north) clock_commit_queue
detailed_placement -max_displacement $max_displacement
connect_supplies

# --------------------------------------------------------------------------
# Clock nets
# --------------------------------------------------------------------------

# Nets made by hand above the leaf trees are signal nets until marked, and
# would then be estimated and routed as such.
proc mark_clock_nets {net} {
    $net setSigType CLOCK
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[string match ICG* [$master getName]]} {
            set output [[$iterm getInst] findITerm GCLK]
        } elseif {[$master isSequential]} {
            continue
        } else {
            set output [[$iterm getInst] findITerm Y]
        }
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            mark_clock_nets [$output getNet]
        }
    }
}
mark_clock_nets $clock_net

# --------------------------------------------------------------------------
# Branch balance
# --------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# The tree builder balances each tap's tree alone, and a gate is slower
# than the tap buffer it stands in for. Early branches therefore get delay
# buffers ahead of their tap or gate, until every branch's mean arrival at
# the slow corner lies within half a buffer delay of the latest branch as
# built. That target stays fixed, so that an overshoot moves no branch.
foreach tap $taps {
    set branch_root($tap) [$tap_inst($tap) findITerm A]
    set branch_pins($tap) $tap_pins($tap)
}
foreach tap $gate_taps {
    set branch_root(gates_$tap) [$gate_tap_inst($tap) findITerm A]
    set branch_pins(gates_$tap) {}
}
foreach inst $leaf_gates {
    lappend branch_pins(gates_$leaf_tap($inst)) {*}$leaf_pins($inst)
}
lappend branch_pins(west_north) {*}$cq_pins
foreach bank {0 1 2 3} {
    set branch_root(gate$bank) [$gate($bank) findITerm CLK]
    set branch_pins(gate$bank) [concat $gated_pins($bank) $payload_pins($bank)]
}
set branches [lsort [array names branch_root]]

# Each branch first gets a buffer of its own on the spine. Padding then
# goes in behind it, so that the spine's load, and with it every other
# branch's arrival, stays as it was measured.
foreach branch $branches {
    set root $branch_root($branch)
    lassign [pin_xy $root] x y
    insert_buffer -load_pins [list [pin_name $root]] -buffer_cell $delay_cell \
        -location [list [expr {[um $x] - 1.0}] [um $y]] \
        -buffer_name clock_branch_$branch -net_name clock_branch_$branch
}

proc branch_means {} {
    estimate_parasitics -placement
    set means {}
    foreach branch $::branches {
        set sum 0.0
        set count 0
        foreach iterm $::branch_pins($branch) {
            set times [clock_arrival [get_pins [pin_name $iterm]] slow]
            if {$times ne ""} {
                set sum [expr {$sum + [tcl::mathop::+ {*}$times] / 2.0}]
                incr count
            }
        }
        if {$count == 0} {
            error "clock reaches no register of branch $branch"
        }
        dict set means $branch [expr {$sum / $count}]
    }
    return $means
}

set balance [open [file join $out clock_branches.rpt] w]
puts $balance [format "%-6s %-12s %10s %10s %8s" pass branch "mean (ps)" "late by" padded]
set delay_count 0
set step 20.0
set previous {}
for {set pass 0} {$pass <= $balance_passes} {incr pass} {
    set means [branch_means]
    if {$pass == 0} {
        set latest [tcl::mathfunc::max {*}[dict values $means]]
    }

    # Delay of one buffer, as the last pass added it
    set gains {}
    foreach branch $previous {
        lappend gains [expr {[dict get $means $branch] - [dict get $last_means $branch]}]
    }
    if {[llength $gains] > 0} {
        set step [expr {[tcl::mathop::+ {*}$gains] / [llength $gains]}]
    }

    set previous {}
    dict for {branch mean} $means {
        set short [expr {$latest - $mean}]
        set pad [expr {$short > max($branch_tolerance, $step / 2) && $pass < $balance_passes}]
        puts $balance [format "%-6d %-12s %10.1f %10.1f %8s" $pass $branch $mean $short [expr {$pad ? "yes" : ""}]]
        if {!$pad} {
            continue
        }
        set root $branch_root($branch)
        lassign [pin_xy $root] x y
        insert_buffer -load_pins [list [pin_name $root]] -buffer_cell $delay_cell \
            -location [list [expr {[um $x] - 1.0}] [um $y]] \
            -buffer_name clock_delay_$branch -net_name clock_delay_$branch
        lappend previous $branch
        incr delay_count
    }
    set last_means $means
    if {[llength $previous] == 0} {
        break
    }
}
puts $balance "delay buffers: $delay_count"
close $balance
mark_clock_nets $clock_net
detailed_placement -max_displacement $max_displacement

# --------------------------------------------------------------------------
# Clock buffers onto the grid's via stacks
# --------------------------------------------------------------------------

# A clock buffer draws ten to twenty times a register's current. Where it
# sat between two M5 straps, that current ran along the rails, and the
# first grid's worst VDD pin was such a buffer, 1.5 mV above its
# neighbours. Each buffer of the tree is centred on the nearest pair of
# core M5 straps in its row, and locked there while the rows are
# legalised around it. A buffer whose spot is taken stays where it is.
proc m5_straps {net} {
    set found {}
    foreach swire [[$::block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
                continue
            }
            if {[$box getDY] > 10 * [$box getDX]} {
                lappend found [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
            }
        }
    }
    return $found
}
set ground_straps [m5_straps VSS]
set pair_centres {}
foreach strap [m5_straps VDD] {
    lassign $strap x y0 y1
    foreach other $ground_straps {
        lassign $other gx gy0 gy1
        if {abs($gx - $x) < $dbu / 2 && $gy0 < $y1 && $gy1 > $y0} {
            lappend pair_centres [list [expr {($x + $gx) / 2}] [expr {max($y0, $gy0)}] [expr {min($y1, $gy1)}]]
            break
        }
    }
}
if {[llength $pair_centres] == 0} {
    error "no pair of M5 straps found"
}

# Cells that legalisation can't move, by row
set site_step [expr {round($site_width * $dbu)}]
set core_x0   [[$block getCoreArea] xMin]
set reach     [expr {round(2.7 * $dbu)}]
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
    }
}

proc spot_free {row x0 x1} {
    if {![info exists ::taken($row)]} {
        return 1
    }
    foreach span $::taken($row) {
        lassign $span low high
        if {$x0 < $high && $x1 > $low} {
            return 0
        }
    }
    return 1
}

set moved {}
foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"
            || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    set box    [$inst getBBox]
    set width  [expr {[$box xMax] - [$box xMin]}]
    set row    [$box yMin]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set choices {}
    foreach pair $pair_centres {
        lassign $pair x y0 y1
        if {$y0 <= $row && $y1 >= [$box yMax] && abs($x - $centre) <= $reach} {
            lappend choices [list [expr {abs($x - $centre)}] $x]
        }
    }
    foreach choice [lsort -real -index 0 $choices] {
        set x [expr {[lindex $choice 1] - $width / 2}]
        set x [expr {$core_x0 + round(double($x - $core_x0) / $site_step) * $site_step}]
        if {[spot_free $row $x [expr {$x + $width}]]} {
            $inst setLocation $x $row
            $inst setPlacementStatus LOCKED
            lappend taken($row) [list $x [expr {$x + $width}]]
            lappend moved $inst
            break
        }
    }
}
detailed_placement -max_displacement $max_displacement
foreach inst $moved {
    $inst setPlacementStatus PLACED
}
puts "clock buffers centred on M5 strap pairs: [llength $moved]"

source [file join [file dirname [info script]] scan_order.tcl]

# --------------------------------------------------------------------------
# Timing repair on the built tree
# --------------------------------------------------------------------------

protect_cells
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $max_displacement
connect_supplies

# --------------------------------------------------------------------------
# Checks and reports
# --------------------------------------------------------------------------

check_placement -verbose
check_constraints
estimate_parasitics -placement
foreach corner {slow fast} {
    report_clock_pins $corner [file join $out clock_$corner.rpt]
}
report_worst_slack -max -digits 1 > [file join $out cts_timing.rpt]
report_tns -digits 1 >> [file join $out cts_timing.rpt]
report_worst_slack -min -digits 1 >> [file join $out cts_timing.rpt]
report_tns -min -digits 1 >> [file join $out cts_timing.rpt]
report_design_area >> [file join $out cts_timing.rpt]

save_stage 7_cts
