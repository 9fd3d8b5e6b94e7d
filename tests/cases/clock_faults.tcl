# ==========================================================================
# clock_faults.tcl : clock tree with one weak tap buffer
# ==========================================================================

# The last tap buffer by name is swapped for the kit's slowest buffer,
# which delays its branch of the tree far past the skew limit.
set block [ord::get_db_block]
set taps [lsort [lmap inst [$block getInsts] {
    expr {[string match clock_tap_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {[llength $taps] == 0} {
    error "no tap buffer clock_tap_* in the layout"
}
set tap [$block findInst [lindex $taps end]]
set weak [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
puts "clock fault: [$tap getName] [[$tap getMaster] getName] swapped for [$weak getName]"
$tap swapMaster $weak

# The routed wire no longer meets the new cell's pins, and extraction
# refuses an open net. The wires are removed, so that a routed layout is
# timed from its placement like an unrouted one.
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
