# ==========================================================================
# settings.tcl : layout settings of viq, by stage
# ==========================================================================

set design        viq
set platform_dir  $::env(PLATFORM_DIR)
set thread_count  4

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

# LVT is the base flavour; RVT holds the port driver and SLVT the fast cells
set vt_flavours {L R SL}
set vt_names    {L LVT R RVT SL SLVT}

set tech_lef   $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs  {}
foreach vt $vt_flavours {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeregfile_32x46 fakeregfile_64x64}
set macro_lefs    {}
set macro_libs    {}
foreach master $macro_masters {
    lappend macro_lefs $platform_dir/lef/$master.lef
    lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}

# Corner letters as the kit's Liberty file names spell them
set corner_tag(slow) SS
set corner_tag(fast) FF

proc corner_libs {corner} {
    global platform_dir vt_flavours vt_names corner_tag macro_libs
    set tag $corner_tag($corner)
    set libs {}
    foreach vt $vt_flavours {
        set name [dict get $vt_names $vt]
        foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
            lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${name}_${tag}_nldm_${date}.lib.gz
        }
        lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${name}_${tag}_nldm_220123.lib
    }
    # macro views last: the first file read sets the time unit
    return [concat $libs $macro_libs]
}

proc read_views {corner} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
}

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

set site             asap7sc7p5t
set row_height       0.270
set site_width       0.054
set target_util      0.54
# scan flops, macro hold buffers, taps, repair and the clock tree
set area_growth      1.15
set aspect_ratio     1.5
set core_margin      2.16
set tap_master       TAPCELL_ASAP7_75t_L
set tap_distance     25
set tap_min_row      14.0

set halo_x           4.0
set halo_y           2.16
set cq_west_gap      3.6
set payload_east_gap 20.0
set payload_pattern  {bank[^0-9]*([0-9]+)}
set cq_master        fakeregfile_64x64
set payload_master   fakeregfile_32x46
set macro_orient     R0

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# Ports in edge order, south to north on the side edges and west to east
# on the south edge. Bits of a bus follow in ascending order.
set pin_layer(west)  M4
set pin_layer(east)  M4
set pin_layer(south) M5
set pin_depth        0.192
set pin_edge_margin  2.0

set disp_fields {valid bank config br_mask uop_id old_vd scalar_is_tag scalar payload}
set west_pins {}
foreach lane {l0 l1} {
    foreach field $disp_fields {
        lappend west_pins disp_${lane}_$field
    }
}
lappend west_pins disp_ready
foreach port {p0 p1 p2 p3} {
    foreach field {valid tag value} {
        lappend west_pins wb_${port}_$field
    }
}
lappend west_pins cancel_flush cancel_kill_valid cancel_kill_mask \
    cancel_resolve_valid cancel_resolve_mask cancel_replay_valid cancel_replay_tag
foreach lane {l0 l1} {
    foreach field {valid kind exc word} {
        lappend west_pins cmt_${lane}_$field
    }
}

# Issue ports fill their bank band; the completion buses sit between
# banks 1 and 2 in a window of this height.
set issue_fields {valid cq_idx br_mask payload scalar}
set completion_window 12.0
set completion_pins {}
foreach bus {c0 c1 c2} {
    foreach field {valid writes_vd vd cq_idx exc} {
        lappend completion_pins vc_${bus}_$field
    }
}

set clock_pin        clk
set clock_pin_offset 1.0
set scan_chains      16

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------

# layer  direction  width  spacing  pitch  offset
set grid_straps {
    M5  vertical    0.120  0.072   5.400   0.300
    M6  horizontal  0.288  0.096   5.400   0.513
    M7  vertical    0.544  0.352  10.800   2.000
    M8  horizontal  1.600  1.100   5.400   1.000
    M9  vertical    1.600  1.100   5.400   1.000
}
set rail_width       0.018
set macro_strap      {M5 0.120 0.072 2.160 0.300}
set macro_grid_halo  1.0
# V6 and V8 arrays at the kit's default pitch break the cut spacing rule
set cut_pitch(M6)    0.078
set cut_pitch(M7)    0.078
set cut_pitch(M8)    0.114

# M8 and M9 have no resistance in the platform's RC values. Sign-off takes
# 10 ohm/um at their least width (kohm/um here, as in Liberty).
set top_layer_resistance {M8 0.01 M9 0.01}

# Bumps: VDD and VSS alternate on a 50 um array centred on the die
set bump_pitch       50.0
set bump_columns     2
set bump_rows        3
set bump_pad         16.0
set bump_points      3

# --------------------------------------------------------------------------
# Placement and routing layers
# --------------------------------------------------------------------------

set dont_use_cells   {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set signal_layers    M2-M7
set clock_layers     M4-M7
set place_density    0.62
set max_displacement {200 100}

# --------------------------------------------------------------------------
# Shared steps
# --------------------------------------------------------------------------

# Every object query of the constraints must match something. The timer
# only warns about an empty match, so the queries are counted here.
set sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc read_constraints {sdc} {
    global sdc_queries
    set ::sdc_unmatched {}
    foreach query $sdc_queries {
        rename $query sdc_$query
        proc $query {args} [string map [list QUERY $query] {
            set found [sdc_QUERY {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                lappend ::sdc_unmatched "QUERY $args"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $sdc} message]
    foreach query $sdc_queries {
        rename $query {}
        rename sdc_$query $query
    }
    if {$failed} {
        error $message
    }
    if {[llength $::sdc_unmatched] > 0} {
        error "constraints that match nothing in $sdc:\n  [join $::sdc_unmatched "\n  "]"
    }
}

proc check_constraints {} {
    if {![check_setup -verbose]} {
        error "check_setup found unconstrained or unclocked paths"
    }
}

# The flow leaves scan_en free, so that shift paths between scan flops are
# timed at the core clock and get hold repair
set ::viq_scan_free 1

proc read_stage {corner def} {
    global platform_dir dont_use_cells signal_layers clock_layers
    read_views $corner
    read_def $def
    read_constraints $::env(SDC_FILE)
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use_cells
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Cells added by a stage join the supply nets
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}

proc save_stage {name} {
    set base [file join $::env(PNR_DIR) $name]
    write_db $base.odb
    write_def $base.def
}
