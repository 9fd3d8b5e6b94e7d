# ==========================================================================
# synth.tcl : gatesyn synthesis of viq at the slow corner
# ==========================================================================

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top       viq
set rtl_files $argv
set out_dir   [env_or SYNTH_DIR build/synth]
file mkdir $out_dir/reports

set_thread_count [env_or THREADS 4]

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

# LVT is the base flavour and comes first, so its library gives the units.
# The register files have a typical view only and go last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $lib_dir/fakeregfile_32x46.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# Small cells barred by the platform for pin access
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# RVT is loaded only for the port driver that the constraints name. Left
# free, the leakage price moves most logic to RVT, which the timing budget
# does not allow for.
set_dont_use {*_ASAP7_75t_R}

# Only DFFHQNx* has a scan twin (SDFHx*), which the flow swaps in after the
# floorplan, so no other flop, latch or scan flop is mapped.
set_dont_use {DFFHQx4* DFFLQ* DFFASR* DHL* DLL* SDF*}

# --------------------------------------------------------------------------
# Design rules
# --------------------------------------------------------------------------

# Registers keep their names and polarity, so that equivalence and the
# RTL check of sign-off pair them with the source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# --------------------------------------------------------------------------
# Read
# --------------------------------------------------------------------------

# SYNTH_DEPTH overrides DEPTH for sizing runs only.
set depth [env_or SYNTH_DEPTH ""]
if {$depth ne ""} {
  read_rtl -top $top -parameter DEPTH=$depth {*}$rtl_files
} else {
  read_rtl -top $top {*}$rtl_files
}
read_sdc -read_dir /opt/signoff constraints/viq_func.sdc

# Bank clock gates, instantiated in the wrapper
set_dont_touch [get_cells -hierarchical *u_icg]

# --------------------------------------------------------------------------
# Synthesize
# --------------------------------------------------------------------------

file delete -force $out_dir/stages
synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

report_results                         > $out_dir/reports/results.rpt
report_cell_usage                      > $out_dir/reports/cells.rpt
report_design_area                     > $out_dir/reports/area.rpt
report_worst_slack -max -digits 1      > $out_dir/reports/wns.rpt
report_tns -digits 1                   > $out_dir/reports/tns.rpt
report_checks -path_count 20 -digits 1 > $out_dir/reports/paths.rpt

# Threshold flavours, counted in the written netlist
set counts [dict create L 0 R 0 SL 0 macro 0]
set netlist [open $out_dir/$top.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*\S+_ASAP7_75t_(L|R|SL)\s} $line -> vt]} {
    dict incr counts $vt
  } elseif {[regexp {^\s*fakeregfile_\S+\s} $line]} {
    dict incr counts macro
  }
}
close $netlist

set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set lines [list [format "%-8s %8s %7s" flavour cells share]]
foreach {vt name} {L LVT R RVT SL SLVT} {
  set count [dict get $counts $vt]
  lappend lines [format "%-8s %8d %6.1f%%" $name $count [expr {100.0 * $count / max($cells, 1)}]]
}
lappend lines [format "%-8s %8d" cells $cells]
lappend lines [format "%-8s %8d" macros [dict get $counts macro]]
if {[dict get $counts SL] > 0.25 * $cells} {
  lappend lines "SLVT is over 25% of the cells"
}

set report [open $out_dir/reports/vt.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
