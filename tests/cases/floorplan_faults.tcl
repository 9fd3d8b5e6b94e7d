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
    if {[string match NAND2* [[$inst getMaster] getName]]} {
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
