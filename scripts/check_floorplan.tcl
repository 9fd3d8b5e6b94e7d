# ==========================================================================
# check_floorplan.tcl : placed layout against floorplan and scan targets
# ==========================================================================

# Reads CHECK_DEF with the flow's settings, and sources CHECK_EDIT first
# where it is given. Prints one PASS or FAIL line a check and ends with an
# error if any fails. The spare cells are compared with CHECK_SPARES_DEF,
# by default the spare stage's output in PNR_DIR.

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc verdict {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_x0  [um [$die xMin]]
set die_y0  [um [$die yMin]]
set die_x1  [um [$die xMax]]
set die_y1  [um [$die yMax]]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

set macros {}
set cells  {}
set taps   {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        lappend taps $inst
    } elseif {![$master isFiller]} {
        lappend cells $inst
    }
}

# --------------------------------------------------------------------------
# Utilization and outline
# --------------------------------------------------------------------------

# At placement the clock tree and hold buffers, about a third of the 15%
# growth the core allows for, are still to come, and the outline is rounded
# to whole rows and tracks: the placed design may lie 5 points under the
# target and 3 over it.
set util_low  [expr {100 * $target_util - 5}]
set util_high [expr {100 * $target_util + 3}]
set used 0.0
foreach inst [concat $macros $cells $taps] {
    set box [$inst getBBox]
    set used [expr {$used + [um [$box getDX]] * [um [$box getDY]]}]
}
set util [expr {100 * $used / ($core_width * $core_height)}]
verdict utilization [expr {$util >= $util_low && $util <= $util_high}] \
    [format "%.1f%% of the core, target %.0f%% (%.0f to %.0f)" $util [expr {100 * $target_util}] $util_low $util_high]

set ratio [expr {$core_height / $core_width}]
verdict outline [expr {abs($ratio - $aspect_ratio) <= 0.02 && $ratio > 1}] \
    [format "core %.2f x %.2f um, height / width %.3f, long edges west and east" $core_width $core_height $ratio]

set placed 0
foreach inst [concat $cells $taps $macros] {
    if {[$inst isPlaced]} {
        incr placed
    }
}
verdict placed [expr {$placed == [llength [concat $cells $taps $macros]]}] \
    "$placed of [llength [concat $cells $taps $macros]] instances placed"

# --------------------------------------------------------------------------
# Macros: keep-outs, orientation, taps
# --------------------------------------------------------------------------

set intruders {}
set wrong_side {}
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[um [$box xMin]] - $halo_x + 0.001}]
    set y0 [expr {[um [$box yMin]] - $halo_y + 0.001}]
    set x1 [expr {[um [$box xMax]] + $halo_x - 0.001}]
    set y1 [expr {[um [$box yMax]] + $halo_y - 0.001}]
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[um [$rbox xMin]] < $x1 && [um [$rbox xMax]] > $x0 && [um [$rbox yMin]] < $y1 && [um [$rbox yMax]] > $y0} {
            lappend intruders "row [$row getName] by [$macro getName]"
        }
    }
    foreach inst [concat $cells $taps] {
        set cbox [$inst getBBox]
        if {[um [$cbox xMin]] < $x1 && [um [$cbox xMax]] > $x0 && [um [$cbox yMin]] < $y1 && [um [$cbox yMax]] > $y0} {
            lappend intruders "[$inst getName] by [$macro getName]"
        }
    }

    # Signal pins must lie on the west edge, facing the logic west of it
    set west [um [$box xMin]]
    foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        set centre [expr {([um [$pin xMin]] + [um [$pin xMax]]) / 2}]
        if {abs($centre - $west) > 0.5} {
            lappend wrong_side "[$macro getName] ([$macro getOrient])"
            break
        }
    }
}
verdict keep-outs [expr {[llength $intruders] == 0}] \
    [expr {[llength $intruders] ? "inside a halo: [lrange $intruders 0 4]" : \
        "no row or cell within $halo_x x $halo_y um of [llength $macros] macros"}]
verdict orientation [expr {[llength $wrong_side] == 0 && [llength $macros] == 10}] \
    [expr {[llength $wrong_side] ? "pins not facing west: $wrong_side" : \
        "[llength $macros] macros with their pins facing west"}]

# Each row reaches a tap within the kit's distance along its length
set tap_reach 30.0
set short_rows {}
foreach tap $taps {
    lassign [$tap getLocation] x y
    lappend tap_x($y) [um $x]
}
foreach row [$block getRows] {
    set rbox [$row getBBox]
    set low  [um [$rbox xMin]]
    set high [um [$rbox xMax]]
    set y [$rbox yMin]
    if {$high - $low < $tap_min_row || ![info exists tap_x($y)]} {
        lappend short_rows [$row getName]
        continue
    }
    set points [lsort -real $tap_x($y)]
    set gaps [list [expr {[lindex $points 0] - $low}] [expr {$high - [lindex $points end]}]]
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        lappend gaps [expr {($b - $a) / 2}]
    }
    if {[tcl::mathfunc::max {*}$gaps] > $tap_reach} {
        lappend short_rows [$row getName]
    }
}
verdict taps [expr {[llength $short_rows] == 0}] \
    [expr {[llength $short_rows] ? "rows short or far from a tap: [lrange $short_rows 0 4]" : \
        "every row at least $tap_min_row um and within $tap_reach um of a tap"}]

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

proc pin_place {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
            set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
            set edge inside
            if {$x - $::die_x0 < 0.5} {
                set edge west
            } elseif {$::die_x1 - $x < 0.5} {
                set edge east
            } elseif {$y - $::die_y0 < 0.5} {
                set edge south
            } elseif {$::die_y1 - $y < 0.5} {
                set edge north
            }
            return [list $edge $x $y [[$box getTechLayer] getName]]
        }
    }
    return {none 0 0 none}
}

set band [expr {$core_height / 4}]
set middle [expr {$core_y0 + 2 * $band}]
set misplaced {}
set high_pins {}
set pin_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr pin_count
    lassign [pin_place $bterm] edge x y layer
    if {[scan $layer M%d level] == 1 && $level > 7} {
        lappend high_pins $name
    }
    set want {}
    if {[regexp {^(disp|wb|cancel|cmt)_} $name]} {
        set want west
    } elseif {[regexp {^iss_b([0-3])_} $name -> bank]} {
        set want east
        set low  [expr {$bank == 0 ? $die_y0 : $core_y0 + $bank * $band}]
        set high [expr {$bank == 3 ? $die_y1 : $core_y0 + ($bank + 1) * $band}]
        if {$y < $low - 0.5 || $y > $high + 0.5} {
            lappend misplaced "$name outside bank $bank band"
        }
    } elseif {[string match vc_* $name]} {
        set want east
        if {abs($y - $middle) > $completion_window / 2 + 0.5} {
            lappend misplaced "$name not between banks 1 and 2"
        }
    } elseif {$name eq $clock_pin} {
        if {($x - $die_x0) + ($y - $die_y0) > $core_margin + $clock_pin_offset + 2.0} {
            lappend misplaced "$name not at the southwest corner"
        }
        continue
    } elseif {[regexp {^(rst_n|scan_)} $name]} {
        set want south
    }
    if {$want eq ""} {
        lappend misplaced "$name has no edge in the plan"
    } elseif {$edge ne $want} {
        lappend misplaced "$name on $edge, not $want"
    }
}
verdict pins [expr {[llength $misplaced] == 0}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] misplaced: [lrange $misplaced 0 4]" : \
        "$pin_count pins on their edges and bands"}]

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

# Repair puts buffers and inverter pairs into the chains and a tree on
# scan_en: a net's loads are followed through them. Each net reached is
# given with the number of inversions on the way, which a chain may have
# and the enable tree must not.
proc reached_iterms {net} {
    set found {}
    set todo [list [list $net 0]]
    set seen {}
    while {[llength $todo] > 0} {
        lassign [lindex $todo 0] net parity
        set todo [lrange $todo 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net $parity
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV)} $name kind]} {
                set next [expr {$kind eq "INV" ? 1 - $parity : $parity}]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend todo [list [$output getNet] $next]
                    }
                }
            } else {
                lappend found $iterm
            }
        }
    }
    return [list $found $seen]
}

set scan_flops {}
set enable_faults 0
set enable_nets {}
set scan_enable [$block findNet scan_en]
if {$scan_enable ne "NULL"} {
    lassign [reached_iterms $scan_enable] enable_loads enable_nets
}
foreach inst $cells {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
        lappend scan_flops $inst
        set net [[$inst findITerm SE] getNet]
        if {![dict exists $enable_nets $net] || [dict get $enable_nets $net] != 0} {
            incr enable_faults
        }
    }
}

set lengths {}
set chain_faults {}
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm scan_in\[$chain\]]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set ended 0
    while {$net ne "NULL" && $length <= [llength $scan_flops]} {
        lassign [reached_iterms $net] loads nets
        foreach reached [dict keys $nets] {
            foreach out [$reached getBTerms] {
                if {[$out getName] eq "scan_out\[$chain\]"} {
                    set ended 1
                }
            }
        }
        if {$ended} {
            break
        }
        set next {}
        foreach iterm $loads {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend next [$iterm getInst]
            }
        }
        if {[llength $next] != 1} {
            break
        }
        incr length
        set net [[[lindex $next 0] findITerm QN] getNet]
    }
    if {!$ended} {
        lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
    }
    lappend lengths $length
    incr chained $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 1} {
    lappend chain_faults "lengths $shortest to $longest"
}
if {$chained != [llength $scan_flops]} {
    lappend chain_faults "$chained of [llength $scan_flops] scan flops in chains"
}
if {$enable_faults > 0} {
    lappend chain_faults "$enable_faults scan enables not on scan_en"
}
verdict chains [expr {[llength $chain_faults] == 0}] \
    [expr {[llength $chain_faults] ? [join $chain_faults {; }] : \
        "$scan_chains chains of $shortest to $longest flops, every SE on scan_en"}]

set plain 0
foreach inst $cells {
    set master [$inst getMaster]
    if {[$master isSequential] && [$master findMTerm SI] eq "NULL" && ![string match ICG* [$master getName]]} {
        incr plain
    }
}
verdict scan-flops [expr {$plain == 0}] "$plain registers without scan"

# --------------------------------------------------------------------------
# Spare cells and metal ID
# --------------------------------------------------------------------------

# DEF orientations as the database names them
set def_orient {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}

# Master, place (dbu of this layout) and orientation of each spare and
# metal ID cell that the spare stage fixed
proc spare_stage_cells {path} {
    set cells {}
    set units {}
    set handle [open $path]
    set inside 0
    while {[gets $handle line] >= 0} {
        if {!$inside} {
            regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> units
            set inside [regexp {^\s*COMPONENTS \d+ ;} $line]
            continue
        }
        if {[regexp {^\s*END COMPONENTS} $line]} {
            break
        }
        if {[regexp {^\s*- (\S+) (\S+) \+ FIXED \( (-?\d+) (-?\d+) \) (\S+)} $line -> name master x y orient]
                && ([string match ${::spare_prefix}* $name] || [string match $::metal_id_pattern $name])} {
            if {$units eq ""} {
                error "$path gives no units ahead of its components"
            }
            dict set cells $name [list $master [expr {round($x * $::dbu / double($units))}] \
                                      [expr {round($y * $::dbu / double($units))}] [dict get $::def_orient $orient]]
        }
    }
    close $handle
    return $cells
}

proc net_name {net} {
    return [expr {$net eq "NULL" ? "no net" : [$net getName]}]
}

# An output is open on no net, or on a net with nothing else on it
proc is_open {iterm} {
    set net [$iterm getNet]
    return [expr {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)}]
}

# First driver of a net that is no buffer or inverter, behind any number
# of them: {port NAME}, {pin ITERM} or {none NET}
proc source_of {net} {
    for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list none [$net getName]]
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            return [list pin $driver]
        }
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return [list none [net_name $net]]
}

proc source_text {kind what} {
    if {$kind eq "port"} {
        return "port $what"
    } elseif {$kind eq "pin"} {
        return "[[$what getInst] getName] [[$what getMTerm] getName] ([[[$what getInst] getMaster] getName])"
    }
    return "nothing, on $what"
}

set spare_faults {}
set spare_count 0
set spares_def [expr {[info exists ::env(CHECK_SPARES_DEF)] && $::env(CHECK_SPARES_DEF) ne "" ?
                      $::env(CHECK_SPARES_DEF) : [file join $::env(PNR_DIR) 3_spares.def]}]
if {[catch {spare_stage_cells $spares_def} stage_cells]} {
    lappend spare_faults "spare stage output unreadable: $stage_cells"
    set stage_cells {}
} elseif {[dict size $stage_cells] == 0} {
    lappend spare_faults "$spares_def holds no spare or metal ID cell"
}

# Against the spare stage: same master, place, orientation, fixed
proc spare_place_faults {inst} {
    set name [$inst getName]
    if {[dict size $::stage_cells] == 0} {
        return {}
    }
    if {![dict exists $::stage_cells $name]} {
        return [list "$name is not fixed in the spare stage's output"]
    }
    lassign [dict get $::stage_cells $name] master x y orient
    set found {}
    set now [[$inst getMaster] getName]
    if {$now ne $master} {
        lappend found "$name is $now, the spare stage placed $master"
    }
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y} {
        lappend found [format "%s moved from (%.3f, %.3f) to (%.3f, %.3f) um" $name \
                           [um $x] [um $y] [um $now_x] [um $now_y]]
    }
    if {[$inst getOrient] ne $orient} {
        lappend found "$name turned from $orient to [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIXED FIRM}} {
        lappend found "$name is [$inst getPlacementStatus], not fixed"
    }
    return $found
}

# Groups: counts, places, tie-low nets and pins
set expected_spares {}
for {set column 0} {$column <= $spare_west_columns} {incr column} {
    for {set row 0} {$row < $spare_rows} {incr row} {
        set group c${column}r${row}
        set members {}
        foreach {kind master} $spare_cells {
            set name ${spare_prefix}${group}_$kind
            dict set expected_spares $name 1
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                lappend spare_faults "$name missing"
                continue
            }
            incr spare_count
            lappend members $inst
            lappend spare_faults {*}[spare_place_faults $inst]
            if {![string match *_ASAP7_75t_L [[$inst getMaster] getName]]} {
                lappend spare_faults "$name is [[$inst getMaster] getName], not LVT"
            }
        }

        set low [$block findNet ${spare_prefix}${group}_low]
        if {$low eq "NULL"} {
            lappend spare_faults "group $group has no tie-low net"
        } else {
            set drivers {}
            foreach iterm [$low getITerms] {
                set owner [[$iterm getInst] getName]
                set pin [[$iterm getMTerm] getName]
                if {![string match ${spare_prefix}${group}_* $owner]} {
                    lappend spare_faults "[$low getName] also reaches $owner $pin"
                } elseif {[$iterm isOutputSignal]} {
                    lappend drivers "$owner $pin"
                }
            }
            if {[llength [$low getBTerms]] > 0} {
                lappend spare_faults "[$low getName] reaches a port"
            }
            if {$drivers ne [list "${spare_prefix}${group}_tielo L"]} {
                lappend spare_faults "[$low getName] driven by [expr {[llength $drivers] ? [join $drivers {, }] : "nothing"}]"
            }
        }

        foreach inst $members {
            set name [$inst getName]
            set master [$inst getMaster]
            set flop [$master isSequential]
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} {
                    continue
                }
                set pin [[$iterm getMTerm] getName]
                set net [$iterm getNet]
                if {$flop && $pin eq "CLK"} {
                    lassign [source_of $net] kind what
                    if {$kind eq "pin" && [string match ICG* [[[$what getInst] getMaster] getName]]} {
                        lappend spare_faults "$name CLK behind clock gate [[$what getInst] getName]"
                    } elseif {$kind ne "port" || $what ne $clock_pin} {
                        lappend spare_faults "$name CLK driven by [source_text $kind $what], not $clock_pin"
                    }
                } elseif {$flop && $pin eq "SE"} {
                    if {![dict exists $enable_nets $net] || [dict get $enable_nets $net] != 0} {
                        lappend spare_faults "$name SE on [net_name $net], not scan_en"
                    }
                } elseif {$flop && $pin eq "SI"} {
                    lassign [source_of $net] kind what
                    if {!($kind eq "port" && [regexp {^scan_in\[\d+\]$} $what])
                            && !($kind eq "pin" && [[$what getMTerm] getName] eq "QN"
                                 && [[[$what getInst] getMaster] findMTerm SI] ne "NULL")} {
                        lappend spare_faults "$name SI driven by [source_text $kind $what], no scan flop or scan_in"
                    }
                } elseif {$flop && $pin eq "QN"} {
                    set ends 0
                    set others {}
                    if {$net ne "NULL"} {
                        lassign [reached_iterms $net] loads nets
                        foreach load $loads {
                            if {[[$load getMTerm] getName] eq "SI"} {
                                incr ends
                            } else {
                                lappend others "[[$load getInst] getName] [[$load getMTerm] getName]"
                            }
                        }
                        foreach reached [dict keys $nets] {
                            foreach bterm [$reached getBTerms] {
                                if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
                                    incr ends
                                } else {
                                    lappend others "port [$bterm getName]"
                                }
                            }
                        }
                    }
                    if {[llength $others] > 0} {
                        lappend spare_faults "$name QN drives [join [lrange $others 0 2] {, }]"
                    } elseif {$ends != 1} {
                        lappend spare_faults "$name QN reaches $ends scan inputs and scan outputs"
                    }
                } elseif {[$iterm isOutputSignal] && [string match TIELO* [$master getName]]} {
                    if {$net ne $low} {
                        lappend spare_faults "$name $pin on [net_name $net], not its group's tie-low"
                    }
                } elseif {[$iterm isOutputSignal]} {
                    if {![is_open $iterm]} {
                        lappend spare_faults "$name $pin drives [$net getName]"
                    }
                } elseif {$net eq "NULL" || $net ne $low} {
                    lappend spare_faults "$name $pin on [net_name $net], not its group's tie-low"
                }
            }
        }
    }
}
foreach inst $cells {
    set name [$inst getName]
    if {[string match ${spare_prefix}* $name] && ![dict exists $expected_spares $name]} {
        lappend spare_faults "$name is no spare of the plan"
    }
}

# Metal ID cells. The cell that gives each bit its value, as CFG_REVISION
# of the RTL package sets it, drives the bit and the other is left open.
set id_prefix [string trimright $metal_id_pattern *]
set revision {}
set package [file join [file dirname [info script]] .. rtl viq_pkg.sv]
if {[catch {open $package} handle]} {
    lappend spare_faults "no revision: $handle"
} else {
    if {![regexp {CFG_REVISION\s*=\s*8'h([0-9a-fA-F]{1,2})\s*;} [read $handle] -> revision]} {
        lappend spare_faults "no CFG_REVISION in $package"
    }
    close $handle
}
set id_rows {}
set id_count 0
for {set bit 8} {$bit < 16} {incr bit} {
    foreach level {hi lo} {
        set name ${id_prefix}${bit}_$level
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend spare_faults "$name missing"
            continue
        }
        incr id_count
        lappend spare_faults {*}[spare_place_faults $inst]
        dict set id_rows [lindex [$inst getLocation] 1] 1
        if {$revision eq ""} {
            continue
        }
        set output {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        set value [expr {([scan $revision %x] >> ($bit - 8)) & 1}]
        set drives [expr {$level eq ($value ? "hi" : "lo")}]
        if {$output eq ""} {
            lappend spare_faults "$name has no output"
        } elseif {$drives && [is_open $output]} {
            lappend spare_faults "$name gives bit $bit its value $value but drives nothing"
        } elseif {!$drives && ![is_open $output]} {
            lappend spare_faults "$name drives [[$output getNet] getName], bit $bit is $value"
        }
    }
}
if {[dict size $id_rows] > 1} {
    lappend spare_faults "metal ID cells in [dict size $id_rows] rows"
}

verdict spares [expr {[llength $spare_faults] == 0}] \
    [expr {[llength $spare_faults] ? "[llength $spare_faults] fault(s): [join [lrange $spare_faults 0 19] {; }]" : \
        "$spare_count spares in [expr {($spare_west_columns + 1) * $spare_rows}] groups and $id_count metal ID cells\
         as the spare stage fixed them, tied low by group, flops on the clock and in the chains,\
         metal ID row giving revision 0x$revision"}]

# --------------------------------------------------------------------------
# Straps under the bumps
# --------------------------------------------------------------------------

# A strap counts under a pad where its centre line crosses the pad, as the
# grid stage takes its feed points. Split pieces of one strap count once.
foreach net {VDD VSS} {
    foreach layer {M8 M9} {
        set under($net,$layer) {}
    }
    set supply [$block findNet $net]
    if {$supply eq "NULL"} {
        continue
    }
    foreach swire [$supply getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer eq "M9"} {
                lappend under($net,M9) [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
                                             [um [$box yMin]] [um [$box yMax]]]
            } elseif {$layer eq "M8"} {
                lappend under($net,M8) [list [um [expr {([$box yMin] + [$box yMax]) / 2.0}]] \
                                             [um [$box xMin]] [um [$box xMax]]]
            }
        }
    }
}

foreach {name m8 m9} $bump_strap_floor {
    set strap_floor($name) [list $m8 $m9]
}
set strap_faults {}
set strap_counts {}
foreach site [bump_sites $die_x0 $die_y0 $die_x1 $die_y1] {
    lassign $site name net x y
    if {![info exists strap_floor($name)]} {
        lappend strap_faults "bump $name has no strap count in the settings"
        continue
    }
    set counts {}
    foreach layer {M8 M9} least $strap_floor($name) {
        set across [expr {$layer eq "M9" ? $x : $y}]
        set along  [expr {$layer eq "M9" ? $y : $x}]
        set centres {}
        foreach strap $under($net,$layer) {
            lassign $strap centre low high
            if {abs($centre - $across) <= $bump_pad / 2 && $low <= $along && $along <= $high} {
                dict set centres [format %.3f $centre] 1
            }
        }
        set count [dict size $centres]
        lappend counts $count
        if {$count < $least} {
            lappend strap_faults [format "%s %s bump at (%.3f, %.3f) has %d %s straps under its pad, needs %d" \
                                      $name $net $x $y $count $layer $least]
        }
    }
    lappend strap_counts "$name $net [join $counts /]"
    unset strap_floor($name)
}
foreach name [array names strap_floor] {
    lappend strap_faults "strap count given for bump $name, which the array does not have"
}
verdict bump-straps [expr {[llength $strap_faults] == 0}] \
    [expr {[llength $strap_faults] ? [join $strap_faults {; }] : \
        "M8/M9 straps of each bump's net under its pad: [join $strap_counts {, }]"}]

# --------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------

# Signals from M1 to M7; M8 and M9 carry the supplies alone
lassign [split $signal_layers -] bottom_layer top_layer
set layer_faults {}
if {[scan $bottom_layer M%d bottom] != 1 || [scan $top_layer M%d top] != 1 || $bottom < 1 || $top > 7} {
    lappend layer_faults "signal layers $signal_layers"
}
if {[llength $high_pins] > 0} {
    lappend layer_faults "pins above M7: [lrange $high_pins 0 4]"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[scan [[$shape getTechLayer] getName] M%d level] == 1 && $level > 7} {
                lappend layer_faults "net [$net getName] on [[$shape getTechLayer] getName]"
                break
            }
        }
    }
    foreach swire [$net getSWires] {
        lappend layer_faults "signal net [$net getName] has special wires"
        break
    }
}
verdict layers [expr {[llength $layer_faults] == 0}] \
    [expr {[llength $layer_faults] ? [lrange $layer_faults 0 4] : \
        "signals on $signal_layers, M8 and M9 for the supplies alone"}]

if {$failures > 0} {
    puts "FLOORPLAN CHECK FAIL ($failures checks)"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
