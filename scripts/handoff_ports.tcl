# ==========================================================================
# handoff_ports.tcl : port queries shared by the views and their checks
# ==========================================================================

# Register file instance on a timing path, as {instance master}, or empty
proc register_file_on {path} {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {[string match fakeregfile_* [get_property $cell ref_name]]} {
            return [list [get_full_name $cell] [get_property $cell ref_name]]
        }
    }
    return {}
}

# Output ports whose fan-in shares a gate with another output, as a dict of
# port and the other ports. A model has one arc a port, so it can only
# bound the timing of such a port, whose delay follows the other's load.
proc shared_outputs {} {
    set registers {}
    foreach cell [all_registers -cells] {
        dict set registers [get_full_name $cell] 1
    }
    set users {}
    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach cell [get_fanin -to $port -only_cells] {
            set cell_name [get_full_name $cell]
            if {$cell_name ne "" && ![dict exists $registers $cell_name]} {
                dict lappend users $cell_name $name
            }
        }
    }
    set shared {}
    dict for {cell ports} $users {
        set ports [lsort -unique $ports]
        foreach port $ports {
            foreach other $ports {
                if {$other ne $port} {
                    dict lappend shared $port $other
                }
            }
        }
    }
    dict for {port others} $shared {
        dict set shared $port [lsort -dictionary -unique $others]
    }
    return $shared
}
