# ==========================================================================
# floorplan.tcl : outline, macros, pins and taps of viq
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_views slow
read_verilog $::env(NETLIST)
link_design $design
read_constraints $::env(SDC_FILE)
check_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# --------------------------------------------------------------------------
# Core size from the synthesized area
# --------------------------------------------------------------------------

set cell_area      0.0
set macro_area     0.0
set cell_count     0
set register_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
        if {[$master isSequential]} {
            incr register_count
        }
    }
}

set tap_master_area [expr {0.108 * $row_height}]
set tap_area 0.0
for {set pass 0} {$pass < 3} {incr pass} {
    set core_area [expr {($area_growth * $cell_area + $tap_area + $macro_area) / $target_util}]
    set core_width  [expr {sqrt($core_area / $aspect_ratio)}]
    set core_height [expr {$aspect_ratio * $core_width}]
    set rows [expr {ceil($core_height / $row_height)}]
    set taps_per_row [expr {2 + ceil($core_width / $tap_distance)}]
    set tap_area [expr {$rows * $taps_per_row * $tap_master_area}]
}

# 0.432 um holds whole sites and M5 tracks, 2.16 um whole rows and M4 tracks
set core_width  [snap_up $core_width 0.432]
set core_height [snap_up [expr {$aspect_ratio * $core_width}] 2.16]
set sized_width  $core_width
set sized_height $core_height

# A kept outline holds the die, pins and bumps of an earlier release
if {[llength $core_outline] == 2} {
    lassign $core_outline core_width core_height
}
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

proc insts_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Payload macros by bank, two in each
foreach name [insts_of $payload_master] {
    if {![regexp $payload_pattern $name -> bank]} {
        error "payload macro $name names no bank"
    }
    lappend payload($bank) $name
}
if {[lsort [array names payload]] ne {0 1 2 3}} {
    error "payload macros found for banks [lsort [array names payload]], expected 0 to 3"
}

lassign [master_size $payload_master] payload_width payload_height
set band_height [expr {$core_height / 4.0}]
# The pair abuts where the band has no room for a halo between them
set payload_gap [expr {2 * $halo_y}]
if {2 * $payload_height + $payload_gap > $band_height} {
    set payload_gap 0.0
}
set stack_height [expr {2 * $payload_height + $payload_gap}]
if {$stack_height > $band_height} {
    error "bank band of $band_height um is lower than its macro stack ($stack_height um)"
}

set macro_places {}
set payload_x [expr {$core_x1 - $payload_east_gap - $payload_width}]
foreach bank {0 1 2 3} {
    if {[llength $payload($bank)] != 2} {
        error "bank $bank has macros $payload($bank), expected two"
    }
    set band_y0 [expr {$core_y0 + $bank * $band_height}]
    set y [snap [expr {$band_y0 + ($band_height - $stack_height) / 2.0}] $row_height]
    foreach name $payload($bank) {
        lappend macro_places $name $payload_x $y
        set y [snap_up [expr {$y + $payload_height + $payload_gap}] $row_height]
    }
}

# Commit-queue macros in the northwest, one above the other. The gap to
# the west edge lies inside the halo, so that no tapless row is left there.
set cq_names [insts_of $cq_master]
if {[llength $cq_names] != 2} {
    error "commit queue has macros $cq_names, expected two"
}
lassign [master_size $cq_master] cq_width cq_height
set cq_x [expr {$core_x0 + $cq_west_gap}]
set y [expr {$core_y1 - 0.5 * $halo_y - $cq_height}]
foreach name [lreverse $cq_names] {
    set y [expr {floor($y / $row_height) * $row_height}]
    lappend macro_places $name $cq_x $y
    set y [expr {$y - $cq_height - 2 * $halo_y}]
}

foreach {name x y} $macro_places {
    place_macro -macro_name $name -location [list $x $y] -orientation $macro_orient
}

# --------------------------------------------------------------------------
# Rows, keep-outs and taps
# --------------------------------------------------------------------------

tapcell -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $halo_x \
    -halo_width_y $halo_y

foreach row [$block getRows] {
    set box [$row getBBox]
    set width [um [expr {[$box xMax] - [$box xMin]}]]
    if {$width < $tap_min_row} {
        error "row [$row getName] is $width um wide, under the tap rule's $tap_min_row um"
    }
}
# Macros inside the core and clear of each other; the cells are checked
# with check_placement once they are placed
set macro_boxes {}
foreach {name x y} $macro_places {
    set box [[$block findInst $name] getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $corners x0 y0 x1 y1
    if {[um $x0] < $core_x0 || [um $y0] < $core_y0 || [um $x1] > $core_x1 || [um $y1] > $core_y1} {
        error "macro $name lies outside the core"
    }
    foreach {other other_corners} $macro_boxes {
        lassign $other_corners u0 v0 u1 v1
        if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
            error "macros $name and $other overlap"
        }
    }
    lappend macro_boxes $name $corners
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
        lappend port_bits($base) [list $index $name]
    } else {
        lappend port_bits($name) [list 0 $name]
    }
}

proc bits_of {ports} {
    set names {}
    foreach port $ports {
        if {![info exists ::port_bits($port)]} {
            error "port $port is not in the netlist"
        }
        foreach bit [lsort -integer -index 0 $::port_bits($port)] {
            lappend names [lindex $bit 1]
        }
        set ::placed_port($port) 1
    }
    return $names
}

proc issue_ports {bank} {
    set ports {}
    foreach field $::issue_fields {
        lappend ports iss_b${bank}_$field
    }
    return $ports
}

# Lays pins evenly on one edge between two coordinates along it
proc place_edge {edge names from to} {
    set layer $::pin_layer($edge)
    set step [expr {($to - $from) / double([llength $names])}]
    if {$step < 0.096} {
        error "[llength $names] pins do not fit on the $edge edge between $from and $to um"
    }
    set position [expr {$from + $step / 2.0}]
    foreach name $names {
        switch $edge {
            west {
                set location [list [expr {$::pin_depth / 2}] [expr {0.012 + [snap [expr {$position - 0.012}] 0.048]}]]
                set size [list $::pin_depth 0.024]
            }
            east {
                set location [list [expr {$::die_width - $::pin_depth / 2}] [expr {0.012 + [snap [expr {$position - 0.012}] 0.048]}]]
                set size [list $::pin_depth 0.024]
            }
            south {
                set location [list [expr {0.012 + [snap [expr {$position - 0.012}] 0.048]}] [expr {$::pin_depth / 2}]]
                set size [list 0.024 $::pin_depth]
            }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        set position [expr {$position + $step}]
    }
}

# West edge, in data-flow order from south to north
place_edge west [bits_of $west_pins] $pin_edge_margin [expr {$die_height - $pin_edge_margin}]

# East edge, each issue port beside its bank band
set middle [expr {$core_y0 + 2 * $band_height}]
set window_low  [expr {$middle - $completion_window / 2}]
set window_high [expr {$middle + $completion_window / 2}]
place_edge east [bits_of [issue_ports 0]] $pin_edge_margin [expr {$core_y0 + $band_height}]
place_edge east [bits_of [issue_ports 1]] [expr {$core_y0 + $band_height}] $window_low
place_edge east [bits_of $completion_pins] $window_low $window_high
place_edge east [bits_of [issue_ports 2]] $window_high [expr {$core_y0 + 3 * $band_height}]
place_edge east [bits_of [issue_ports 3]] [expr {$core_y0 + 3 * $band_height}] [expr {$die_height - $pin_edge_margin}]

# South edge: the clock at the southwest corner, each chain's ends in
# its own stripe, reset and scan enable in the middle
set clock_x [expr {$core_x0 + $clock_pin_offset}]
place_edge south [bits_of $clock_pin] [expr {$clock_x - 0.5}] [expr {$clock_x + 0.5}]
set stripe [expr {$core_width / $scan_chains}]
set scan_ins  [bits_of scan_in]
set scan_outs [bits_of scan_out]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set stripe_x [expr {$core_x0 + $chain * $stripe}]
    place_edge south [list [lindex $scan_ins $chain]] [expr {$stripe_x + 0.2 * $stripe}] [expr {$stripe_x + 0.3 * $stripe}]
    place_edge south [list [lindex $scan_outs $chain]] [expr {$stripe_x + 0.7 * $stripe}] [expr {$stripe_x + 0.8 * $stripe}]
}
set center_x [expr {$die_width / 2}]
place_edge south [bits_of {rst_n scan_en}] [expr {$center_x - 0.6}] [expr {$center_x + 0.6}]

set unplaced {}
foreach port [array names port_bits] {
    if {![info exists placed_port($port)]} {
        lappend unplaced $port
    }
}
if {[llength $unplaced] > 0} {
    error "ports with no place on an edge: [lsort $unplaced]"
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

set tap_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        incr tap_count
    }
}
set tap_area [expr {$tap_count * $tap_master_area}]
set core_area [expr {$core_width * $core_height}]

set report [open [file join $::env(PNR_DIR) floorplan.rpt] w]
puts $report "Floorplan of $design"
puts $report ""
puts $report [format "%-34s %10d" "synthesized cells" $cell_count]
puts $report [format "%-34s %10d" "registers" $register_count]
puts $report [format "%-34s %10.1f um2" "synthesized cell area" $cell_area]
puts $report [format "%-34s %10.1f um2" "macro area" $macro_area]
puts $report [format "%-34s %10d" "taps" $tap_count]
puts $report [format "%-34s %10.1f um2" "tap area" $tap_area]
puts $report [format "%-34s %10.2f" "area growth allowed" $area_growth]
puts $report [format "%-34s %10.2f" "target utilization" $target_util]
puts $report [format "%-34s %10.3f x %.3f um" "core sized from the netlist" $sized_width $sized_height]
puts $report [format "%-34s %10.3f x %.3f um" "core" $core_width $core_height]
puts $report [format "%-34s %10.3f x %.3f um" "die" $die_width $die_height]
puts $report [format "%-34s %10.1f um2" "core area" $core_area]
puts $report [format "%-34s %10.1f %%" "utilization as synthesized" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $report [format "%-34s %10.1f %%" "utilization with growth" [expr {100 * ($area_growth * $cell_area + $tap_area + $macro_area) / $core_area}]]
puts $report ""
puts $report [format "%-44s %-20s %9s %9s %s" macro master x y orient]
foreach {name x y} $macro_places {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    puts $report [format "%-44s %-20s %9.3f %9.3f %s" $name [[$inst getMaster] getName] \
        [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
}
close $report

# Outline and macros for the drop estimate and the floorplan check
set json [open [file join $::env(PNR_DIR) floorplan.json] w]
puts $json "{"
puts $json "  \"die\": \[0, 0, $die_width, $die_height\],"
puts $json "  \"core\": \[$core_x0, $core_y0, $core_x1, $core_y1\],"
puts $json "  \"cell_area_um2\": $cell_area,"
puts $json "  \"cell_count\": $cell_count,"
puts $json "  \"register_count\": $register_count,"
puts $json "  \"macros\": \["
set entries {}
foreach {name x y} $macro_places {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    lappend entries [format {    {"name": "%s", "master": "%s", "box": [%.3f, %.3f, %.3f, %.3f]}} \
        [string map {\\ \\\\} $name] [[$inst getMaster] getName] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
puts $json [join $entries ",\n"]
puts $json "  \]"
puts $json "}"
close $json

save_stage 1_floorplan
