# ==========================================================================
# handoff_netlist.tcl : final netlist of viq without physical-only cells
# ==========================================================================

# Reads HANDOFF_DB and writes HANDOFF_OUT without taps, fill and decap,
# which are the masters of class CORE WELLTAP and CORE SPACER.

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach lib [corner_libs slow] {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)

set physical {}
set left_out 0
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
        dict set physical [$master getName] 1
        incr left_out
    } else {
        incr kept
    }
}
if {$left_out == 0} {
    error "no tap, fill or decap cell in the layout"
}

file mkdir [file dirname $::env(HANDOFF_OUT)]
write_verilog -remove_cells [lsort [dict keys $physical]] $::env(HANDOFF_OUT)
puts "instances kept: $kept, left out: $left_out of [dict size $physical] masters"
