# ==========================================================================
# spares.tcl : spare groups and metal ID row, fixed
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_stage slow $::env(STAGE_IN)
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# --------------------------------------------------------------------------
# Free row segments
# --------------------------------------------------------------------------

# Rows are cut around the macros and their halos, so a place inside a row
# that misses every placed cell (taps, end caps, macros and the cells
# placed here) is legal.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set blocked {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        set box [$inst getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc row_obstacles {y0 y1} {
    set found {}
    foreach box $::blocked {
        lassign $box bx0 by0 bx1 by1
        if {$by0 < $y1 && $y0 < $by1} {
            lappend found [list $bx0 $bx1]
        }
    }
    return [lsort -integer -index 0 $found]
}

# Nearest legal place for a run of cells WIDTH wide (dbu), by the
# Manhattan distance from its centre to the point (x, y) in dbu
proc nearest_place {width x y} {
    set best {}
    set best_distance {}
    set by_distance {}
    foreach entry $::rows {
        lassign $entry row rx0 ry0 rx1 ry1
        lappend by_distance [list [expr {abs(($ry0 + $ry1) / 2 - $y)}] $entry]
    }
    foreach candidate [lsort -integer -index 0 $by_distance] {
        lassign $candidate dy entry
        if {$best_distance ne "" && $dy >= $best_distance} {
            break
        }
        lassign $entry row rx0 ry0 rx1 ry1
        set site [[$row getSite] getWidth]
        set free_x0 $rx0
        foreach span [concat [row_obstacles $ry0 $ry1] [list [list $rx1 $rx1]]] {
            lassign $span ox0 ox1
            set free_x1 [expr {min($ox0, $rx1)}]
            if {$free_x1 - $free_x0 >= $width} {
                # left edge on the site grid, as close to centred as fits
                set want [expr {$x - $width / 2}]
                set left [expr {max($free_x0, min($want, $free_x1 - $width))}]
                set left [expr {$rx0 + (($left - $rx0 + $site - 1) / $site) * $site}]
                if {$left + $width > $free_x1} {
                    set left [expr {$left - $site}]
                }
                if {$left >= $free_x0} {
                    set distance [expr {abs($left + $width / 2 - $x) + $dy}]
                    if {$best_distance eq "" || $distance < $best_distance} {
                        set best [list $row $left $ry0]
                        set best_distance $distance
                    }
                }
            }
            set free_x0 [expr {max($free_x0, $ox1)}]
        }
    }
    if {$best eq ""} {
        error "no row has [um $width] um free near ([um $x], [um $y])"
    }
    return $best
}

# Cells in a row from LEFT, fixed, in the row's orientation
proc place_run {insts row left bottom} {
    set x $left
    foreach inst $insts {
        $inst setOrient [$row getOrient]
        $inst setLocation $x $bottom
        $inst setPlacementStatus FIRM
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    lappend ::blocked [list $left $bottom $x [expr {$bottom + [[[lindex $insts 0] getMaster] getHeight]}]]
}

proc run_width {insts} {
    set width 0
    foreach inst $insts {
        incr width [[$inst getMaster] getWidth]
    }
    return $width
}

# --------------------------------------------------------------------------
# Metal ID row
# --------------------------------------------------------------------------

set id_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $metal_id_pattern $name]} {
        if {![regexp {u_rev([0-9]+)_(hi|lo)$} $name -> bit level]} {
            error "metal ID cell $name carries no bit and level"
        }
        lappend id_cells [list $bit [expr {$level eq "hi" ? 0 : 1}] $inst]
    }
}
if {[llength $id_cells] != 16} {
    error "[llength $id_cells] metal ID cells found, expected 16"
}
set id_row {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $id_cells]] {
    lappend id_row [lindex $entry 2]
}
lassign $metal_id_point id_x id_y
lassign [nearest_place [run_width $id_row] [dbu $id_x] [dbu $id_y]] row left bottom
place_run $id_row $row $left $bottom
puts [format "metal ID row at (%.3f, %.3f) um" [um $left] [um $bottom]]

# --------------------------------------------------------------------------
# Group grid
# --------------------------------------------------------------------------

set core [$block getCoreArea]
set payload_x0 {}
set payload_x1 {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $payload_master} {
        set box [$inst getBBox]
        lappend payload_x0 [$box xMin]
        lappend payload_x1 [$box xMax]
    }
}
set halo_west [expr {[tcl::mathfunc::min {*}$payload_x0] - [dbu $halo_x]}]
set halo_east [expr {[tcl::mathfunc::max {*}$payload_x1] + [dbu $halo_x]}]

set column_x {}
set west_pitch [expr {double($halo_west - [$core xMin]) / $spare_west_columns}]
for {set column 0} {$column < $spare_west_columns} {incr column} {
    lappend column_x [expr {round([$core xMin] + ($column + 0.5) * $west_pitch)}]
}
lappend column_x [expr {($halo_east + [$core xMax]) / 2}]

set row_pitch [expr {double([$core yMax] - [$core yMin]) / $spare_rows}]
set row_y {}
for {set index 0} {$index < $spare_rows} {incr index} {
    lappend row_y [expr {round([$core yMin] + ($index + 0.5) * $row_pitch)}]
}

# --------------------------------------------------------------------------
# Groups
# --------------------------------------------------------------------------

set clock_net [[$block findBTerm $clock_pin] getNet]
set report [open [file join $::env(PNR_DIR) spares.rpt] w]
puts $report [format "%-8s %9s %9s %9s %9s %7s" group grid_x grid_y x y moved]

set column 0
foreach x $column_x {
    set index 0
    foreach y $row_y {
        set group c${column}r${index}
        set low [odb::dbNet_create $block ${spare_prefix}${group}_low]
        set insts {}
        foreach {kind master_name} $spare_cells {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "spare master $master_name is not in the libraries"
            }
            set inst [odb::dbInst_create $block $master ${spare_prefix}${group}_$kind]
            lappend insts $inst
        }

        # Every gate input and flop D on the group's tie-low, every output
        # open; the clock pins join the free-running clock and the scan
        # pins wait for the chains
        foreach inst $insts {
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
                    continue
                }
                set pin [$mterm getName]
                if {[$mterm getIoType] eq "OUTPUT"} {
                    if {[string match TIELO* [[$inst getMaster] getName]]} {
                        $iterm connect $low
                    }
                } elseif {$pin eq "CLK"} {
                    $iterm connect $clock_net
                } elseif {$pin ni {SI SE}} {
                    $iterm connect $low
                }
            }
        }

        lassign [nearest_place [run_width $insts] $x $y] row left bottom
        place_run $insts $row $left $bottom
        set centre_x [expr {$left + [run_width $insts] / 2}]
        set centre_y [expr {$bottom + [[[lindex $insts 0] getMaster] getHeight] / 2}]
        puts $report [format "%-8s %9.3f %9.3f %9.3f %9.3f %7.3f" $group [um $x] [um $y] \
            [um $left] [um $bottom] [um [expr {abs($centre_x - $x) + abs($centre_y - $y)}]]]
        incr index
    }
    incr column
}
close $report

connect_supplies
save_stage 3_spares
