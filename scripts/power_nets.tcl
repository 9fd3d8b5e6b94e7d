# ==========================================================================
# power_nets.tcl : pin and net table of a routed database
# ==========================================================================

# Run in OpenROAD with POWER_ODB (a database) and POWER_PINS (the table to
# write) in the environment. One row a connected pin, ports included.

read_db $::env(POWER_ODB)
set block [ord::get_db_block]

set table [open $::env(POWER_PINS) w]
puts $table "instance\tcell\tpin\tdirection\tnet\tnet_type"

# Cell pins
foreach inst [$block getInsts] {
    set name [$inst getName]
    set cell [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set mterm [$iterm getMTerm]
        puts $table [join [list $name $cell [$mterm getName] [$mterm getIoType] [$net getName] [$net getSigType]] \t]
    }
}

# Top-level ports, written as pins of an instance with an empty name
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    puts $table [join [list "" PORT [$bterm getName] [$bterm getIoType] [$net getName] [$net getSigType]] \t]
}

close $table
