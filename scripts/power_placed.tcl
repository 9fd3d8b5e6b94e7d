# ==========================================================================
# power_placed.tcl : workload power of a placed database
# ==========================================================================

# Sign-off reads extracted parasitics, so it can judge only a routed
# layout. This estimate reads placement parasitics instead, with the
# activity of sign-off's own simulation of the same netlist, so that a
# change can be judged before routing. POWER_LAYOUT is the database,
# POWER_ACTIVITY the activity file, POWER_SPEF an optional SPEF that
# replaces the placement estimate (used to compare with sign-off), and
# POWER_DIR the folder for the table.

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {POWER_LAYOUT POWER_ACTIVITY POWER_DIR} {
    if {![info exists ::env($name)]} {
        puts "POWER FAIL: $name is not set"
        exit 1
    }
}
file mkdir $::env(POWER_DIR)

# --------------------------------------------------------------------------
# Views and layout
# --------------------------------------------------------------------------

# The register files' views without power tables, as sign-off reads them
set macro_libs [glob [file join $::env(PNR_DIR) lib *.lib]]
read_views typical
if {[file extension $::env(POWER_LAYOUT)] eq ".def"} {
    read_def $::env(POWER_LAYOUT)
} else {
    read_db $::env(POWER_LAYOUT)
}
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    set source "SPEF $::env(POWER_SPEF)"
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set source "placement estimate"
}

# --------------------------------------------------------------------------
# Activity
# --------------------------------------------------------------------------

# Each entry names a pin as instance.pin and gives its transitions a second
# and its duty. Only the entries are read from the file. The library time
# unit is the ps.
namespace eval ::so {}
set stream [open $::env(POWER_ACTIVITY)]
while {[gets $stream line] >= 0} {
    if {[string match {set "::so::activity(*} $line]} {
        eval $line
    }
}
close $stream

set annotated 0
set missing   0
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($name)]} {
        lassign $::so::activity($name) rate duty
        set_power_activity -pins $pin -density [expr {$rate * 1e-12}] -duty $duty
        incr annotated
    } elseif {[get_property $pin direction] ne "internal"} {
        incr missing
    }
}
foreach port [get_ports *] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {[info exists ::so::activity($name)]} {
        lassign $::so::activity($name) rate duty
        set_power_activity -input_ports $port -density [expr {$rate * 1e-12}] -duty $duty
        incr annotated
    }
}

# --------------------------------------------------------------------------
# Table
# --------------------------------------------------------------------------

set table [open [file join $::env(POWER_DIR) instances.tsv] w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
foreach inst [get_cells *] {
    set figures [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] {*}$figures] \t]
    set total [expr {$total + [lindex $figures 3]}]
}
close $table

report_power > [file join $::env(POWER_DIR) power.rpt]
puts [format "annotated %d, not found %d" $annotated $missing]
puts [format "POWER %.3f mW from %s, without the register files' required power" [expr {$total * 1e3}] $source]
