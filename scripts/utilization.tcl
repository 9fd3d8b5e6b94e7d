# ==========================================================================
# utilization.tcl : utilization of the routed core
# ==========================================================================

# Reads UTIL_LAYOUT (a DEF, or a database where it ends in .odb) and
# sources UTIL_EDIT on it where that is given. The placed layout is held
# to its window by check_floorplan.tcl.

source [file join [file dirname [info script]] .. flow settings.tcl]

set target [expr {100 * $target_util}]

# The core was sized for the routed design with all of its growth, which
# may go 3 points over the target, as at placement.
set limit [expr {$target + 3}]

if {[catch {
    set layout $::env(UTIL_LAYOUT)
    if {[file extension $layout] eq ".odb"} {
        read_db $layout
    } else {
        read_lef $tech_lef
        foreach lef [concat $cell_lefs $macro_lefs] {
            read_lef $lef
        }
        read_def $layout
    }
    if {[info exists ::env(UTIL_EDIT)] && $::env(UTIL_EDIT) ne ""} {
        source $::env(UTIL_EDIT)
    }
} message]} {
    puts "UTILIZATION FAIL: $message"
    exit 1
}

# --------------------------------------------------------------------------
# Areas
# --------------------------------------------------------------------------

# Cells, taps and macros over the core; fill and decap are left out
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set counts {cells 0 taps 0 macros 0 fill 0}
set areas  {cells 0.0 taps 0.0 macros 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macros
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set kind taps
    } elseif {[$master isFiller] || [string match DECAP* [$master getName]]} {
        dict incr counts fill
        continue
    } else {
        set kind cells
    }
    dict incr counts $kind
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
if {$core_area <= 0 || [dict get $counts cells] == 0} {
    puts "UTILIZATION FAIL: no core or no cells in $layout"
    exit 1
}
set util [expr {100.0 * [tcl::mathop::+ {*}[dict values $areas]] / $core_area}]

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

puts [format "%-24s %10s %12s" "" count "area (um2)"]
puts [format "%-24s %10s %12.1f" core "" $core_area]
foreach kind {cells taps macros} {
    puts [format "%-24s %10d %12.1f" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
puts [format "%-24s %10d" "fill and decap" [dict get $counts fill]]

if {$util > $limit} {
    puts [format "UTILIZATION FAIL: routed %.1f%%, target %.0f%%, at most %.0f%%" $util $target $limit]
    exit 1
}
puts [format "UTILIZATION PASS: routed %.1f%%, target %.0f%%, at most %.0f%%" $util $target $limit]
