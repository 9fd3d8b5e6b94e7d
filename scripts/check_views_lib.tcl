# ==========================================================================
# check_views_lib.tcl : Liberty models against the netlist's ports
# ==========================================================================

# Reads each model of VIEW_LIBS in the timer and compares its pins and
# their directions with the ports of module viq in VIEW_NETLIST.

source [file join [file dirname [info script]] .. flow settings.tcl]

proc fail {message} {
    puts "VIEW CHECK FAIL: $message"
    exit 1
}

# --------------------------------------------------------------------------
# Netlist ports
# --------------------------------------------------------------------------

if {[catch {
    set channel [open $::env(VIEW_NETLIST)]
    set text [read $channel]
    close $channel
} message]} {
    fail $message
}
if {![regexp "\nmodule $design\\s*\\((.*?)\nendmodule" "\n$text" -> body]} {
    fail "[file tail $::env(VIEW_NETLIST)] has no module $design"
}

set ports {}
foreach {line direction msb lsb name} [regexp -all -inline -line \
        {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;} $body] {
    set direction [string map {inout bidirect} $direction]
    if {$msb eq ""} {
        dict set ports $name $direction
        continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
    }
}
if {[dict size $ports] == 0} {
    fail "no port declared in module $design of [file tail $::env(VIEW_NETLIST)]"
}

# --------------------------------------------------------------------------
# Models
# --------------------------------------------------------------------------

set failed 0
set files [split [string trim $::env(VIEW_LIBS)]]
if {[llength $files] == 0} {
    fail "no Liberty file given"
}
foreach file $files {
    set library [file tail $file]
    if {[catch {
        set channel [open $file]
        set text [read $channel]
        close $channel
        if {![regexp -line {^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)} $text -> library]} {
            error "no library group"
        }
        read_liberty $file
    } message]} {
        puts "  $library: the timer cannot read it: $message"
        incr failed
        continue
    }
    if {[llength [get_lib_cells -quiet $library/$design]] != 1} {
        puts "  $library: no cell $library/$design"
        incr failed
        continue
    }

    set pins {}
    foreach pin [get_lib_pins $library/$design/*] {
        dict set pins [get_name $pin] [get_property $pin direction]
    }
    set wrong {}
    dict for {name direction} $ports {
        if {![dict exists $pins $name]} {
            lappend wrong "$name missing"
        } elseif {[dict get $pins $name] ne $direction} {
            lappend wrong "$name is [dict get $pins $name], the netlist's $direction"
        }
    }
    dict for {name direction} $pins {
        if {![dict exists $ports $name]} {
            lappend wrong "$name is no port of the netlist"
        }
    }
    set clock [get_lib_pins -quiet $library/$design/$clock_pin]
    if {[llength $clock] != 1 || ![get_property $clock is_clock]} {
        lappend wrong "$clock_pin is not a clock pin"
    }

    if {[llength $wrong] > 0} {
        puts "  $library: [llength $wrong] pins differ: [join [lrange $wrong 0 4] {; }]"
        incr failed
    } else {
        puts "  $library: [dict size $pins] pins, directions and the clock pin $clock_pin match"
    }
}

if {$failed > 0} {
    fail "$failed of [llength $files] models differ from the ports of [file tail $::env(VIEW_NETLIST)]"
}
puts "VIEW CHECK PASS: [llength $files] models match the [dict size $ports] ports of [file tail $::env(VIEW_NETLIST)]"
