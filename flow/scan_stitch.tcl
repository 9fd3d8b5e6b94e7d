# ==========================================================================
# scan_stitch.tcl : scan chains stitched by placement
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_stage slow $::env(STAGE_IN)
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Chains by stripe
# --------------------------------------------------------------------------

# Each chain takes one vertical stripe of the scan flops, up its west half
# and down its east half, so that it starts and ends near its two ports on
# the south edge. Stripes differ by one flop at most.
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flops [lsort -integer -index 1 $flops]
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
    error "only $flop_count scan flops for $scan_chains chains"
}

set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$flop_count / $scan_chains + ($chain < $flop_count % $scan_chains ? 1 : 0)}]
    set stripe [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    set half [expr {$length / 2}]
    set up   [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
    set order($chain) {}
    foreach flop [concat $up $down] {
        lappend order($chain) [lindex $flop 0]
    }
}

# --------------------------------------------------------------------------
# Stitch
# --------------------------------------------------------------------------

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port $name is not in the netlist"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [string map {[ _ ] _} $name]_net]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$inst getName]_qn]
        $iterm connect $net
    }
    return $net
}

# The scan outputs are tied low until they are stitched, through a port
# buffer and a shared tie cell. Drop each driver that is left with no load,
# back along its inputs, so that no dead driver keeps the port's net name.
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
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            drop_dead_driver $input
        }
    }
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

proc release_output {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return
    }
    $bterm disconnect
    drop_dead_driver $net
}

set scan_enable   [port_net scan_en]
set buffer_master [[ord::get_db] findMaster $port_buffer_cell]
set report [open [file join $::env(PNR_DIR) scan_chains.rpt] w]
puts $report [format "%-6s %-12s %-12s %7s  %s" chain input output flops "first and last flop"]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set previous [port_net scan_in\[$chain\]]
    foreach flop $order($chain) {
        set si [$flop findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set se [$flop findITerm SE]
        if {[$se getNet] ne $scan_enable} {
            if {[$se getNet] ne "NULL"} {
                $se disconnect
            }
            $se connect $scan_enable
        }
        set previous [output_net $flop]
    }
    # The last flop may also drive an issue port, so each scan output gets
    # a buffer of its own, beside that flop, and shares no net with it
    release_output scan_out\[$chain\]
    set out_net [odb::dbNet_create $block scan_out_net_$chain]
    set buffer [odb::dbInst_create $block $buffer_master port_buffer_scan_out_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    [$block findBTerm scan_out\[$chain\]] connect $out_net
    $buffer setLocation {*}[[lindex $order($chain) end] getLocation]
    $buffer setPlacementStatus PLACED
    puts $report [format "%-6d %-12s %-12s %7d  %s ... %s" $chain scan_in\[$chain\] scan_out\[$chain\] \
        [llength $order($chain)] [[lindex $order($chain) 0] getName] [[lindex $order($chain) end] getName]]
}
close $report
connect_supplies

check_constraints
save_stage 5_scan_stitch
