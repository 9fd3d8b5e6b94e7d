# ==========================================================================
# pdn.tcl : power grid and bump feed points of viq
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_stage slow $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer direction width spacing pitch offset} $grid_straps {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
        -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $cut_pitch(M6) $cut_pitch(M6)]
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch [list $cut_pitch(M7) $cut_pitch(M7)]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $cut_pitch(M8) $cut_pitch(M8)]

# --------------------------------------------------------------------------
# Macro grid
# --------------------------------------------------------------------------

# Denser M5 straps over each macro, so that every macro is crossed by
# several of each net, joined to its M4 supply pins and to the M6 mesh
lassign $macro_strap layer width spacing pitch offset
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
    -halo [lrepeat 4 $macro_grid_halo]
add_pdn_stripe -grid macros -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

foreach {layer resistance} $top_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -dont_require_terminals \
        -error_file [file join $::env(PNR_DIR) grid_$net.rpt]
}

# --------------------------------------------------------------------------
# Bump feed points
# --------------------------------------------------------------------------

# Each bump feeds the M9 straps of its net under its pad, at a few points
# along each strap.
set die [$block getDieArea]
set center_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set center_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

foreach net {VDD VSS} {
    set straps($net) {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            lappend straps($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set points($net) {}
}

set bump_list {}
for {set column 0} {$column < $bump_columns} {incr column} {
    for {set row 0} {$row < $bump_rows} {incr row} {
        set x [expr {$center_x + ($column - ($bump_columns - 1) / 2.0) * $bump_pitch}]
        set y [expr {$center_y + ($row - ($bump_rows - 1) / 2.0) * $bump_pitch}]
        set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
        lappend bump_list $net $x $y
        set fed 0
        foreach strap $straps($net) {
            lassign $strap x0 y0 x1 y1
            set strap_x [expr {($x0 + $x1) / 2.0 / $dbu}]
            if {abs($strap_x - $x) > $bump_pad / 2} {
                continue
            }
            for {set point 0} {$point < $bump_points} {incr point} {
                set point_y [expr {$y + ($point - ($bump_points - 1) / 2.0) * $bump_pad / $bump_points}]
                if {$point_y * $dbu >= $y0 && $point_y * $dbu <= $y1} {
                    lappend points($net) [format {["M9", %.3f, %.3f]} $strap_x $point_y]
                    incr fed
                }
            }
        }
        if {$fed == 0} {
            error "bump $net at ($x, $y) lies over no M9 strap of its net"
        }
    }
}

set sources [open [file join $::env(PNR_DIR) $design.sources.toml] w]
puts $sources "# Supply feed points of $design under its bumps (layer, x, y in um)"
foreach {net x y} $bump_list {
    puts $sources [format "# bump %s at %.3f %.3f" $net $x $y]
}
foreach net {VDD VSS} {
    puts $sources "sources.$net = \[[join $points($net) {, }]\]"
}
close $sources

save_stage 2_pdn
