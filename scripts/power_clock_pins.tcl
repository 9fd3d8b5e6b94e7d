# ==========================================================================
# power_clock_pins.tcl : clock-pin share of register internal power
# ==========================================================================

# Run in OpenROAD with POWER_RUN (the sign-off power folder, holding
# power.tcl and ports.sdc) and POWER_FLOPS (the table to write) in the
# environment. The liberty files, database, parasitics and activity are
# those that the sign-off run names in its power.tcl.

namespace eval ::so {}
set run $::env(POWER_RUN)
set script [open [file join $run power.tcl]]
foreach line [split [read $script] \n] {
    if {[regexp {^set ::so::(libs|odb|spef|annotate) } $line]} {
        eval $line
    }
}
close $script

# --------------------------------------------------------------------------
# Design, parasitics and workload activity as in sign-off
# --------------------------------------------------------------------------

foreach lib $::so::libs {
    read_liberty $lib
}
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source [file join $run ports.sdc]
source $::so::annotate

# --------------------------------------------------------------------------
# Registers and clock gates
# --------------------------------------------------------------------------

set registers [concat [all_registers -cells] [get_cells -hierarchical -filter {ref_name =~ ICG*}]]

set scene [sta::cmd_scene]
foreach inst $registers {
    set full($inst) [sta::instance_power $inst $scene]
}

# Every pin but the clock keeps its duty and stops toggling, so what is
# left of the internal power is the clock pin's, weighted by the states
# of its when conditions. Duties are read before any is set, because each
# read after a change propagates the activity of the whole design again.
set quiet {}
foreach inst $registers {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin lib_pin_name] ne "CLK"} {
            lappend quiet $pin [lindex [get_property $pin activity] 1]
        }
    }
}
foreach {pin duty} $quiet {
    sta::set_power_pin_activity $pin 0 $duty
}

set table [open $::env(POWER_FLOPS) w]
puts $table "instance\tcell\tinternal_w\tclock_pin_w"
foreach inst $registers {
    set rest [sta::instance_power $inst $scene]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
        [lindex $full($inst) 0] [lindex $rest 0]] \t]
}
close $table
