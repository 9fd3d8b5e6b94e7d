# ==========================================================================
# floorplan_faults.tcl : faults the floorplan check must catch
# ==========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A payload macro turned with its pins to the east edge
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        set macro $inst
        break
    }
}

# An issue-port pin on the west edge
place_pin -pin_name iss_b2_valid -layer M4 -location {0.096 40.012} -pin_size {0.192 0.024}

# A cell moved into the macro's halo
set box [$macro getBBox]
foreach inst [$block getInsts] {
    if {[string match NAND2* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        $inst setLocation [expr {[$box xMin] - int(1.0 * $dbu)}] [$box yMin]
        break
    }
}

# A chain cut open and a scan enable left on its own net
set net [[$block findBTerm scan_in\[3\]] getNet]
foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        set flop [$iterm getInst]
        $iterm disconnect
        set se [$flop findITerm SE]
        $se disconnect
        $se connect [odb::dbNet_create $block stray_enable]
        break
    }
}

# Spares: a NAND output driving a functional net and a NOR input moved
# onto it, a flop clocked behind a clock gate, a cell moved, one resized,
# one in RVT and one removed
foreach inst [$block getInsts] {
    if {[string match AO32* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set functional [[$inst findITerm Y] getNet]
        break
    }
}
[[$block findInst spare_c1r2_nand0] findITerm Y] connect $functional
set input [[$block findInst spare_c2r5_nor1] findITerm A]
$input disconnect
$input connect $functional

foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        break
    }
}
set clock [[$block findInst spare_c2r3_sdfh1] findITerm CLK]
$clock disconnect
$clock connect $gated

set moved [$block findInst spare_c3r1_xor]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + int(round(0.54 * $dbu))}] $y
$moved setPlacementStatus FIRM
[$block findInst spare_c4r6_buf] swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
[$block findInst spare_c0r7_inv1] swapMaster [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
odb::dbInst_destroy [$block findInst spare_c3r4_oa21]

# Metal ID bit 12 moved from its low cell to its high cell, against the
# revision in the RTL
set low  [[$block findInst u_dispatch.u_metal_id.u_rev12_lo] findITerm L]
set high [[$block findInst u_dispatch.u_metal_id.u_rev12_hi] findITerm H]
set bit_net [$low getNet]
$low disconnect
$high disconnect
$high connect $bit_net

# VDD's M9 straps moved 0.9 um east of the bumps, as on a core 1.8 um
# narrower with its straps set from the core origin: the east VDD bump
# loses one
set shift [expr {int(round(0.9 * $dbu))}]
set moved {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
            lappend moved $swire $box
        }
    }
}
foreach {swire box} $moved {
    odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $shift}] [$box yMin] \
        [expr {[$box xMax] + $shift}] [$box yMax] [$box getWireShapeType]
    odb::dbSBox_destroy $box
}
