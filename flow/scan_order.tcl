# ==========================================================================
# scan_order.tcl : scan chains re-stitched by clock leaf
# ==========================================================================

# Sourced by cts.tcl once the tree is built and legalised. Chain
# neighbours that share a leaf need no hold repair between them, so each
# chain is made of whole leaves, and a chain passes from a later leaf to
# an earlier one wherever the wire allows.

# A rise in arrival from one chain neighbour to the next costs nothing up
# to the tolerance (ps). Each ps past it weighs as much as the given
# length of scan wire (um). Moves reach a window of leaves.
set scan_order_corner   fast
set scan_rise_tolerance 2.0
set scan_rise_weight    2.0
set scan_order_window   8

# --------------------------------------------------------------------------
# Scan flops by leaf
# --------------------------------------------------------------------------

proc inst_xy {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc port_xy {name} {
    set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

estimate_parasitics -placement

set scan_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
        lappend scan_flops $inst
    }
}
set flop_count [llength $scan_flops]
if {$flop_count < $scan_chains} {
    error "only $flop_count scan flops for $scan_chains chains"
}

# Arrival of each flop at the chosen corner, midway between early and late
array unset leaf_flops
set arrival_sum 0.0
foreach flop $scan_flops {
    set clock_iterm [$flop findITerm CLK]
    set net [$clock_iterm getNet]
    if {$net eq "NULL"} {
        error "scan flop [$flop getName] has no clock"
    }
    set times [clock_arrival [get_pins [pin_name $clock_iterm]] $scan_order_corner]
    if {$times eq ""} {
        error "the clock does not reach [pin_name $clock_iterm]"
    }
    set flop_arrival($flop) [expr {[tcl::mathop::+ {*}$times] / 2.0}]
    set flop_xy($flop) [inst_xy $flop]
    set flop_leaf($flop) [$net getName]
    lappend leaf_flops([$net getName]) $flop
    set arrival_sum [expr {$arrival_sum + $flop_arrival($flop)}]
}
# The scan inputs are budgeted against the mean arrival
set mean_arrival [expr {$arrival_sum / $flop_count}]

set leaves [array names leaf_flops]
foreach leaf $leaves {
    set sum_x 0.0
    set sum_y 0.0
    set sum_t 0.0
    foreach flop $leaf_flops($leaf) {
        lassign $flop_xy($flop) x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        set sum_t [expr {$sum_t + $flop_arrival($flop)}]
    }
    set count [llength $leaf_flops($leaf)]
    set leaf_xy($leaf) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    set leaf_arrival($leaf) [expr {$sum_t / $count}]
}
puts "scan order: $flop_count flops on [llength $leaves] leaves, mean arrival at $scan_order_corner [format %.1f $mean_arrival] ps"

# --------------------------------------------------------------------------
# Present chains
# --------------------------------------------------------------------------

# Loads of a net behind buffers and inverters, and the nets on the way
proc reached_loads {net} {
    set found {}
    set seen {}
    set todo [list $net]
    while {[llength $todo] > 0} {
        set todo [lassign $todo net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend todo [$output getNet]
                    }
                }
            } else {
                lappend found $iterm
            }
        }
    }
    return [list $found [dict keys $seen]]
}

proc scan_loads {net} {
    lassign [reached_loads $net] loads nets
    set found {}
    foreach iterm $loads {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $iterm
        }
    }
    return [list $found $nets]
}

proc single_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] != 1} {
        error "[$inst getName] on a scan path has [llength $inputs] inputs"
    }
    return [lindex $inputs 0]
}

# Each chain keeps the net that feeds its first scan input and the buffer
# input that takes its last output to the port
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set in_port scan_in\[$chain\]
    set out_port scan_out\[$chain\]
    set out_net [[$block findBTerm $out_port] getNet]
    if {$out_net eq "NULL"} {
        error "$out_port is not connected"
    }

    set net [[$block findBTerm $in_port] getNet]
    lassign [scan_loads $net] inputs nets
    if {[llength $inputs] != 1} {
        error "$in_port reaches [llength $inputs] scan inputs"
    }
    set head_net($chain) [[lindex $inputs 0] getNet]

    set order {}
    while {$out_net ni $nets} {
        if {[llength $inputs] != 1 || [llength $order] > $flop_count} {
            error "chain $chain breaks after [llength $order] flops"
        }
        set flop [[lindex $inputs 0] getInst]
        lappend order $flop
        lassign [scan_loads [[$flop findITerm QN] getNet]] inputs nets
    }
    set old_order($chain) $order

    set net $out_net
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [[$driver getMaster] isSequential]} {
            error "$out_port has no buffer of its own"
        }
        set input [single_input $driver]
        set source ""
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set source [$iterm getInst]
            }
        }
        if {$source ne "" && [[$source getMaster] isSequential]} {
            set tail_input($chain) $input
            break
        }
        set net [$input getNet]
    }
}

# --------------------------------------------------------------------------
# Leaves into chains
# --------------------------------------------------------------------------

# Leaves are dealt west to east into chains of the present lengths. A leaf
# that overflows a chain is split there, its west part staying behind.
set keyed {}
foreach leaf $leaves {
    lappend keyed [list {*}$leaf_xy($leaf) $leaf]
}
set sorted_leaves {}
foreach item [lsort -real -index 0 [lsort -real -index 1 $keyed]] {
    lappend sorted_leaves [lindex $item 2]
}

set node_count 0
set chain 0
set room [llength $old_order(0)]
for {set c 0} {$c < $scan_chains} {incr c} {
    set chain_nodes($c) {}
}
foreach leaf $sorted_leaves {
    set left {}
    foreach flop $leaf_flops($leaf) {
        lappend left [list [lindex $flop_xy($flop) 0] $flop]
    }
    set left [lmap item [lsort -real -index 0 $left] {lindex $item 1}]
    while {[llength $left] > 0} {
        if {$room == 0} {
            incr chain
            set room [llength $old_order($chain)]
        }
        set take [expr {min($room, [llength $left])}]
        set node $node_count
        incr node_count
        set node_flops($node) [lrange $left 0 $take-1]
        set left [lrange $left $take end]
        incr room -$take
        set sum_x 0.0
        set sum_y 0.0
        set sum_t 0.0
        foreach flop $node_flops($node) {
            lassign $flop_xy($flop) x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            set sum_t [expr {$sum_t + $flop_arrival($flop)}]
        }
        set node_xy($node) [list [expr {$sum_x / $take}] [expr {$sum_y / $take}]]
        set node_arrival($node) [expr {$sum_t / $take}]
        lappend chain_nodes($chain) $node
    }
}

# --------------------------------------------------------------------------
# Leaf order in each chain
# --------------------------------------------------------------------------

# A link costs its length (um), plus the wire that its rise in arrival past
# the tolerance is worth. The scan input stands at the mean arrival and
# the scan output at none.
proc link_cost {from to} {
    lassign $::node_xy($from) x0 y0
    lassign $::node_xy($to) x1 y1
    set cost [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$::node_arrival($to) ne "" && $::node_arrival($from) ne ""} {
        set rise [expr {$::node_arrival($to) - $::node_arrival($from) - $::scan_rise_tolerance}]
        if {$rise > 0} {
            set cost [expr {$cost + $::scan_rise_weight * $rise}]
        }
    }
    return $cost
}

proc path_cost {path} {
    set cost 0.0
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
        set cost [expr {$cost + [link_cost $from $to]}]
    }
    return $cost
}

# Single leaves moved and short runs reversed within the window, each gain
# taken at once, until a pass gains nothing. The ends stay in place.
proc improve_path {path} {
    set window $::scan_order_window
    set last [expr {[llength $path] - 2}]
    for {set pass 0} {$pass < 50} {incr pass} {
        set gains 0
        for {set i 1} {$i <= $last} {incr i} {
            set node [lindex $path $i]
            set before [lindex $path $i-1]
            set after [lindex $path $i+1]
            set freed [expr {[link_cost $before $node] + [link_cost $node $after] - [link_cost $before $after]}]
            set rest [lreplace $path $i $i]
            set moved 0
            for {set j [expr {max(0, $i - $window)}]} {$j <= min($last - 1, $i + $window - 1)} {incr j} {
                if {$j == $i - 1} {
                    continue
                }
                set left [lindex $rest $j]
                set right [lindex $rest $j+1]
                set added [expr {[link_cost $left $node] + [link_cost $node $right] - [link_cost $left $right]}]
                if {$added < $freed - 0.01} {
                    set path [linsert $rest $j+1 $node]
                    set moved 1
                    incr gains
                    break
                }
            }
            if {$moved} {
                continue
            }
            for {set k [expr {$i + 1}]} {$k <= min($last, $i + $window)} {incr k} {
                set run [lrange $path $i-1 $k+1]
                set turned [list [lindex $run 0] {*}[lreverse [lrange $run 1 end-1]] [lindex $run end]]
                if {[path_cost $turned] < [path_cost $run] - 0.01} {
                    set path [lreplace $path $i $k {*}[lrange $turned 1 end-1]]
                    incr gains
                    break
                }
            }
        }
        if {$gains == 0} {
            break
        }
    }
    return $path
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nearest flop first from the entry, then runs reversed while that shortens
# the way from the entry to the exit
proc leaf_run {flops entry exit} {
    set order {}
    set here $entry
    while {[llength $flops] > 0} {
        set best 0
        set best_distance ""
        set index 0
        foreach flop $flops {
            set gap [distance $here $::flop_xy($flop)]
            if {$best_distance eq "" || $gap < $best_distance} {
                set best $index
                set best_distance $gap
            }
            incr index
        }
        set flop [lindex $flops $best]
        lappend order $flop
        set flops [lreplace $flops $best $best]
        set here $::flop_xy($flop)
    }
    set count [llength $order]
    set points [list $entry {*}[lmap flop $order {set ::flop_xy($flop)}] $exit]
    for {set pass 0} {$pass < 20} {incr pass} {
        set gained 0
        for {set i 1} {$i < $count} {incr i} {
            for {set k [expr {$i + 1}]} {$k <= $count} {incr k} {
                set now [expr {[distance [lindex $points $i-1] [lindex $points $i]] + [distance [lindex $points $k] [lindex $points $k+1]]}]
                set then [expr {[distance [lindex $points $i-1] [lindex $points $k]] + [distance [lindex $points $i] [lindex $points $k+1]]}]
                if {$then < $now - 0.001} {
                    set points [lreplace $points $i $k {*}[lreverse [lrange $points $i $k]]]
                    set order [lreplace $order $i-1 $k-1 {*}[lreverse [lrange $order $i-1 $k-1]]]
                    set gained 1
                }
            }
        }
        if {!$gained} {
            break
        }
    }
    return $order
}

# Up the west half of the chain's leaves and down the east half, as the
# stitch stage runs, then improved
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set by_x {}
    foreach node $chain_nodes($chain) {
        lappend by_x [list [lindex $node_xy($node) 0] $node]
    }
    set half [expr {[llength $old_order($chain)] / 2}]
    set count 0
    set west {}
    set east {}
    foreach item [lsort -real -index 0 $by_x] {
        set node [lindex $item 1]
        if {$count < $half} {
            lappend west [list [lindex $node_xy($node) 1] $node]
        } else {
            lappend east [list [lindex $node_xy($node) 1] $node]
        }
        incr count [llength $node_flops($node)]
    }
    set start in$chain
    set end out$chain
    set node_xy($start) [port_xy scan_in\[$chain\]]
    set node_xy($end) [port_xy scan_out\[$chain\]]
    set node_arrival($start) $mean_arrival
    set node_arrival($end) ""
    set path [list $start]
    foreach item [lsort -real -index 0 $west] {
        lappend path [lindex $item 1]
    }
    foreach item [lsort -real -decreasing -index 0 $east] {
        lappend path [lindex $item 1]
    }
    lappend path $end
    set path [improve_path $path]

    # Flops of a leaf run from the last flop before it towards the leaf
    # after it
    set order {}
    set here $node_xy($start)
    for {set i 1} {$i < [llength $path] - 1} {incr i} {
        set run [leaf_run $node_flops([lindex $path $i]) $here $node_xy([lindex $path $i+1])]
        lappend order {*}$run
        set here $flop_xy([lindex $run end])
    }
    set new_order($chain) $order
}

# --------------------------------------------------------------------------
# Stitch
# --------------------------------------------------------------------------

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$inst getName]_qn]
        $iterm connect $net
    }
    return $net
}

proc move_input {iterm net} {
    set old [$iterm getNet]
    if {$old eq $net} {
        return
    }
    if {$old ne "NULL"} {
        lappend ::left_nets [$old getName]
        $iterm disconnect
    }
    $iterm connect $net
}

# Buffers that fed only a scan input are left with no load, and go with
# every driver behind them that has no other load. A register is never
# taken away.
proc drop_dead_driver {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        if {[[$inst getMaster] isSequential]} {
            error "scan order left register [$inst getName] with no load"
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        incr ::dropped_cells
        foreach input $inputs {
            drop_dead_driver $input
        }
    }
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

set left_nets {}
set dropped_cells 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set previous $head_net($chain)
    foreach flop $new_order($chain) {
        move_input [$flop findITerm SI] $previous
        set previous [output_net $flop]
    }
    move_input $tail_input($chain) $previous

    # The port buffer follows its chain's last flop
    set buffer [$tail_input($chain) getInst]
    $buffer setLocation {*}[[lindex $new_order($chain) end] getLocation]
    $buffer setPlacementStatus PLACED
}
foreach name [lsort -unique $left_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        drop_dead_driver $net
    }
}
puts "scan order: [llength [lsort -unique $left_nets]] nets left by scan inputs, $dropped_cells dead drivers dropped"
detailed_placement -max_displacement $max_displacement

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

# Links between flops, with the leaf change and the rise in arrival
proc chain_figures {order in_port out_port} {
    set wire 0.0
    set changes 0
    set falls 0
    set rises {}
    set previous_xy [port_xy $in_port]
    set previous ""
    foreach flop $order {
        lassign $previous_xy x0 y0
        lassign $::flop_xy($flop) x1 y1
        set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$previous ne "" && $::flop_leaf($previous) ne $::flop_leaf($flop)} {
            incr changes
            set rise [expr {$::flop_arrival($flop) - $::flop_arrival($previous)}]
            if {$rise > 0} {
                lappend rises $rise
            } else {
                incr falls
            }
        }
        set previous $flop
        set previous_xy $::flop_xy($flop)
    }
    lassign $previous_xy x0 y0
    lassign [port_xy $out_port] x1 y1
    set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
    return [list $wire $changes $falls $rises]
}

# Rise bins (ps), each up to the next bound
set rise_bounds {0 2 5 10 20}
proc rise_bins {rises} {
    set counts [lrepeat [llength $::rise_bounds] 0]
    foreach rise $rises {
        set bin 0
        foreach bound $::rise_bounds {
            if {$rise > $bound} {
                set index $bin
            }
            incr bin
        }
        lset counts $index [expr {[lindex $counts $index] + 1}]
    }
    return $counts
}

set report [open [file join $out scan_chains.rpt] w]
puts $report [format "%-6s %-12s %-12s %7s  %s" chain input output flops "first and last flop"]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order $new_order($chain)
    puts $report [format "%-6d %-12s %-12s %7d  %s ... %s" $chain scan_in\[$chain\] scan_out\[$chain\] \
        [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
}

puts $report ""
puts $report "Leaf changes along each chain, stitch-stage order against this one. Arrivals"
puts $report "are taken at the $scan_order_corner corner, midway between early and late edges."
puts $report ""
puts $report [format "%-6s %6s %9s %9s %9s %9s %9s %9s %9s" chain leaves "changes" "" "rises" "" "worst" "wire um" ""]
puts $report [format "%-6s %6s %9s %9s %9s %9s %9s %9s %9s" "" "" stitched ordered stitched ordered "rise ps" stitched ordered]
set totals [dict create old_wire 0.0 new_wire 0.0 old_changes 0 new_changes 0 new_falls 0]
set all_old_rises {}
set all_new_rises {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set in_port scan_in\[$chain\]
    set out_port scan_out\[$chain\]
    lassign [chain_figures $old_order($chain) $in_port $out_port] old_wire old_changes old_falls old_rises
    lassign [chain_figures $new_order($chain) $in_port $out_port] new_wire new_changes new_falls new_rises
    set chain_leaves [llength [lsort -unique [lmap flop $new_order($chain) {set flop_leaf($flop)}]]]
    set worst [expr {[llength $new_rises] ? [tcl::mathfunc::max {*}$new_rises] : 0.0}]
    puts $report [format "%-6d %6d %9d %9d %9d %9d %9.1f %9.0f %9.0f" $chain $chain_leaves \
        $old_changes $new_changes [llength $old_rises] [llength $new_rises] $worst $old_wire $new_wire]
    dict set totals old_wire [expr {[dict get $totals old_wire] + $old_wire}]
    dict set totals new_wire [expr {[dict get $totals new_wire] + $new_wire}]
    dict incr totals old_changes $old_changes
    dict incr totals new_changes $new_changes
    dict incr totals new_falls $new_falls
    lappend all_old_rises {*}$old_rises
    lappend all_new_rises {*}$new_rises
    lappend lengths [llength $new_order($chain)]
}
set worst [expr {[llength $all_new_rises] ? [tcl::mathfunc::max {*}$all_new_rises] : 0.0}]
puts $report [format "%-6s %6s %9d %9d %9d %9d %9.1f %9.0f %9.0f" all "" \
    [dict get $totals old_changes] [dict get $totals new_changes] [llength $all_old_rises] \
    [llength $all_new_rises] $worst [dict get $totals old_wire] [dict get $totals new_wire]]

puts $report ""
puts $report "Leaf changes that rise in arrival, by rise."
puts $report ""
puts $report [format "%-12s %9s %9s" "rise (ps)" stitched ordered]
set labels {}
foreach low [lrange $rise_bounds 0 end-1] high [lrange $rise_bounds 1 end] {
    lappend labels "$low to $high"
}
lappend labels "over [lindex $rise_bounds end]"
foreach label $labels old [rise_bins $all_old_rises] new [rise_bins $all_new_rises] {
    puts $report [format "%-12s %9d %9d" $label $old $new]
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts $report ""
puts $report [format "%-40s %d to %d" "chain lengths (flops)" $shortest $longest]
puts $report [format "%-40s %d" "leaf changes, later to earlier or equal" [dict get $totals new_falls]]
puts $report [format "%-40s %d" "leaf changes, earlier to later" [llength $all_new_rises]]
puts $report [format "%-40s %.1f ps" "mean arrival, scan input reference" $mean_arrival]
close $report

if {$longest - $shortest > 1} {
    error "scan order left chains of $shortest to $longest flops"
}
if {[tcl::mathop::+ {*}$lengths] != $flop_count} {
    error "scan order chained [tcl::mathop::+ {*}$lengths] of $flop_count scan flops"
}
puts "scan order: [dict get $totals new_changes] leaf changes (stitched [dict get $totals old_changes]),\
    [llength $all_new_rises] rising, scan wire [format %.0f [dict get $totals new_wire]] um\
    (stitched [format %.0f [dict get $totals old_wire]] um)"
