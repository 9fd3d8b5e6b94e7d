# ==========================================================================
# handoff_lef.tcl : raw abstract and supply straps of viq
# ==========================================================================

# Reads HANDOFF_DB and writes the raw abstract, the die outline and the
# supply straps into HANDOFF_WORK, which scripts/handoff_lef.py joins into
# the hand-off LEF.

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $thread_count

set work $::env(HANDOFF_WORK)
file mkdir $work

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Abstract
# --------------------------------------------------------------------------

# Every layer in use is blocked over the whole die; the script keeps M1 to
# M7 of it and writes the supply pins afresh.
write_abstract_lef -bloat_occupied_layers [file join $work viq_abstract.lef]

set die [$block getDieArea]
set outline [open [file join $work viq_outline.txt] w]
puts $outline [format "%.4f %.4f %.4f %.4f" \
    [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
close $outline

# --------------------------------------------------------------------------
# Supply straps on M8 and M9
# --------------------------------------------------------------------------

set straps [open [file join $work viq_straps.tsv] w]
puts $straps "net\tlayer\tx0\ty0\tx1\ty1"
set count 0
foreach net {VDD VSS} {
    set db_net [$block findNet $net]
    if {$db_net eq "NULL"} {
        error "the layout has no supply net $net"
    }
    set rows {}
    foreach swire [$db_net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer ni {M8 M9}} {
                continue
            }
            lappend rows [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach row [lsort -unique $rows] {
        lassign $row layer x0 y0 x1 y1
        puts $straps [format "%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f" $net $layer \
            [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
            [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
        incr count
    }
}
close $straps

if {$count == 0} {
    error "no M8 or M9 strap found on VDD or VSS"
}
puts "supply straps written: $count"
