# ==========================================================================
# check_views_timing.tcl : Liberty model against the block's own timing
# ==========================================================================

# Reads the model VIEW_LIB with the abstract VIEW_LEF as one instance in a
# top, times every port as the block's own timing did (VIEW_FIGURES, from
# check_views_block.tcl) and compares the two.

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $thread_count

# Setup and hold are read at the corner of the table (no slew at either
# pin) and match the block to 0.01 ps. Clock to output is interpolated
# between the table's loads, which lie about 20 fF apart around the 4 fF
# of the constraints, and differed by up to 1.9 ps (0.4%) at the three
# corners. A figure may differ by 2 ps or 1% of it, whichever is larger.
set tolerance_ps  2.0
set tolerance_pct 1.0

# Interfaces reported by name, with the prefix that selects their ports
set interfaces {disp_l disp_ready wb_ cancel_ cmt_ iss_ vc_}

proc fail {message} {
    puts "VIEW CHECK FAIL: $message"
    exit 1
}

# --------------------------------------------------------------------------
# Model as an instance
# --------------------------------------------------------------------------

if {[catch {
    read_lef $tech_lef
    read_lef $::env(VIEW_LEF)
    read_liberty $::env(VIEW_LIB)
    set cells [get_lib_cells -quiet */$design]
    if {[llength $cells] != 1} {
        error "[file tail $::env(VIEW_LIB)] holds [llength $cells] cells named $design"
    }

    # Top with one port a model pin, buses declared whole
    set directions {}
    set ranges {}
    foreach pin [get_lib_pins */$design/*] {
        set name [get_name $pin]
        if {[regexp {^(.*)\[(\d+)\]$} $name -> name index]} {
            set highest [expr {max($index, [dict exists $ranges $name] ? [dict get $ranges $name] : 0)}]
            dict set ranges $name $highest
        }
        dict set directions $name [get_property $pin direction]
    }
    set names [lsort [dict keys $directions]]
    set lines [list "module ${design}_top ([join $names {, }]);"]
    foreach name $names {
        set range [expr {[dict exists $ranges $name] ? "\[[dict get $ranges $name]:0\] " : ""}]
        lappend lines "  [dict get $directions $name] $range$name;"
    }
    lappend lines "  $design u_$design ([join [lmap name $names {string cat ".$name" "($name)"}] {, }]);"
    lappend lines endmodule
    set top [file join $::env(HANDOFF_WORK) [file rootname [file tail $::env(VIEW_LIB)]]_top.v]
    set channel [open $top w]
    puts $channel [join $lines "\n"]
    close $channel
    read_verilog $top
    link_design ${design}_top

    # Clock, derates and loads of the same constraints. The model's arcs are
    # written without derates, which the top applies, while its checks
    # already hold them. Plain variables, such as the grade's period, are
    # set first.
    set channel [open $::env(VIEW_SDC)]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*set\s+\w+\s+[^\[\s]+\s*$} $line]
                || [regexp {^\s*(create_clock|set_clock_uncertainty|set_load)\s} $line]
                || ([regexp {^\s*set_timing_derate\s} $line] && ![string match *get_lib_cells* $line])} {
            eval $line
        }
    }
    close $channel
    set_propagated_clock [all_clocks]
    set clock [get_clocks $clock_name]
    set_input_delay 0 -clock $clock [lsearch -all -inline -not -exact [all_inputs] [get_ports $clock_pin]]
    set_output_delay 0 -clock $clock [all_outputs]
    set period [get_property $clock period]
} message]} {
    fail $message
}

# --------------------------------------------------------------------------
# Block figures
# --------------------------------------------------------------------------

if {[catch {open $::env(VIEW_FIGURES)} channel]} {
    fail $channel
}
set rows [split [read -nonewline $channel] "\n"]
close $channel
if {[lindex $rows 0] ne "port\tfigure\tps\tshares"} {
    fail "[file tail $::env(VIEW_FIGURES)]: unexpected header"
}
set block {}
set shared {}
foreach row [lrange $rows 1 end] {
    lassign [split $row "\t"] port figure value others
    if {[llength [split $row "\t"]] != 4 || $figure ni {setup hold late early}
            || ![string is double -strict $value] || $others eq ""} {
        fail "[file tail $::env(VIEW_FIGURES)]: cannot read '$row'"
    }
    dict set block $port $figure $value
    if {$others ne "-"} {
        dict set shared $port $others
    }
}
if {[dict size $block] == 0} {
    fail "[file tail $::env(VIEW_FIGURES)] holds no figure"
}

# --------------------------------------------------------------------------
# Comparison
# --------------------------------------------------------------------------

proc model_figure {port figure} {
    global period
    set input [expr {$figure in {setup hold}}]
    set side  [expr {$input ? "-from" : "-to"}]
    set delay [expr {$figure in {setup late} ? "max" : "min"}]
    set path [lindex [find_timing_paths $side [get_ports $port] -path_delay $delay] 0]
    if {$path eq ""} {
        return ""
    }
    switch $figure {
        setup   { return [expr {$period - [get_property $path slack]}] }
        hold    { return [expr {-[get_property $path slack]}] }
        default { return [get_property $path arrival] }
    }
}

set compared 0
set failures {}
set worst {}
set bounds {}
dict for {port figures} $block {
    if {[llength [get_ports -quiet $port]] == 0} {
        lappend failures "$port is not a pin of the model"
        continue
    }
    dict for {figure value} $figures {
        set model [model_figure $port $figure]
        if {$model eq ""} {
            lappend failures "$port has no $figure path in the model"
            continue
        }
        incr compared
        set gap [expr {$model - $value}]
        set allowed [expr {max($tolerance_ps, $tolerance_pct / 100.0 * abs($value))}]

        # An output that shares a gate is held to a bound: late from above,
        # early from below
        if {[dict exists $shared $port]} {
            set off [expr {$figure eq "late" ? -$gap > $allowed : $gap > $allowed}]
            lappend bounds [list $port $figure $value $model $gap [dict get $shared $port]]
        } else {
            set off [expr {abs($gap) > $allowed}]
            foreach prefix $interfaces {
                set key [list $prefix $figure]
                if {[string match $prefix* $port]
                        && (![dict exists $worst $key] || abs($gap) > abs([lindex [dict get $worst $key] 3]))} {
                    dict set worst $key [list $port $value $model $gap]
                }
            }
        }
        if {$off} {
            lappend failures [format "%s %s: model %.2f ps, block %.2f ps" $port $figure $model $value]
        }
    }
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

set row "  %-10s %-6s %-24s %10s %10s %8s"
puts [format $row interface figure "port, largest gap" "block ps" "model ps" gap]
foreach prefix $interfaces {
    foreach figure {setup hold late early} {
        if {[dict exists $worst [list $prefix $figure]]} {
            lassign [dict get $worst [list $prefix $figure]] port value model gap
            puts [format $row $prefix $figure $port [format %.2f $value] [format %.2f $model] [format %.2f $gap]]
        }
    }
}
foreach bound $bounds {
    lassign $bound port figure value model gap others
    puts [format "$row  shares with %s" bound $figure $port [format %.2f $value] [format %.2f $model] [format %.2f $gap] $others]
}

set file [file tail $::env(VIEW_LIB)]
if {$compared == 0} {
    fail "$file: no figure compared"
}
if {[llength $failures] > 0} {
    foreach line [lrange $failures 0 9] {
        puts "  $line"
    }
    fail "$file: [llength $failures] figures off the block's timing ($compared compared)"
}
puts "VIEW CHECK PASS: $file: $compared figures within $tolerance_ps ps or $tolerance_pct% of the block's timing, [llength $bounds] of them as bounds"
