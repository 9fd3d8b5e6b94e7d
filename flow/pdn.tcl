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

set die     [$block getDieArea]
set core    [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set bumps [bump_sites [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
               [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
lassign [lrange [lindex $bumps 0] 2 3] reference_x reference_y

# M8 and M9 from the southwest bump
# Set from a bump, not the core origin, so every pad keeps its straps on any die.
# pdngen centres the first strap of each pair, VSS, on its offset, and
# VDD follows at one width and spacing.
foreach {layer direction width spacing pitch offset} $bump_straps {
    set from [expr {$direction eq "vertical" ? $reference_x - $core_x0 : $reference_y - $core_y0}]
    set start [expr {fmod($from + $offset - $width - $spacing, $pitch)}]
    if {$start < 0} {
        set start [expr {$start + $pitch}]
    }
    set start [expr {round($start * $dbu) / double($dbu)}]
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
        -pitch $pitch -offset $start
}

# M7 in three sets on one track pattern: dense, sparse, dense
lassign $m7_strap m7_width m7_spacing sparse_pitch dense_pitch m7_offset
set west_end   $core_x0
set east_start $core_x1
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq $cq_master} {
        set west_end [expr {max($west_end, [$box xMax] / double($dbu) + $dense_west_reach)}]
    } elseif {$master eq $payload_master} {
        set east_start [expr {min($east_start, [$box xMin] / double($dbu) - $dense_east_reach)}]
    }
}
set ratio [expr {int(round($sparse_pitch / $dense_pitch))}]
set pair  [expr {2 * $m7_width + $m7_spacing}]
proc m7_slot {x} {
    upvar core_x0 core_x0 m7_offset m7_offset dense_pitch dense_pitch
    return [expr {($x - $core_x0 - $m7_offset) / $dense_pitch}]
}
set west_count  [expr {int(floor([m7_slot [expr {$west_end - $pair}]])) + 1}]
set east_first  [expr {int(ceil([m7_slot $east_start]))}]
set east_count  [expr {int(floor([m7_slot [expr {$core_x1 - $pair}]])) - $east_first + 1}]
set middle_first [expr {$ratio * int(ceil(double($west_count) / $ratio))}]
set middle_count [expr {($east_first - 1 - $middle_first) / $ratio + 1}]
foreach {first count pitch} [list 0 $west_count $dense_pitch \
                                  $middle_first $middle_count $sparse_pitch \
                                  $east_first $east_count $dense_pitch] {
    add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $pitch \
        -offset [expr {$m7_offset + $first * $dense_pitch}] -number_of_straps $count
}
puts [format "M7 straps: %d dense west of %.1f um, %d sparse, %d dense east of %.1f um" \
          $west_count $west_end $middle_count $east_count $east_start]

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

# Top straps by net and layer, as centre, low end and high end (um)
foreach net {VDD VSS} {
    foreach {layer direction width spacing pitch offset} $bump_straps {
        set straps($net,$layer) {}
        set vertical($layer) [expr {$direction eq "vertical"}]
    }
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {![info exists straps($net,$layer)]} {
                continue
            }
            if {$vertical($layer)} {
                set strap [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [$box yMin] [$box yMax]]
            } else {
                set strap [list [expr {([$box yMin] + [$box yMax]) / 2.0}] [$box xMin] [$box xMax]]
            }
            lappend straps($net,$layer) [lmap value $strap {expr {$value / double($dbu)}}]
        }
    }
}

# Every M8 and M9 strap where the settings put it from the southwest bump
foreach {layer direction width spacing pitch offset} $bump_straps {
    set reference [expr {$direction eq "vertical" ? $reference_x : $reference_y}]
    foreach net {VDD VSS} shift [list 0.0 [expr {-$width - $spacing}]] {
        if {[llength $straps($net,$layer)] == 0} {
            error "no $layer strap of $net was built"
        }
        foreach strap $straps($net,$layer) {
            set phase [expr {fmod([lindex $strap 0] - $reference - $offset - $shift, $pitch)}]
            if {min(abs($phase), $pitch - abs($phase)) > 0.0005} {
                error [format "%s strap of %s at %.3f um is off its place from the bump at %.3f" \
                           $layer $net [lindex $strap 0] $reference]
            }
        }
    }
}

# --------------------------------------------------------------------------
# Bump feed points
# --------------------------------------------------------------------------

# Each bump feeds the M9 straps of its net under its pad, at a few points
# along each strap.
foreach net {VDD VSS} {
    set points($net) {}
}
foreach site $bumps {
    lassign $site name net x y
    set fed 0
    foreach strap $straps($net,M9) {
        lassign $strap strap_x y0 y1
        if {abs($strap_x - $x) > $bump_pad / 2} {
            continue
        }
        for {set point 0} {$point < $bump_points} {incr point} {
            set point_y [expr {$y + ($point - ($bump_points - 1) / 2.0) * $bump_pad / $bump_points}]
            if {$point_y >= $y0 && $point_y <= $y1} {
                lappend points($net) [format {["M9", %.3f, %.3f]} $strap_x $point_y]
                incr fed
            }
        }
    }
    if {$fed == 0} {
        error "bump $name ($net) at ($x, $y) lies over no M9 strap of its net"
    }
}

set sources [open [file join $::env(PNR_DIR) $design.sources.toml] w]
puts $sources "# Supply feed points of $design under its bumps (layer, x, y in um)"
foreach site $bumps {
    lassign $site name net x y
    puts $sources [format "# bump %s at %.3f %.3f" $net $x $y]
}
foreach net {VDD VSS} {
    puts $sources "sources.$net = \[[join $points($net) {, }]\]"
}
close $sources

save_stage 2_pdn
