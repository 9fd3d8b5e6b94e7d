# ==========================================================================
# vt_share.tcl : share of SLVT cells in a netlist
# ==========================================================================

# tclsh scripts/vt_share.tcl NETLIST [LIMIT_PCT]

set limit 25.0
if {[llength $argv] < 1 || [llength $argv] > 2} {
    puts "usage: vt_share.tcl NETLIST \[LIMIT_PCT\]"
    exit 2
}
lassign $argv netlist given_limit
if {$given_limit ne ""} {
    set limit $given_limit
}

if {[catch {open $netlist} stream]} {
    puts "VT SHARE FAIL: $stream"
    exit 1
}
set text [read $stream]
close $stream

# --------------------------------------------------------------------------
# Count
# --------------------------------------------------------------------------

# An instance statement starts a line with its cell and its name. Taps,
# fill and decap hold no logic and are left out of both counts.
set counts {R 0 L 0 SL 0}
set physical 0
foreach {match cell flavour} [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_(SL|L|R))\s+\S+\s*\(} $text] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
        incr physical
        continue
    }
    dict incr counts $flavour
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    puts "VT SHARE FAIL: no kit cells found in $netlist"
    exit 1
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

puts [format "%-8s %8s %8s" flavour cells share]
foreach {flavour name} {L LVT R RVT SL SLVT} {
    set count [dict get $counts $flavour]
    puts [format "%-8s %8d %7.1f%%" $name $count [expr {100.0 * $count / $total}]]
}
puts [format "%-8s %8d" total $total]
puts [format "%-8s %8d" physical $physical]

set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
    puts [format "VT SHARE FAIL: SLVT %.1f%% of %d cells, limit %.0f%%" $share $total $limit]
    exit 1
}
puts [format "VT SHARE PASS: SLVT %.1f%% of %d cells, limit %.0f%%" $share $total $limit]
