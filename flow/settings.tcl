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
set corner_tag(slow)    SS
set corner_tag(typical) TT
set corner_tag(fast)    FF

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

# One corner, or several in one session, each with its own Liberty
proc read_views {corners} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    if {[llength $corners] == 1} {
        foreach lib [corner_libs $corners] {
            read_liberty $lib
        }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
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
# Release 1.2 sized the core from its own netlist by the 54% rule, and
# both speed grades keep that core, so that the abstract does not change.
# An empty list sizes the core from the netlist again.
set core_outline     {115.344 174.960}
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

# M5 and M6 mesh, offsets from the core origin
# layer  direction  width  spacing  pitch  offset
set grid_straps {
    M5  vertical    0.120  0.072   5.400   0.300
    M6  horizontal  0.288  0.096   5.400   0.513
}

# M8 and M9 straps are as wide as the deck allows (2 um), at the 1 um
# spacing it asks beside any strap longer than 1 um. The offset is the
# centre of the nearest VDD strap from the centre of the southwest bump.
# It puts three straps of its rail under the east VDD bump and every VSS
# bump, and two under the west VDD bumps, where that rail's drop is lowest.
# layer  direction  width  spacing  pitch  offset
set bump_straps {
    M8  horizontal  2.000  1.000   6.000  -1.560
    M9  vertical    2.000  1.000   6.000  -2.536
}

# M7 straps are four times denser over the west column, out to this far
# east of the commit-queue macros, and over the east column, from this
# far west of the payload macros to the core edge. Those columns lie
# farthest from the bumps of one rail and hold the macros' current.
# width  spacing  sparse pitch  dense pitch  offset
set m7_strap        {0.544 0.352 10.800 2.700 2.000}
set dense_west_reach 15.0
set dense_east_reach 6.0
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

# Least straps of its own net under each pad, release 1.1's counts
# bump         M8  M9
set bump_strap_floor {
    west_south   3   2
    west_middle  3   3
    west_north   3   2
    east_south   3   3
    east_middle  2   3
    east_north   2   3
}

# Name, net and centre (um) of each bump, west column first
proc bump_sites {die_x0 die_y0 die_x1 die_y1} {
    global bump_pitch bump_columns bump_rows
    set column_names {west east}
    set row_names    {south middle north}
    if {$bump_columns != [llength $column_names] || $bump_rows != [llength $row_names]} {
        error "bump names cover a 2 x 3 array, not $bump_columns x $bump_rows"
    }
    set centre_x [expr {($die_x0 + $die_x1) / 2.0}]
    set centre_y [expr {($die_y0 + $die_y1) / 2.0}]
    set sites {}
    for {set column 0} {$column < $bump_columns} {incr column} {
        for {set row 0} {$row < $bump_rows} {incr row} {
            set x [expr {$centre_x + ($column - ($bump_columns - 1) / 2.0) * $bump_pitch}]
            set y [expr {$centre_y + ($row - ($bump_rows - 1) / 2.0) * $bump_pitch}]
            set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
            lappend sites [list [lindex $column_names $column]_[lindex $row_names $row] $net $x $y]
        }
    }
    return $sites
}

# --------------------------------------------------------------------------
# Spare cells and metal ID
# --------------------------------------------------------------------------

# Forty groups: four columns spread west of the payload macros' halo and
# one down the middle of the east strip, eight rows in each. A group sits
# in one row, in this order, with its tie-low cell in the middle.
set spare_prefix      spare_
set spare_west_columns 4
set spare_rows        8
set spare_cells {
    sdfh0  SDFHx1_ASAP7_75t_L
    inv0   INVx2_ASAP7_75t_L
    nand0  NAND2x1_ASAP7_75t_L
    nor0   NOR2x1_ASAP7_75t_L
    aoi22  AOI22x1_ASAP7_75t_L
    oa21   OA21x2_ASAP7_75t_L
    buf    BUFx4_ASAP7_75t_L
    tielo  TIELOx1_ASAP7_75t_L
    tiehi  TIEHIx1_ASAP7_75t_L
    xor    XOR2x1_ASAP7_75t_L
    oai22  OAI22x1_ASAP7_75t_L
    nor1   NOR2x1_ASAP7_75t_L
    nand1  NAND2x1_ASAP7_75t_L
    inv1   INVx2_ASAP7_75t_L
    sdfh1  SDFHx1_ASAP7_75t_L
}

# The metal ID pairs stand in one row beside the CTRL register, which
# release 1.4 placed at about (9.2, 74.3) um, on the west edge by the
# dispatch pins. Pairs run from bit 8 in the west, high cell first.
set metal_id_pattern {u_dispatch.u_metal_id.u_rev*}
set metal_id_point   {13.0 74.3}

# --------------------------------------------------------------------------
# Placement and routing layers
# --------------------------------------------------------------------------

set dont_use_cells   {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set signal_layers    M2-M7
set clock_layers     M4-M7
set place_density    0.62
set max_displacement {200 100}

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

# Setup repair gives the slack beyond its target to area and power, and
# prices 1% of power at 1% of area on inputs that move at random. Without
# this the 1.0 GHz layout met timing with 61 ps to spare at sign-off but
# drew 43.79 mW against the 43.31 mW goal.
set spend_slack      1
set area_per_power   1

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

set clock_name          core_clk
set port_buffer_cell    BUFx4_ASAP7_75t_L
set trunk_cell          BUFx24_ASAP7_75t_L
set tap_cell            BUFx16f_ASAP7_75t_L
set macro_clock_cell    BUFx12f_ASAP7_75t_L
set delay_cell          BUFx4_ASAP7_75t_L
set clock_cells         {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_wire_layer    M5
set trunk_rule          clock_trunk
set trunk_rule_layers   M4:M7
set leaf_cluster_size   24
set leaf_cluster_span   25.0
# gate beside its band's tap, west of it (um)
set gate_offset         2.0
set bank_gate_pattern   {^u_bank([0-9]+)[./]u_clock_gate[./]}
# Leaf gates: cell, and the cluster that one gate drives
set leaf_gate_cell      ICGx5_ASAP7_75t_L
set leaf_gate_sinks     16
set leaf_gate_span      25.0
# least shortfall of a branch that earns a delay buffer (ps)
set branch_tolerance    8
set balance_passes      8

# Limits at every register and macro clock pin (ps). The port registers
# keep within 5% of the faster grade's period.
set insertion_limit     350
set skew_limit          80
set port_spread_limit   50
set clock_slew_limit    60

# Hold margin over the 8 ps uncertainty, at every corner (ps)
set hold_margin         5

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

set route_adjustment    0.25
set route_bottom_layer  M2
set route_top_layer     M7
# Each flavour has its own decap and fill cells
set fill_cells {}
foreach vt $vt_flavours {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
set extraction_rules    $platform_dir/rcx_patterns.rules

# --------------------------------------------------------------------------
# Common steps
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

proc read_stage {corners def} {
    global platform_dir dont_use_cells signal_layers clock_layers spend_slack area_per_power
    read_views $corners
    read_def $def
    read_constraints $::env(SDC_FILE)
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use_cells
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_opt_config -spend_slack $spend_slack -area_per_power $area_per_power
    set_power_test -vectorless
    protect_spares 0
}

# Cells added by a stage join the supply nets
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}

# Repairs size and remove cells that were put in by hand, so the trunk,
# taps, delay buffers, bank gates and port buffers are kept as they are
proc protect_cells {} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match clock_* $name] || [string match port_buffer_* $name]
                || [string match ICG* [[$inst getMaster] getName]]} {
            set_dont_touch [get_cells $name]
        }
    }
    protect_spares
}

# Spare and metal ID cells keep their masters, and the spares' tie nets
# get no buffers. Every stage protects them as it reads the layout,
# because the tree builder buffers tie nets as a side task. The spare
# flops stay free until the tree is built, because it cannot connect a
# dont-touch register.
proc protect_spares {{flops 1}} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match $::metal_id_pattern $name]} {
            set_dont_touch [get_cells $name]
        } elseif {[string match ${::spare_prefix}* $name]} {
            if {$flops || ![[$inst getMaster] isSequential]} {
                set_dont_touch [get_cells $name]
            }
        }
    }
    foreach net [$block getNets] {
        if {[string match ${::spare_prefix}*_low [$net getName]]} {
            set_dont_touch [get_nets [$net getName]]
        }
    }
}

proc save_stage {name} {
    set base [file join $::env(PNR_DIR) $name]
    write_db $base.odb
    write_def $base.def
}

# --------------------------------------------------------------------------
# Clock figures
# --------------------------------------------------------------------------

# Clock pins of every register and macro; clock gates are no sinks
proc clock_sinks {} {
    set block [ord::get_db_block]
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        if {[[$inst getMaster] isBlock]} {
            foreach macro_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
                if {[get_property $macro_pin is_clock]} {
                    dict set sinks [get_full_name $macro_pin] $macro_pin
                }
            }
        } else {
            dict set sinks [get_full_name $pin] $pin
        }
    }
    return $sinks
}

# Early and late arrival of the rising clock edge at a pin (ps). A session
# with one corner has no corner names.
proc clock_arrival {pin corner} {
    set scene [expr {[llength [sta::corners]] > 1 ? [list -scene $corner] : {}}]
    with_output_to_variable text {report_arrival {*}$scene -digits 3 $pin}
    set pattern "\\($::clock_name \\^\\) r (\\S+):(\\S+)"
    if {![regexp $pattern $text -> early late] || ![string is double -strict $early]} {
        return {}
    }
    return [list $early $late]
}

# Clock pins of the registers next to the ports, through buffers only
proc port_register_pins {sinks} {
    set by_inst {}
    dict for {name pin} $sinks {
        dict set by_inst [get_full_name [get_cells -of_objects $pin]] $name
    }
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni [list $::clock_pin scan_en]} {
            lappend inputs $port
        }
    }
    set found {}
    foreach pin [concat [get_fanout -from $inputs -endpoints_only] \
                     [get_fanin -to [all_outputs] -startpoints_only]] {
        if {[get_property $pin is_port]} {
            continue
        }
        set inst [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $by_inst $inst]} {
            dict set found [dict get $by_inst $inst] 1
        }
    }
    return [dict keys $found]
}

# Insertion delay, skew, port-register spread and clock-pin slew at one
# corner. Arrivals are taken midway between early and late, as sign-off
# measures them; the late figure is given beside.
proc report_clock_pins {corner file} {
    set sinks [clock_sinks]
    set arrivals {}
    set worst_late 0.0
    set worst_slew 0.0
    set worst_slew_pin ""
    set unclocked {}
    dict for {name pin} $sinks {
        set times [clock_arrival $pin $corner]
        if {$times eq ""} {
            lappend unclocked $name
            continue
        }
        lassign $times early late
        dict set arrivals $name [expr {($early + $late) / 2.0}]
        set worst_late [expr {max($worst_late, $late)}]
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_slew_pin $name
        }
    }
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set latest [tcl::mathfunc::max {*}$values]
    set earliest [tcl::mathfunc::min {*}$values]
    foreach name [dict keys $arrivals] {
        if {[dict get $arrivals $name] == $latest} { set latest_pin $name }
        if {[dict get $arrivals $name] == $earliest} { set earliest_pin $name }
    }

    set ports [port_register_pins $sinks]
    set spread 0.0
    set spread_pin ""
    foreach name $ports {
        if {[dict exists $arrivals $name]} {
            set gap [expr {abs([dict get $arrivals $name] - $mean)}]
            if {$gap > $spread} {
                set spread $gap
                set spread_pin $name
            }
        }
    }

    set figures [list \
        insertion   $latest                         $::insertion_limit   $latest_pin \
        skew        [expr {$latest - $earliest}]    $::skew_limit        "$earliest_pin to $latest_pin" \
        port_spread $spread                         $::port_spread_limit $spread_pin \
        slew        $worst_slew                     $::clock_slew_limit  $worst_slew_pin]
    set report [open $file w]
    puts $report "Clock pins of $::design at the $corner corner"
    puts $report ""
    puts $report [format "%-32s %8d" "register and macro clock pins" [dict size $arrivals]]
    puts $report [format "%-32s %8d" "port registers" [llength $ports]]
    puts $report [format "%-32s %8d" "pins the clock does not reach" [llength $unclocked]]
    puts $report [format "%-32s %8.1f ps" "mean arrival" $mean]
    puts $report [format "%-32s %8.1f ps" "earliest arrival" $earliest]
    puts $report [format "%-32s %8.1f ps" "latest arrival, late edge" $worst_late]
    puts $report ""
    puts $report [format "%-12s %9s %7s %-5s  %s" figure ps limit "" pin]
    foreach {figure value limit pin} $figures {
        set verdict [expr {$value <= $limit ? "met" : "OVER"}]
        puts $report [format "%-12s %9.1f %7d %-5s  %s" $figure $value $limit $verdict $pin]
    }
    foreach name [lrange $unclocked 0 19] {
        puts $report "unclocked $name"
    }
    close $report
    return $figures
}
