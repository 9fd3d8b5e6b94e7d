# ==========================================================================
# scan_swap.tcl : every register becomes a scan flop
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_stage slow $::env(STAGE_IN)
set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# --------------------------------------------------------------------------
# Swap
# --------------------------------------------------------------------------

# DFFHQN and DFFLQN map to SDFH and SDFL of the same flavour and drive,
# which also have only QN. A register with a Q output gets an inverter
# after the scan flop to keep its function.
set swapped  0
set inverted 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])Q(N?)x([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> edge polarity drive vt]} {
        if {[[$inst getMaster] isSequential] && ![string match ICG* $master_name] \
                && ![[$inst getMaster] isBlock] && ![string match SDF* $master_name]} {
            error "register $name ($master_name) has no scan twin"
        }
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "register $name ($master_name) has no scan twin SDF${edge}x${drive}_ASAP7_75t_$vt"
    }

    set scan_flop [odb::dbInst_create $block $scan_master ${name}_scan]
    foreach pin {CLK D} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable

    if {$polarity eq "N"} {
        set net [[$inst findITerm QN] getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm QN] connect $net
        }
    } else {
        set net [[$inst findITerm Q] getNet]
        if {$net ne "NULL"} {
            set inner [odb::dbNet_create $block ${name}_qn]
            [$scan_flop findITerm QN] connect $inner
            set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_q_inv]
            [$inverter findITerm A] connect $inner
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getName] eq "Q"} {
                    $iterm disconnect
                }
            }
            [$inverter findITerm Y] connect $net
            incr inverted
        }
    }

    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}

# The scan inputs stay open until the chains are stitched after placement
connect_supplies

set report [open [file join $::env(PNR_DIR) scan_swap.rpt] w]
puts $report [format "%-34s %8d" "registers swapped" $swapped]
puts $report [format "%-34s %8d" "inverters after Q outputs" $inverted]
close $report
puts "scan swap: $swapped registers, $inverted inverters"

save_stage 3_scan_swap
